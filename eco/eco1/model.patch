--- a/model/sfu_model.py
+++ b/model/sfu_model.py
@@ -10,6 +10,9 @@
 
 MODE_SOFTMAX = 0
 MODE_LAYER_NORM = 1
+MODE_RMS_BIT = 2
+MODE_RMS_NORM = 3
+MODE_BITS = 3
 
 TYPE_DATA = 0
 TYPE_GAMMA = 1
@@ -104,6 +107,13 @@
     recip_mean: int
     epsilon: int
     row_type: int
+    rms: bool = False
+
+
+# Split MODE into the row's normalization and its RMS bit
+# Bit 1 alone leaves softmax, because the S1 path carries the exponential sum there.
+def mode_fields(mode):
+    return mode & MODE_LAYER_NORM, (mode & MODE_BITS) == MODE_RMS_NORM
 
 
 # Evaluate exp2
@@ -324,6 +334,8 @@
 
 
 def layer_norm_scale(reduced, descriptor, seed_of):
+    if descriptor.rms:
+        reduced = reduced._replace(s1=0)
     offset = (reduced.s1 * descriptor.recip_mean) >> (40 + descriptor.pn)
     variance = variance_value(reduced, descriptor)
     value = float_add(variance, epsilon_value(descriptor.epsilon))
@@ -532,7 +544,7 @@
             raise ModelError("register access while rst_cfg_n is asserted")
         data &= 0xFFFFFFFF
         if address == ADDR_MODE:
-            self.mode = data & 1
+            self.mode = data & MODE_BITS
         elif address == ADDR_LENGTH:
             if not 1 <= data <= ROW_LENGTH_MAX:
                 return 1
@@ -570,9 +582,10 @@
             if row_type == TYPE_RESERVED:
                 self.status |= STATUS_TYPE_ERROR
             shift, recip = recip_of_length(self.length)
-            self.row_descriptor = Descriptor(self.mode, self.length, shift, recip,
+            normalization, rms = mode_fields(self.mode)
+            self.row_descriptor = Descriptor(normalization, self.length, shift, recip,
                                              recip_mean_of_length(self.length),
-                                             self.epsilon, row_type)
+                                             self.epsilon, row_type, rms)
             self.row_words = []
         self.row_count += 1
         if self.row_count <= ROW_WORDS_MAX:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,7 @@
 OP_READ = 3
 OP_IDLE = 4
 OP_DRAIN = 5
+OP_RESET = 6
 
 # Let STATUS pulses cross to clk_cfg before a STATUS read
 STATUS_SETTLE_CYCLES = 200
@@ -31,6 +32,9 @@
 # Let the feeder start every queued row before a mid-stream coefficient load
 ROW_START_CYCLES = 64
 
+# Let the register file's reset values reach the compute domain before a row
+SETTINGS_SETTLE_CYCLES = 200
+
 # Probe lines of the reset sweep
 PROBE_OUTPUT = 1
 PROBE_INPUT = 2
@@ -96,6 +100,14 @@
     def drain(self):
         self.events.append(OP_DRAIN << 140)
 
+    def reset(self, compute, config):
+        self.model.set_resets(compute, config)
+        self.events.append((OP_RESET << 140) | (int(config) << 1) | int(compute))
+
+    def pulse_reset(self, compute, config):
+        self.reset(compute, config)
+        self.reset(False, False)
+
     # Write register groups
 
     def settings(self, mode=None, length=None, epsilon=None):
@@ -823,6 +835,260 @@
     case.probe.append((PROBE_LENGTH << 140) | VARIANTS[3][2])
 
 
+def sent_row(case, elements, row_type=sfu.TYPE_DATA):
+    """Send a row and return the output words that it completes."""
+    start = len(case.outputs)
+    case.row(elements, row_type)
+    return case.outputs[start:]
+
+
+def expect_words(case, got, expected, what):
+    if got != expected:
+        raise SystemExit(f"case {case.name}: {what} differs from the expected words")
+
+
+def case_rms_rows(case, table):
+    case.load_coefficients(table)
+
+    # Send RMS rows of every length class with the default gamma and beta
+    case.settings(mode=sfu.MODE_RMS_NORM)
+    lengths = (1, 2, 8, 9, 255, 2047, 2048)
+    for length in lengths:
+        case.settings(length=length)
+        case.row(case.gauss(length, 1.0, 0.5))
+        case.row(case.gauss(length, 3.0, -10.0))
+
+    # Send zero, constant and single-element rows with epsilon zero and the default
+    case.settings(length=64)
+    for epsilon in (0.0, sfu.EPSILON_RESET):
+        case.settings(epsilon=epsilon)
+        case.row([0] * 64)
+        case.row([0x8000, 0x0001, 0x807F, 0x0000] * 16)
+        case.row([bf16(3.0)] * 64)
+        case.row([bf16(-0.15625)] * 64)
+        case.row([0] * 63 + [bf16(7.0)])
+        case.row(case.gauss(64, 1e-3))
+
+    # Try a large and a denormal epsilon
+    for epsilon in (1.0, 0x00000001):
+        case.settings(epsilon=epsilon)
+        case.row(case.gauss(64, 0.5))
+
+    # Send the largest and smallest magnitudes
+    for epsilon in (sfu.EPSILON_RESET, 0.0):
+        case.settings(epsilon=epsilon)
+        case.row([bf16(v * case.random.choice((1, -1))) for v in (3e38, 1e38, 2e37, 5e36) * 16])
+        case.row([0x7F7F, 0xFF7F] * 32)
+        case.row(case.gauss(64, 1e-37))
+        case.row([0x0080, 0x8080] * 32)
+        case.row([bf16(3e38)] + [bf16(1e-38)] * 62 + [bf16(-2.0)])
+
+    # Raise exponents inside a row, in every lane
+    case.settings(length=2048, epsilon=sfu.EPSILON_RESET)
+    case.row([bf16((-1) ** k * 2.0 ** (k / 16 - 64)) for k in range(2048)])
+    case.row([bf16(128.0)] * 2047 + [bf16(129.0)])
+
+    # Poison rows with infinities and NaN
+    case.settings(length=64)
+    for bad in (0x7F80, 0xFF80, 0x7FC0):
+        values = case.gauss(64, 1.0)
+        values[21] = bad
+        case.row(values)
+
+    # Store gamma and beta, then send every length class again
+    case.settings(length=2048)
+    case.row(case.gauss(2048, 0.25, 1.0), sfu.TYPE_GAMMA)
+    case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+    for length in lengths:
+        case.settings(length=length)
+        case.row(case.gauss(length, 2.0, 1.0))
+
+    # Send a zero and a constant row, which give beta and gamma plus beta
+    case.settings(length=64, epsilon=0.0)
+    case.row([0] * 64)
+    case.row([bf16(-2.0)] * 64)
+    case.settings(epsilon=sfu.EPSILON_RESET)
+
+    # Store a beta row of zeros, as a model without beta does
+    case.settings(length=2048)
+    case.row([0] * 2048, sfu.TYPE_BETA)
+    case.row(case.gauss(2048, 1.0))
+
+    # Store zero, denormal, infinite and NaN parameters
+    case.settings(length=256)
+    case.row(special_gamma(case, 256), sfu.TYPE_GAMMA)
+    case.row(special_beta(case, 256), sfu.TYPE_BETA)
+    case.row(case.gauss(256, 1.0))
+
+    # Let beta cancel the leading bits of the product, so that the last bits of the scaled product show
+    case.settings(length=2048)
+    elements = trailing_row(case)
+    gammas, betas = cancelling_parameters(case, elements)
+    case.row(gammas, sfu.TYPE_GAMMA)
+    case.row(betas, sfu.TYPE_BETA)
+    case.row(elements)
+    case.drain()
+
+
+# Ordered pairs of every MODE value, each once (a de Bruijn sequence of order 2 over four values)
+MODE_CYCLE = (0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0)
+
+# Written MODE words of each value, bits above 1:0 included
+MODE_WORDS = {0: (0, 0xFFFFFFFC), 1: (1, 0x80000001), 2: (2, 0xFFFFFFFE), 3: (3, 0xFFFFFFFF)}
+
+
+def case_mode_switch(case, table):
+    case.load_coefficients(table)
+
+    # Send layer norm then RMS, and RMS then layer norm, on rows of eight
+    steps = [bf16(v) for v in (1.0, 1.0, 1.0, 1.0, 3.0, 3.0, 3.0, 3.0)]
+    ones = [bf16(1.0)] * 8
+    unit_steps = [(sfu.pack_word([0xBF80] * 4 + [0x3F80] * 4), True)]
+    unit_ones = [(sfu.pack_word([sfu.BF16_ONE] * 8), True)]
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=8)
+    expect_words(case, sent_row(case, steps), unit_steps, "layer norm of 1, 1, 1, 1, 3, 3, 3, 3")
+    for _ in range(2):
+        case.settings(mode=sfu.MODE_RMS_NORM)
+        expect_words(case, sent_row(case, ones), unit_ones, "RMS of eight 1.0 after layer norm")
+        case.settings(mode=sfu.MODE_LAYER_NORM)
+        expect_words(case, sent_row(case, steps), unit_steps, "layer norm of 1, 1, 1, 1, 3, 3, 3, 3 after RMS")
+
+    # Send softmax with MODE 2 against MODE 0, also right behind RMS and layer norm rows
+    zeros = [(sfu.pack_word([0x3E00] * 8), True)]
+    for mode in (sfu.MODE_SOFTMAX, sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM, 0xFFFFFFFE, sfu.MODE_LAYER_NORM,
+                 sfu.MODE_RMS_BIT):
+        case.settings(mode=mode)
+        got = sent_row(case, [0] * 8)
+        if mode & 1 == 0:
+            expect_words(case, got, zeros, f"softmax of eight 0.0 with MODE {mode:#x}")
+    for length in (1, 9, 100, 2048):
+        case.settings(mode=sfu.MODE_SOFTMAX, length=length)
+        elements = case.gauss(length, 2.0)
+        plain = sent_row(case, elements)
+        for mode in (sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM, 0xFFFFFFFE):
+            case.settings(mode=mode)
+            got = sent_row(case, elements)
+            if mode & 1 == 0:
+                expect_words(case, got, plain, f"softmax with MODE {mode:#x} at length {length}")
+
+    # Store gamma and beta, which layer norm and RMS both use
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+    case.row(case.gauss(2048, 0.25, 1.0), sfu.TYPE_GAMMA)
+    case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+
+    # Write each next MODE at a random word of the full row before it, through every ordered pair of values
+    case.settings(mode=MODE_CYCLE[0])
+    for number, mode in enumerate(MODE_CYCLE):
+        elements = case.gauss(2048, case.random.choice((0.5, 1.0, 4.0)), case.random.choice((0.0, 1.0, -3.0)))
+        if number + 1 == len(MODE_CYCLE):
+            case.row(elements)
+            break
+        write_at = case.random.randrange(256)
+        word = case.random.choice(MODE_WORDS[MODE_CYCLE[number + 1]])
+        for index in case.row_words(elements):
+            if index == write_at:
+                case.settings(mode=word)
+
+    # Alternate layer norm and RMS on rows of 512, with the write early in the row before
+    case.settings(length=512)
+    for number in range(8):
+        write_at = case.random.randrange(4)
+        for index in case.row_words(case.gauss(512, 1.0, 2.0 if number % 2 else 0.0)):
+            if index == write_at:
+                case.settings(mode=sfu.MODE_LAYER_NORM if number % 2 else sfu.MODE_RMS_NORM)
+
+    # Alternate layer norm and RMS on short rows, whose writes leave gaps between them
+    for length in (8, 64):
+        case.settings(length=length)
+        for number in range(6):
+            case.settings(mode=(sfu.MODE_RMS_NORM, sfu.MODE_LAYER_NORM, sfu.MODE_RMS_BIT)[number % 3])
+            case.row(case.gauss(length, 1.0, 1.0))
+
+    # Write MODE between short rows that wait in the input FIFO, because a long row and two short rows hold the
+    # three row buffers, so that rows of alternating modes reach the scalar unit close together
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+    for index in case.row_words(case.gauss(2048, 1.0)):
+        if index == 0:
+            case.settings(mode=sfu.MODE_RMS_NORM, length=8)
+    for _ in range(3):
+        case.row(case.gauss(8, 2.0, 1.0))
+    for mode in (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM, sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM, sfu.MODE_LAYER_NORM):
+        case.settings(mode=mode)
+        case.row(case.gauss(8, 2.0, 1.0))
+    case.drain()
+
+
+def case_mode_resets(case, table):
+    # Read MODE at reset and keep bits 1:0 of every write
+    case.read(sfu.ADDR_MODE)
+    for value in (1, 2, 3, 0, 4, 0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF, 0x80000002, 7, 0):
+        case.write(sfu.ADDR_MODE, value)
+        case.read(sfu.ADDR_MODE)
+    case.load_coefficients(table)
+
+    # Reset the compute domain alone after a layer-norm row. MODE keeps its value, and the first row is RMS.
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=64)
+    case.row(case.gauss(64, 1.0, 2.0))
+    case.settings(mode=sfu.MODE_RMS_NORM)
+    case.pulse_reset(compute=True, config=False)
+    case.read(sfu.ADDR_MODE)
+    case.row(case.gauss(64, 1.0, 2.0))
+    case.row(case.gauss(64, 1.0, 2.0))
+
+    # Reset the register file alone under a layer-norm row, which completes in its own mode. MODE reads 0, and
+    # the first row after the reset is RMS.
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=2048)
+    case.row(case.gauss(2048, 1.0, 1.0))
+    case.read(sfu.ADDR_MODE)
+    case.pulse_reset(compute=False, config=True)
+    case.read(sfu.ADDR_MODE)
+    case.settings(mode=sfu.MODE_RMS_NORM)
+    case.row(case.gauss(2048, 1.0, 1.0))
+
+    # Reset the register file alone under an RMS row. The reset values reach the compute domain like a write,
+    # so the next row is softmax.
+    case.row(case.gauss(2048, 1.0, -1.0))
+    case.read(sfu.ADDR_MODE)
+    case.pulse_reset(compute=False, config=True)
+    case.read(sfu.ADDR_MODE)
+    case.idle(SETTINGS_SETTLE_CYCLES)
+    case.row(case.gauss(2048, 1.0, -1.0))
+
+    # Reset both after a layer-norm row with MODE 3 written. MODE reads 0, and the first row is RMS.
+    case.settings(mode=sfu.MODE_LAYER_NORM, length=64)
+    case.row(case.gauss(64, 1.0, 2.0))
+    case.settings(mode=0xFFFFFFFF)
+    case.pulse_reset(compute=True, config=True)
+    case.read(sfu.ADDR_MODE)
+    case.read(sfu.ADDR_LENGTH)
+    case.settings(mode=sfu.MODE_RMS_NORM, length=64)
+    case.row(case.gauss(64, 1.0, 2.0))
+
+    # Reset both with MODE 2, and send softmax after it
+    case.settings(mode=sfu.MODE_RMS_BIT)
+    case.row(case.gauss(64, 1.0))
+    case.pulse_reset(compute=True, config=True)
+    case.read(sfu.ADDR_MODE)
+    case.settings(length=64)
+    case.row(case.gauss(64, 1.0))
+    case.drain()
+
+
+def case_rms_workload(case, table):
+    case.load_coefficients(table)
+
+    # Store gamma and beta, then send full RMS rows back to back
+    case.settings(mode=sfu.MODE_RMS_NORM)
+    case.row(case.gauss(2048, 0.25, 1.0), sfu.TYPE_GAMMA)
+    case.row(case.gauss(2048, 0.5), sfu.TYPE_BETA)
+    for number in range(14):
+        if number % 3 == 2:
+            case.row(case.uniform(2048, -4.0, 6.0))
+        else:
+            case.row(case.gauss(2048, (1.0, 0.1, 5.0)[number % 3], (0.0, 1.0, -2.0)[number % 3]))
+    case.drain()
+
+
 CASES = [
     ("workload", case_workload, 11),
     ("credits", case_credits, 12),
@@ -834,6 +1100,10 @@
     ("registers", case_registers, 18),
     ("reset", case_reset, 19),
     ("reset_transfers", case_reset_transfers, 20),
+    ("rms_rows", case_rms_rows, 21),
+    ("mode_switch", case_mode_switch, 22),
+    ("mode_resets", case_mode_resets, 23),
+    ("rms_workload", case_rms_workload, 24),
 ]
 
 
@@ -893,6 +1163,8 @@
         elif opcode == OP_READ:
             if model.register_read(address) != (data, error):
                 mismatches.append(f"event {number}: read {address:#04x} differs")
+        elif opcode == OP_RESET:
+            model.set_resets(value & 1 == 1, value & 2 == 2)
         elif opcode not in (OP_IDLE, OP_DRAIN):
             raise ValueError(f"{path}: event {number} has unknown opcode {opcode}")
     raise ValueError(f"{path}: no end event")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -159,6 +159,152 @@
     assert worst <= 1.0
 
 
+# Check RMS normalization against float64
+
+def reference_rms_norm(elements, epsilon):
+    values = floats(elements)
+    scale = 1 / math.sqrt(sum(v * v for v in values) / len(values) + epsilon)
+    return [v * scale for v in values]
+
+
+@pytest.mark.parametrize("length,spread,offset", [(2048, 1.0, 0.0), (2047, 3.0, 10.0), (255, 0.01, -1.0),
+                                                  (9, 100.0, 0.0), (2, 1.0, 0.5), (1, 2.0, 0.0)])
+def test_rms_norm_against_float(length, spread, offset):
+    generator = random.Random(length + 1)
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=length)
+    elements = [bf16(generator.gauss(offset, spread)) for _ in range(length)]
+    got = run_row(model, elements)
+    inputs = floats(elements)
+    square = sum(value * value for value in inputs) / length
+    output_square = sum(value * value for value in floats(got)) / length
+    assert output_square == pytest.approx(square / (square + 1e-5), rel=0.02)
+    expected = reference_rms_norm(elements, 1e-5)
+    worst = max(coef_table.bf16_ulp_error(bits, reference) for bits, reference in zip(got, expected))
+    print(f"rms norm N {length}: mean square {output_square:.4f}, worst {worst:.2f} ulp")
+    assert worst <= 1.0
+
+
+def test_rms_norm_scale_and_offset():
+    generator = random.Random(5)
+    elements = [bf16(generator.gauss(3.0, 1.0)) for _ in range(100)]
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=100, epsilon=0.0)
+    run_row(model, elements)
+    trace = model.last_trace
+    assert trace.descriptor.rms and trace.descriptor.mode == sfu.MODE_LAYER_NORM
+    assert trace.reduced.s1 != 0 and trace.scale.offset == 0
+
+    # Form D from S2 alone and compare the row scale with 1/sqrt(mean(x^2))
+    reduced = trace.reduced
+    difference = 100 * reduced.s2 * (1 << 30)
+    mantissa, exponent = sfu.variance_value(reduced._replace(s1=0), trace.descriptor)
+    assert mantissa == sfu.norm24((sfu.norm24(difference) * trace.descriptor.recip_n >> 24)
+                                  * trace.descriptor.recip_n >> 24)
+    square = sum(value * value for value in floats(elements)) / 100
+    assert mantissa * 2.0 ** exponent == pytest.approx(square, rel=2 ** -20)
+    rstd = trace.scale.scale_y * 2.0 ** (trace.scale.scale_exp - 24 - (reduced.max - 157))
+    assert rstd == pytest.approx(1 / math.sqrt(square), rel=2 ** -14)
+
+    # Check that layer normalization of the same row keeps its offset
+    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
+    run_row(model, elements)
+    assert model.last_trace.scale.offset > 0 and not model.last_trace.descriptor.rms
+
+
+def test_rms_norm_known_values():
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=8)
+    assert run_row(model, [bf16(1.0)] * 8) == [sfu.BF16_ONE] * 8
+    model.register_write(sfu.ADDR_EPSILON, 0)
+    model.register_write(sfu.ADDR_LENGTH, 4)
+    got = floats(run_row(model, [bf16(v) for v in (1.0, 2.0, 3.0, 4.0)]))
+    assert got == [coef_table.bf16_to_float(bf16(v / math.sqrt(7.5))) for v in (1, 2, 3, 4)]
+    model.register_write(sfu.ADDR_LENGTH, 2)
+    assert run_row(model, [bf16(-3.0), bf16(3.0)]) == [0xBF80, 0x3F80]
+    model.register_write(sfu.ADDR_LENGTH, 16)
+    assert run_row(model, [0] * 16) == [0] * 16
+    assert run_row(model, [bf16(-5.0)] * 16) == [0xBF80] * 16
+
+
+def test_rms_norm_uses_gamma_and_beta():
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=8)
+    elements = [bf16(v) for v in (-2.0, -1.0, 0.0, 1.0, 2.0, 3.0, 4.0, 5.0)]
+    plain = run_row(model, elements)
+    send(model, [0] * 8, sfu.TYPE_BETA)
+    assert run_row(model, elements) == plain
+    send(model, [bf16(2.0)] * 8, sfu.TYPE_GAMMA)
+    assert floats(run_row(model, elements)) == [2 * value for value in floats(plain)]
+    send(model, [bf16(0.5)] * 8, sfu.TYPE_BETA)
+    assert run_row(model, [0] * 8) == [bf16(0.5)] * 8
+    model.compute_reset()
+    assert run_row(model, elements) == plain
+
+
+def test_rms_norm_nan_row():
+    model = loaded_model(mode=sfu.MODE_RMS_NORM, length=16)
+    assert run_row(model, [bf16(1.0)] * 15 + [0xFF80]) == [sfu.BF16_NAN] * 16
+    assert model.status == sfu.STATUS_NAN_ROW
+
+
+# Check the MODE register and its bit 1
+
+def test_mode_keeps_bits_one_and_zero():
+    model = sfu.SfuModel(SEGMENTS)
+    assert model.register_read(sfu.ADDR_MODE) == (0, 0)
+    for value, kept in ((1, 1), (2, 2), (3, 3), (4, 0), (0xFFFFFFFD, 1), (0xFFFFFFFE, 2), (0xFFFFFFFF, 3)):
+        assert model.register_write(sfu.ADDR_MODE, value) == 0
+        assert model.register_read(sfu.ADDR_MODE) == (kept, 0)
+    model.compute_reset()
+    assert model.register_read(sfu.ADDR_MODE) == (3, 0)
+    model.config_reset()
+    assert model.register_read(sfu.ADDR_MODE) == (0, 0)
+    model.register_write(sfu.ADDR_MODE, 2)
+    model.set_resets(compute=True, config=True)
+    model.set_resets(compute=False, config=False)
+    assert model.register_read(sfu.ADDR_MODE) == (0, 0)
+
+
+@pytest.mark.parametrize("length", [1, 8, 100, 2048])
+def test_mode_two_is_softmax(length):
+    generator = random.Random(length)
+    elements = [bf16(generator.gauss(0, 2.0)) for _ in range(length)]
+    model = loaded_model(length=length)
+    plain = run_row(model, elements)
+    for value in (sfu.MODE_RMS_BIT, 0xFFFFFFFE):
+        model.register_write(sfu.ADDR_MODE, value)
+        assert run_row(model, elements) == plain
+        assert not model.last_trace.descriptor.rms
+    model.register_write(sfu.ADDR_LENGTH, 8)
+    assert run_row(model, [0] * 8) == [0x3E00] * 8
+
+
+def test_mode_is_latched_at_the_first_word():
+    generator = random.Random(3)
+    elements = [bf16(generator.gauss(1.0, 1.0)) for _ in range(16)]
+    words = [sfu.pack_word(elements[:8]), sfu.pack_word(elements[8:])]
+    for first, second in ((sfu.MODE_RMS_NORM, sfu.MODE_LAYER_NORM), (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM),
+                          (sfu.MODE_RMS_NORM, sfu.MODE_RMS_BIT), (sfu.MODE_RMS_BIT, sfu.MODE_RMS_NORM)):
+        expected = run_row(loaded_model(mode=first, length=16), elements)
+        model = loaded_model(mode=first, length=16)
+        model.stream_word(words[0], sfu.TYPE_DATA, False)
+        model.register_write(sfu.ADDR_MODE, second)
+        values = []
+        for word, _ in model.stream_word(words[1], sfu.TYPE_DATA, True):
+            values += sfu.unpack_word(word)
+        assert values == expected
+
+
+def test_layer_norm_and_rms_rows_in_both_orders():
+    steps = [bf16(v) for v in (1.0, 1.0, 1.0, 1.0, 3.0, 3.0, 3.0, 3.0)]
+    ones = [bf16(1.0)] * 8
+    release = run_row(loaded_model(mode=sfu.MODE_LAYER_NORM, length=8), steps)
+    assert release == [0xBF80] * 4 + [0x3F80] * 4
+    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=8)
+    assert run_row(model, steps) == release
+    model.register_write(sfu.ADDR_MODE, sfu.MODE_RMS_NORM)
+    assert run_row(model, ones) == [sfu.BF16_ONE] * 8
+    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
+    assert run_row(model, steps) == release
+
+
 # Check row framing, types and parameters
 
 def test_invalid_lanes_output_zero_and_are_ignored():
