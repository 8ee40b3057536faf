--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -913,6 +913,93 @@
     case.drain()
 
 
+def parameter_rows(case, length=2048):
+    """Send a gamma row and a beta row."""
+    case.row(case.gauss(length, 0.5, 1.0), sfu.TYPE_GAMMA)
+    case.row(case.gauss(length, 0.5), sfu.TYPE_BETA)
+
+
+def data_row(case, length=2048):
+    spread, offset = case.random.choice(((1.0, 0.0), (2.0, 1.0), (0.5, -1.0), (4.0, 3.0)))
+    case.row(case.gauss(length, spread, offset))
+
+
+def case_parameter_stream(case, table):
+    case.load_coefficients(table)
+
+    # Send layer norm from rst_n, before any gamma or beta row is stored. The first row reads no store, so the gamma
+    # row behind it has nothing to wait for.
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+    data_row(case)
+    for _ in range(2):
+        parameter_rows(case)
+        data_row(case)
+
+    # Send gamma and beta ahead of every one, two or four data rows, back to back from an empty block, in layer
+    # norm and in RMS
+    for mode in (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM):
+        for data_rows, repeats in ((1, 4), (2, 3), (4, 2)):
+            case.drain()
+            case.settings(mode=mode)
+            for _ in range(repeats):
+                parameter_rows(case)
+                for _ in range(data_rows):
+                    data_row(case)
+
+    # Send a one-word layer-norm row behind a full layer-norm row and full parameter rows, with LENGTH written once
+    # the first row's first word is in
+    for length, row_types in ((8, (sfu.TYPE_GAMMA, sfu.TYPE_BETA)), (5, (sfu.TYPE_GAMMA,)),
+                              (8, (sfu.TYPE_BETA, sfu.TYPE_GAMMA))):
+        case.drain()
+        case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+        data_row(case)
+        case.settings(length=length)
+        for row_type in row_types:
+            if row_type == sfu.TYPE_GAMMA:
+                case.row(case.gauss(2048, 0.5, 1.0), row_type)
+            else:
+                case.row(case.gauss(2048, 0.5), row_type)
+        data_row(case, length)
+
+    # Send a one-word layer-norm row behind gamma and beta rows that follow two softmax rows, which read no store.
+    # MODE is written during the beta row.
+    case.drain()
+    case.settings(mode=sfu.MODE_SOFTMAX, length=2048)
+    data_row(case)
+    data_row(case)
+    case.settings(length=8)
+    parameter_rows(case)
+    case.settings(mode=sfu.MODE_LAYER_NORM)
+    data_row(case, 8)
+
+    # Overwrite the first 100 words of a full gamma row with a second gamma row behind it, so that the full row
+    # after them takes the two rows' words, once behind a layer-norm row and once from an empty block
+    for behind_data_row in (True, False):
+        case.drain()
+        case.settings(length=2048)
+        if behind_data_row:
+            data_row(case)
+        case.row(case.gauss(2048, 0.5, 1.0), sfu.TYPE_GAMMA)
+        case.row(case.gauss(800, 0.5, -1.0), sfu.TYPE_GAMMA)
+        data_row(case)
+
+    # Send gamma rows without beta rows, as an RMS user may, and beta rows without gamma rows, from an empty block
+    # with both stores written. Each parameter row after the first follows a data row that reads its store.
+    for mode, row_type, data_rows, repeats in ((sfu.MODE_RMS_NORM, sfu.TYPE_GAMMA, 1, 6),
+                                               (sfu.MODE_LAYER_NORM, sfu.TYPE_GAMMA, 2, 4),
+                                               (sfu.MODE_LAYER_NORM, sfu.TYPE_BETA, 1, 6)):
+        case.drain()
+        case.settings(mode=mode, length=2048)
+        for _ in range(repeats):
+            if row_type == sfu.TYPE_GAMMA:
+                case.row(case.gauss(2048, 0.5, 1.0), row_type)
+            else:
+                case.row(case.gauss(2048, 0.5), row_type)
+            for _ in range(data_rows):
+                data_row(case)
+    case.drain()
+
+
 def sent_row(case, elements, row_type=sfu.TYPE_DATA):
     """Send a row and return the output words that it completes."""
     start = len(case.outputs)
@@ -1179,6 +1266,7 @@
     ("reset", case_reset, 19),
     ("reset_transfers", case_reset_transfers, 20),
     ("port_faults", case_port_faults, 26),
+    ("parameter_stream", case_parameter_stream, 27),
     ("rms_rows", case_rms_rows, 21),
     ("mode_switch", case_mode_switch, 22),
     ("mode_resets", case_mode_resets, 23),
