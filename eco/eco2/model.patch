--- a/model/sfu_model.py
+++ b/model/sfu_model.py
@@ -544,6 +544,9 @@
             raise ModelError("register access while rst_cfg_n is asserted")
         data &= 0xFFFFFFFF
         if address == ADDR_MODE:
+            # Refuse bit 1 alone, the reserved encoding
+            if (data & MODE_BITS) == MODE_RMS_BIT:
+                return 1
             self.mode = data & MODE_BITS
         elif address == ADDR_LENGTH:
             if not 1 <= data <= ROW_LENGTH_MAX:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -847,6 +847,16 @@
         raise SystemExit(f"case {case.name}: {what} differs from the expected words")
 
 
+def refuse_mode(case, value):
+    if case.write(sfu.ADDR_MODE, value) != 1:
+        raise SystemExit(f"case {case.name}: the MODE write of {value:#x} is not refused")
+
+
+def accept_mode(case, value):
+    if case.write(sfu.ADDR_MODE, value) != 0:
+        raise SystemExit(f"case {case.name}: the MODE write of {value:#x} is refused")
+
+
 def case_rms_rows(case, table):
     case.load_coefficients(table)
 
@@ -953,30 +963,30 @@
         case.settings(mode=sfu.MODE_LAYER_NORM)
         expect_words(case, sent_row(case, steps), unit_steps, "layer norm of 1, 1, 1, 1, 3, 3, 3, 3 after RMS")
 
-    # Send softmax with MODE 2 against MODE 0, also right behind RMS and layer norm rows
-    zeros = [(sfu.pack_word([0x3E00] * 8), True)]
-    for mode in (sfu.MODE_SOFTMAX, sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM, 0xFFFFFFFE, sfu.MODE_LAYER_NORM,
-                 sfu.MODE_RMS_BIT):
+    # Refuse MODE 2 and 0xFFFFFFFE behind rows of each mode, and send the same row again in that mode
+    for mode in (sfu.MODE_SOFTMAX, sfu.MODE_RMS_NORM, sfu.MODE_LAYER_NORM):
         case.settings(mode=mode)
-        got = sent_row(case, [0] * 8)
-        if mode & 1 == 0:
-            expect_words(case, got, zeros, f"softmax of eight 0.0 with MODE {mode:#x}")
-    for length in (1, 9, 100, 2048):
-        case.settings(mode=sfu.MODE_SOFTMAX, length=length)
+        plain = sent_row(case, steps)
+        for word in (sfu.MODE_RMS_BIT, 0xFFFFFFFE):
+            refuse_mode(case, word)
+            expect_words(case, sent_row(case, steps), plain, f"row of mode {mode} after a refused write of {word:#x}")
+    for length, mode in ((1, sfu.MODE_LAYER_NORM), (9, sfu.MODE_RMS_NORM), (100, sfu.MODE_SOFTMAX),
+                         (2048, sfu.MODE_RMS_NORM)):
+        case.settings(mode=mode, length=length)
         elements = case.gauss(length, 2.0)
         plain = sent_row(case, elements)
-        for mode in (sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM, 0xFFFFFFFE):
-            case.settings(mode=mode)
-            got = sent_row(case, elements)
-            if mode & 1 == 0:
-                expect_words(case, got, plain, f"softmax with MODE {mode:#x} at length {length}")
+        for word in (sfu.MODE_RMS_BIT, 0xFFFFFFFE):
+            refuse_mode(case, word)
+            expect_words(case, sent_row(case, elements), plain, f"row of mode {mode} and length {length} after a "
+                         f"refused write of {word:#x}")
 
     # Store gamma and beta, which layer norm and RMS both use
     case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
     case.row(case.gauss(2048, 0.25, 1.0), sfu.TYPE_GAMMA)
     case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
 
-    # Write each next MODE at a random word of the full row before it, through every ordered pair of values
+    # Write each next MODE at a random word of the full row before it, through every ordered pair of values. A
+    # write of 2 is refused, so the row after it keeps the mode before.
     case.settings(mode=MODE_CYCLE[0])
     for number, mode in enumerate(MODE_CYCLE):
         elements = case.gauss(2048, case.random.choice((0.5, 1.0, 4.0)), case.random.choice((0.0, 1.0, -3.0)))
@@ -1019,7 +1029,7 @@
 
 
 def case_mode_resets(case, table):
-    # Read MODE at reset and keep bits 1:0 of every write
+    # Read MODE at reset and after every write, which keeps bits 1:0 or is refused for bits 1:0 of 2
     case.read(sfu.ADDR_MODE)
     for value in (1, 2, 3, 0, 4, 0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF, 0x80000002, 7, 0):
         case.write(sfu.ADDR_MODE, value)
@@ -1064,7 +1074,7 @@
     case.settings(mode=sfu.MODE_RMS_NORM, length=64)
     case.row(case.gauss(64, 1.0, 2.0))
 
-    # Reset both with MODE 2, and send softmax after it
+    # Reset both after a refused write of MODE 2, and send softmax after it
     case.settings(mode=sfu.MODE_RMS_BIT)
     case.row(case.gauss(64, 1.0))
     case.pulse_reset(compute=True, config=True)
@@ -1089,6 +1099,120 @@
     case.drain()
 
 
+# MODE words with bits 1:0 of 2, and words of the three modes
+REFUSED_MODE_WORDS = (2, 6, 0xFFFFFFFE, 0x80000002)
+ACCEPTED_MODE_WORDS = (0, 1, 3, 0xFFFFFFFF)
+
+
+def case_mode_refusal(case, table):
+    # Refuse each reserved word at the reset value and behind each accepted word, and read MODE after every write
+    case.read(sfu.ADDR_MODE)
+    for refused in REFUSED_MODE_WORDS:
+        refuse_mode(case, refused)
+        case.read(sfu.ADDR_MODE)
+    for word in ACCEPTED_MODE_WORDS:
+        accept_mode(case, word)
+        case.read(sfu.ADDR_MODE)
+        for refused in REFUSED_MODE_WORDS:
+            refuse_mode(case, refused)
+            case.read(sfu.ADDR_MODE)
+
+    # Refuse MODE between accepted LENGTH and EPSILON writes, which keep their values
+    accept_mode(case, sfu.MODE_LAYER_NORM)
+    case.settings(length=100)
+    refuse_mode(case, 2)
+    case.settings(epsilon=1e-3)
+    refuse_mode(case, 6)
+    for address in (sfu.ADDR_MODE, sfu.ADDR_LENGTH, sfu.ADDR_EPSILON, sfu.ADDR_RECIP_N, sfu.ADDR_COEF_INDEX):
+        case.read(address)
+    case.load_coefficients(table)
+    case.row(case.gauss(100, 1.0, 1.0))
+
+    # Send a row after each accepted word, then the same row after each reserved word, with no drain between them
+    case.settings(length=64, epsilon=sfu.EPSILON_RESET)
+    elements = case.gauss(64, 1.0, 1.0)
+    for word in (sfu.MODE_RMS_NORM, sfu.MODE_SOFTMAX, 0xFFFFFFFF, sfu.MODE_LAYER_NORM):
+        accept_mode(case, word)
+        plain = sent_row(case, elements)
+        for refused in REFUSED_MODE_WORDS:
+            refuse_mode(case, refused)
+            expect_words(case, sent_row(case, elements), plain, f"row after MODE {word:#x} and a refused {refused:#x}")
+
+    # Refuse MODE at a random word of full layer-norm rows, each with the next row right behind it
+    accept_mode(case, sfu.MODE_LAYER_NORM)
+    case.settings(length=2048)
+    for refused in REFUSED_MODE_WORDS[:3]:
+        write_at = case.random.randrange(256)
+        for index in case.row_words(case.gauss(2048, 1.0, 0.5)):
+            if index == write_at:
+                refuse_mode(case, refused)
+
+    # Accept a MODE write early in a full row and refuse one later in it. The bench holds the rest of the row
+    # until each acknowledge, so the refused write must not wait for the row as a second settings write does.
+    for index in case.row_words(case.gauss(2048, 1.0, -0.5)):
+        if index == 1:
+            accept_mode(case, sfu.MODE_RMS_NORM)
+        if index == 3:
+            refuse_mode(case, 0xFFFFFFFE)
+    case.row(case.gauss(2048, 2.0, 1.0))
+
+    # Refuse MODE while a short row of older settings waits in the input FIFO behind an accepted MODE write,
+    # because a long row and two short rows hold the three row buffers
+    accept_mode(case, sfu.MODE_LAYER_NORM)
+    for index in case.row_words(case.gauss(2048, 1.0)):
+        if index == 0:
+            case.settings(length=8)
+    for _ in range(3):
+        case.row(case.gauss(8, 2.0, 1.0))
+    accept_mode(case, sfu.MODE_RMS_NORM)
+    refuse_mode(case, 2)
+    case.settings(epsilon=1e-2)
+    refuse_mode(case, 6)
+    case.row(case.gauss(8, 2.0, 1.0))
+    refuse_mode(case, 0xFFFFFFFE)
+    case.row(case.gauss(8, 2.0, 1.0))
+    case.drain()
+    case.read(sfu.ADDR_MODE)
+    case.read(sfu.ADDR_EPSILON)
+
+    # Refuse MODE in the first cycle after rst_cfg_n ends, under a layer-norm row. The next row takes the reset
+    # values, so it is softmax at full length.
+    accept_mode(case, sfu.MODE_LAYER_NORM)
+    case.settings(length=2048, epsilon=sfu.EPSILON_RESET)
+    case.row(case.gauss(2048, 1.0, 1.0))
+    case.read(sfu.ADDR_MODE)
+    case.pulse_reset(compute=False, config=True)
+    refuse_mode(case, 0xFFFFFFFE)
+    case.read(sfu.ADDR_MODE)
+    case.idle(SETTINGS_SETTLE_CYCLES)
+    case.row(case.gauss(2048, 1.0, 1.0))
+
+    # Refuse MODE while rst_n holds the compute domain, around accepted LENGTH and MODE writes, which the rows
+    # after the reset take
+    accept_mode(case, sfu.MODE_RMS_NORM)
+    case.settings(length=64)
+    case.row(case.gauss(64, 1.0, 2.0))
+    case.reset(compute=True, config=False)
+    refuse_mode(case, 2)
+    case.read(sfu.ADDR_MODE)
+    case.settings(length=32)
+    refuse_mode(case, 6)
+    accept_mode(case, sfu.MODE_LAYER_NORM)
+    refuse_mode(case, 0xFFFFFFFE)
+    case.read(sfu.ADDR_MODE)
+    case.read(sfu.ADDR_LENGTH)
+    case.reset(compute=False, config=False)
+    case.row(case.gauss(32, 1.0, 2.0))
+
+    # Refuse MODE in layer norm while rst_n holds the compute domain, and send a layer-norm row after it
+    case.reset(compute=True, config=False)
+    refuse_mode(case, 2)
+    case.reset(compute=False, config=False)
+    case.row(case.gauss(32, 1.0, 2.0))
+    case.read(sfu.ADDR_MODE)
+    case.drain()
+
+
 CASES = [
     ("workload", case_workload, 11),
     ("credits", case_credits, 12),
@@ -1104,6 +1228,7 @@
     ("mode_switch", case_mode_switch, 22),
     ("mode_resets", case_mode_resets, 23),
     ("rms_workload", case_rms_workload, 24),
+    ("mode_refusal", case_mode_refusal, 25),
 ]
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,31 +249,72 @@
 def test_mode_keeps_bits_one_and_zero():
     model = sfu.SfuModel(SEGMENTS)
     assert model.register_read(sfu.ADDR_MODE) == (0, 0)
-    for value, kept in ((1, 1), (2, 2), (3, 3), (4, 0), (0xFFFFFFFD, 1), (0xFFFFFFFE, 2), (0xFFFFFFFF, 3)):
+    for value, kept in ((1, 1), (3, 3), (4, 0), (0xFFFFFFFD, 1), (0xFFFFFFFF, 3), (0xFFFFFFFC, 0), (7, 3)):
         assert model.register_write(sfu.ADDR_MODE, value) == 0
         assert model.register_read(sfu.ADDR_MODE) == (kept, 0)
     model.compute_reset()
     assert model.register_read(sfu.ADDR_MODE) == (3, 0)
     model.config_reset()
     assert model.register_read(sfu.ADDR_MODE) == (0, 0)
-    model.register_write(sfu.ADDR_MODE, 2)
+    model.register_write(sfu.ADDR_MODE, 1)
     model.set_resets(compute=True, config=True)
     model.set_resets(compute=False, config=False)
     assert model.register_read(sfu.ADDR_MODE) == (0, 0)
 
 
+# Check the refusal of MODE bits 1:0 of 2
+
+REFUSED_MODES = (2, 6, 0xFFFFFFFE, 0x80000002)
+ACCEPTED_MODES = ((0, 0), (1, 1), (3, 3), (0xFFFFFFFF, 3))
+
+
+@pytest.mark.parametrize("before", [None, 0, 1, 3])
+def test_reserved_mode_is_refused(before):
+    model = sfu.SfuModel(SEGMENTS)
+    if before is not None:
+        assert model.register_write(sfu.ADDR_MODE, before) == 0
+    kept = model.register_read(sfu.ADDR_MODE)
+    assert model.register_write(sfu.ADDR_LENGTH, 100) == 0
+    assert model.register_write(sfu.ADDR_EPSILON, 0x3A83126F) == 0
+    for value in REFUSED_MODES:
+        assert model.register_write(sfu.ADDR_MODE, value) == 1
+        assert model.register_read(sfu.ADDR_MODE) == kept
+    assert model.register_read(sfu.ADDR_LENGTH) == (100, 0)
+    assert model.register_read(sfu.ADDR_EPSILON) == (0x3A83126F, 0)
+    for value, read_back in ACCEPTED_MODES:
+        assert model.register_write(sfu.ADDR_MODE, value) == 0
+        assert model.register_read(sfu.ADDR_MODE) == (read_back, 0)
+
+
+def test_reserved_mode_is_refused_in_compute_reset():
+    model = sfu.SfuModel(SEGMENTS)
+    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
+    model.set_resets(compute=True, config=False)
+    for value in REFUSED_MODES:
+        assert model.register_write(sfu.ADDR_MODE, value) == 1
+    assert model.register_read(sfu.ADDR_MODE) == (1, 0)
+    model.set_resets(compute=False, config=False)
+    assert model.register_read(sfu.ADDR_MODE) == (1, 0)
+    model.config_reset()
+    assert model.register_write(sfu.ADDR_MODE, 2) == 1
+    assert model.register_read(sfu.ADDR_MODE) == (0, 0)
+
+
 @pytest.mark.parametrize("length", [1, 8, 100, 2048])
-def test_mode_two_is_softmax(length):
+def test_refused_mode_leaves_rows(length):
     generator = random.Random(length)
-    elements = [bf16(generator.gauss(0, 2.0)) for _ in range(length)]
-    model = loaded_model(length=length)
-    plain = run_row(model, elements)
-    for value in (sfu.MODE_RMS_BIT, 0xFFFFFFFE):
-        model.register_write(sfu.ADDR_MODE, value)
-        assert run_row(model, elements) == plain
-        assert not model.last_trace.descriptor.rms
-    model.register_write(sfu.ADDR_LENGTH, 8)
-    assert run_row(model, [0] * 8) == [0x3E00] * 8
+    elements = [bf16(generator.gauss(1.0, 2.0)) for _ in range(length)]
+    for mode in (sfu.MODE_SOFTMAX, sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM):
+        model = loaded_model(mode=mode, length=length)
+        plain = run_row(model, elements)
+        descriptor = model.last_trace.descriptor
+        for value in REFUSED_MODES:
+            assert model.register_write(sfu.ADDR_MODE, value) == 1
+            assert run_row(model, elements) == plain
+            assert model.last_trace.descriptor == descriptor
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=8)
+    model.register_write(sfu.ADDR_MODE, 0xFFFFFFFE)
+    assert run_row(model, [bf16(-5.0)] * 8) == [0xBF80] * 8
 
 
 def test_mode_is_latched_at_the_first_word():
@@ -281,7 +322,8 @@
     elements = [bf16(generator.gauss(1.0, 1.0)) for _ in range(16)]
     words = [sfu.pack_word(elements[:8]), sfu.pack_word(elements[8:])]
     for first, second in ((sfu.MODE_RMS_NORM, sfu.MODE_LAYER_NORM), (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM),
-                          (sfu.MODE_RMS_NORM, sfu.MODE_RMS_BIT), (sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM)):
+                          (sfu.MODE_RMS_NORM, sfu.MODE_SOFTMAX), (sfu.MODE_SOFTMAX, sfu.MODE_RMS_NORM),
+                          (sfu.MODE_RMS_NORM, sfu.MODE_RMS_BIT), (sfu.MODE_LAYER_NORM, 0xFFFFFFFE)):
         expected = run_row(loaded_model(mode=first, length=16), elements)
         model = loaded_model(mode=first, length=16)
         model.stream_word(words[0], sfu.TYPE_DATA, False)
