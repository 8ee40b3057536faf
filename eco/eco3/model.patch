--- a/model/sfu_model.py
+++ b/model/sfu_model.py
@@ -595,8 +595,11 @@
         if not last:
             return []
 
+        # Only a data row must have ceil(N/8) words. A gamma or beta row may have any count, and only its words past
+        # the 256th are an error, flagged above.
         descriptor = self.row_descriptor
-        if self.row_count != -(-descriptor.length // LANES):
+        data_row = descriptor.row_type in (TYPE_DATA, TYPE_RESERVED)
+        if data_row and self.row_count != -(-descriptor.length // LANES):
             self.status |= STATUS_LENGTH_ERROR
         words = self.row_words
         self.row_words = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -333,6 +333,26 @@
     assert model.status == sfu.STATUS_LENGTH_ERROR | sfu.STATUS_TYPE_ERROR
 
 
+@pytest.mark.parametrize("row_type", [sfu.TYPE_GAMMA, sfu.TYPE_BETA])
+def test_parameter_row_length_is_free(row_type):
+    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=2048)
+    send(model, [bf16(1.0)] * 2048, row_type)
+    for words in (1, 2, 255):
+        send(model, [bf16(1.0)] * (8 * words), row_type)
+        assert model.status == 0, f"{words} words at N 2048"
+    assert model.register_write(sfu.ADDR_LENGTH, 8) == 0
+    send(model, [bf16(1.0)] * 2048, row_type)
+    assert len(send(model, [bf16(1.0)] * 8)) == 1
+    assert model.status == 0
+
+    # Words past the 256th still set length_error, and so does a data row of the wrong count
+    send(model, [bf16(1.0)] * (8 * 257), row_type)
+    assert model.status == sfu.STATUS_LENGTH_ERROR
+    model.register_write(sfu.ADDR_STATUS, sfu.STATUS_LENGTH_ERROR)
+    assert len(send(model, [bf16(1.0)] * 16)) == 2
+    assert model.status == sfu.STATUS_LENGTH_ERROR
+
+
 def test_nan_rows():
     model = loaded_model(length=16)
     masked = [bf16(1.0)] * 15 + [0xFF80]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -835,6 +835,84 @@
     case.probe.append((PROBE_LENGTH << 140) | VARIANTS[3][2])
 
 
+def case_port_faults(case, table):
+    case.load_coefficients(table)
+
+    # Fill both stores, so that the short parameter rows below leave every word defined
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+    case.row(case.gauss(2048, 0.5, 1.0), sfu.TYPE_GAMMA)
+    case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+
+    # Send gamma and beta rows whose word count differs from ceil(N/8), each followed by a layer-norm row of the right
+    # count. Of these only a row past 256 words sets length_error. The last two are data rows of the wrong count, which
+    # set it, the reserved one with type_error.
+    for length, row_type, words, status in (
+            (2048, sfu.TYPE_GAMMA, 1, 0),
+            (2048, sfu.TYPE_GAMMA, 2, 0),
+            (2048, sfu.TYPE_GAMMA, 255, 0),
+            (2048, sfu.TYPE_BETA, 1, 0),
+            (2048, sfu.TYPE_BETA, 255, 0),
+            (8, sfu.TYPE_GAMMA, 256, 0),
+            (8, sfu.TYPE_BETA, 256, 0),
+            (2048, sfu.TYPE_GAMMA, 257, sfu.STATUS_LENGTH_ERROR),
+            (2048, sfu.TYPE_BETA, 300, sfu.STATUS_LENGTH_ERROR),
+            (8, sfu.TYPE_DATA, 2, sfu.STATUS_LENGTH_ERROR),
+            (2048, sfu.TYPE_RESERVED, 255, sfu.STATUS_LENGTH_ERROR | sfu.STATUS_TYPE_ERROR)):
+        case.settings(length=length)
+        case.write(sfu.ADDR_STATUS, 7)
+        if row_type in (sfu.TYPE_GAMMA, sfu.TYPE_BETA):
+            case.row(case.gauss(8 * words, 0.5, 1.0), row_type)
+        else:
+            case.row(case.gauss(8 * words, 1.0), row_type)
+        case.row(case.gauss(length, 1.0))
+
+        # Read STATUS once the data row has left and 40 clk_cfg cycles (400 ns) have passed at either period
+        case.drain()
+        case.idle(400)
+        if case.read(sfu.ADDR_STATUS) != status:
+            raise SystemExit(f"case {case.name}: a {words}-word row of type {row_type} at N {length} gives STATUS "
+                             f"{case.model.status}, not {status}")
+
+    # Send a one-word row behind a full softmax row and a full beta row, in softmax and in layer norm. The beta row
+    # needs no wait, because a softmax row never reads the stores. MODE is written during the beta row. A LENGTH
+    # write of 8 once the softmax row's first word is in holds back the beta row until its acknowledge, so the
+    # one-word row is also sent at N 2048, where it follows the beta row at once, before the softmax row's last
+    # result word, and sets length_error.
+    for mode in (sfu.MODE_SOFTMAX, sfu.MODE_LAYER_NORM):
+        for length in (8, 2048):
+            case.drain()
+            case.settings(mode=sfu.MODE_SOFTMAX, length=2048)
+            case.row(case.gauss(2048, 1.0))
+            if length != 2048:
+                case.settings(length=length)
+            case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+            if mode != sfu.MODE_SOFTMAX:
+                case.settings(mode=mode)
+            case.row(case.gauss(8, 1.0))
+
+    # Send a one-word row behind a full layer-norm or RMS row and two or four full parameter rows, with LENGTH written
+    # once the first row's first word is in. The parameter rows wait until the row ahead has read the stores, which
+    # holds back the input stream.
+    for mode, parameter_rows in ((sfu.MODE_LAYER_NORM, 2), (sfu.MODE_RMS_NORM, 2), (sfu.MODE_LAYER_NORM, 4)):
+        case.drain()
+        case.settings(mode=mode, length=2048)
+        case.row(case.gauss(2048, 1.0, 0.5))
+        case.settings(length=8)
+        for number in range(parameter_rows):
+            if number % 2 == 0:
+                case.row(case.gauss(2048, 0.5, 1.0), sfu.TYPE_GAMMA)
+            else:
+                case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+        case.row(case.gauss(8, 1.0))
+
+    # End with two full softmax rows, which the bench sends again around its resets
+    case.drain()
+    case.settings(mode=sfu.MODE_SOFTMAX, length=2048)
+    case.row(case.gauss(2048, 1.0))
+    case.row(case.gauss(2048, 2.0, 1.0))
+    case.drain()
+
+
 def sent_row(case, elements, row_type=sfu.TYPE_DATA):
     """Send a row and return the output words that it completes."""
     start = len(case.outputs)
@@ -1100,6 +1178,7 @@
     ("registers", case_registers, 18),
     ("reset", case_reset, 19),
     ("reset_transfers", case_reset_transfers, 20),
+    ("port_faults", case_port_faults, 26),
     ("rms_rows", case_rms_rows, 21),
     ("mode_switch", case_mode_switch, 22),
     ("mode_resets", case_mode_resets, 23),
