# Reference model checks

import math
import os
import random
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import coef_table
import gen_cases
import sfu_model as sfu

CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
SEGMENTS = gen_cases.package_segments()


def bf16(value):
    return coef_table.float_to_bf16(value)


def floats(bits_list):
    return [coef_table.bf16_to_float(bits) for bits in bits_list]


def loaded_model(segments=SEGMENTS, mode=sfu.MODE_SOFTMAX, length=None, epsilon=None):
    model = coef_table.load_model(segments)
    model.register_write(sfu.ADDR_MODE, mode)
    if length is not None:
        assert model.register_write(sfu.ADDR_LENGTH, length) == 0
    if epsilon is not None:
        assert model.register_write(sfu.ADDR_EPSILON, gen_cases.f32_bits(epsilon)) == 0
    return model


def send(model, elements, row_type=sfu.TYPE_DATA, word_count=None, filler=0):
    if word_count is None:
        word_count = -(-len(elements) // sfu.LANES)
    padded = list(elements) + [filler] * (word_count * sfu.LANES - len(elements))
    outputs = []
    for index in range(word_count):
        word = sfu.pack_word(padded[index * sfu.LANES:(index + 1) * sfu.LANES])
        outputs += model.stream_word(word, row_type, index == word_count - 1)
    return outputs


def run_row(model, elements, **options):
    values = []
    for word, _ in send(model, elements, **options):
        values += sfu.unpack_word(word)
    return values[:len(elements)]


# Check softmax against float64

@pytest.mark.parametrize("segments", coef_table.SEGMENT_CHOICES)
@pytest.mark.parametrize("length,spread", [(2048, 1.0), (1000, 5.0), (64, 0.3), (8, 2.0)])
def test_softmax_sums_to_one(segments, length, spread):
    generator = random.Random(length)
    model = loaded_model(segments, length=length)
    elements = [bf16(generator.gauss(0, spread)) for _ in range(length)]
    got = floats(run_row(model, elements))
    assert abs(sum(got) - 1) < 0.01
    expected = coef_table.reference_softmax(elements)
    worst = max(coef_table.bf16_ulp_error(bits, reference)
                for bits, reference in zip(run_row(model, elements), expected)
                if reference >= 2.0 ** -126)
    print(f"softmax N {length} spread {spread}: worst {worst:.2f} BF16 ulp")
    assert worst <= 1.0


def test_softmax_known_values():
    model = loaded_model(length=1)
    assert run_row(model, [bf16(7.5)]) == [sfu.BF16_ONE]
    model.register_write(sfu.ADDR_LENGTH, 2)
    assert run_row(model, [bf16(-3.0), bf16(-3.0)]) == [0x3F00, 0x3F00]
    elements = [0, bf16(math.log(3))]
    expected = [bf16(value) for value in coef_table.reference_softmax(elements)]
    assert run_row(model, elements) == expected == [0x3E7F, 0x3F40]
    model.register_write(sfu.ADDR_LENGTH, 4)
    assert run_row(model, [0, 0x8000, 0x0001, 0x8001]) == [0x3E80] * 4


def test_softmax_maximum_rising_mid_row():
    model = loaded_model(length=2048)
    elements = [bf16(-5.0)] * 1000 + [bf16(10.0)] + [bf16(-5.0)] * 1047
    got = floats(run_row(model, elements))
    small = math.exp(-15) / (1 + 2047 * math.exp(-15))
    assert got[1000] == pytest.approx(1 / (1 + 2047 * math.exp(-15)), rel=2 ** -8)
    assert got[0] == pytest.approx(small, rel=2 ** -7)


def test_softmax_exp2_accuracy():
    for segments in coef_table.SEGMENT_CHOICES:
        assert coef_table.exp2_error(segments) < 3


# Check layer norm against float64

@pytest.mark.parametrize("length,spread,offset", [(2048, 1.0, 0.0), (2047, 3.0, 10.0),
                                                  (100, 0.01, -1.0), (8, 100.0, 0.0)])
def test_layer_norm_moments(length, spread, offset):
    generator = random.Random(length)
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=length)
    elements = [bf16(generator.gauss(offset, spread)) for _ in range(length)]
    got = floats(run_row(model, elements))
    mean = sum(got) / length
    variance = sum((value - mean) ** 2 for value in got) / length
    inputs = floats(elements)
    input_mean = sum(inputs) / length
    input_variance = sum((value - input_mean) ** 2 for value in inputs) / length
    assert abs(mean) < 0.02
    assert variance == pytest.approx(input_variance / (input_variance + 1e-5), rel=0.02)
    expected = coef_table.reference_layer_norm(elements, 1e-5)
    worst = max(coef_table.bf16_ulp_error(bits, reference)
                for bits, reference in zip(run_row(model, elements), expected))
    print(f"layer norm N {length}: mean {mean:.2e}, variance {variance:.4f}, worst {worst:.2f} ulp")
    assert worst <= 1.0


def test_layer_norm_known_values():
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=4, epsilon=0.0)
    got = floats(run_row(model, [bf16(v) for v in (1.0, 2.0, 3.0, 4.0)]))
    scale = 1 / math.sqrt(1.25)
    assert got == [float(coef_table.bf16_to_float(bf16((v - 2.5) * scale))) for v in (1, 2, 3, 4)]
    model.register_write(sfu.ADDR_LENGTH, 2)
    assert run_row(model, [bf16(-1.0), bf16(1.0)]) == [0xBF80, 0x3F80]


def test_layer_norm_variance_of_129():
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=2048, epsilon=1e-5)
    got = run_row(model, [bf16(128.0)] * 2047 + [bf16(129.0)])
    mean = 128 + 1 / 2048
    rstd = 1 / math.sqrt((1 / 2048) * (2047 / 2048) + 1e-5)
    print(f"129 gives {coef_table.bf16_to_float(got[-1])} (float64 {(129 - mean) * rstd:.4f}), "
          f"128 gives {coef_table.bf16_to_float(got[0])} (float64 {(128 - mean) * rstd:.6f})")
    assert got[-1] == bf16((129 - mean) * rstd) == 0x4233
    assert set(got[:-1]) == {bf16((128 - mean) * rstd)}
    assert coef_table.bf16_to_float(got[-1]) == pytest.approx(44.8, abs=0.1)


def test_layer_norm_constant_row_gives_beta():
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=16)
    assert run_row(model, [bf16(3.0)] * 16) == [0] * 16
    send(model, [bf16(0.5)] * 2048, sfu.TYPE_BETA)
    assert run_row(model, [bf16(3.0)] * 16) == [bf16(0.5)] * 16


def test_layer_norm_rising_exponents():
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=2048)
    elements = [bf16((-1) ** k * 2.0 ** (k / 16 - 64)) for k in range(2048)]
    expected = coef_table.reference_layer_norm(elements, 1e-5)
    got = run_row(model, elements)
    worst = max(coef_table.bf16_ulp_error(bits, reference)
                for bits, reference in zip(got, expected) if abs(reference) >= 2.0 ** -126)
    assert worst <= 1.0


# Check row framing, types and parameters

def test_invalid_lanes_output_zero_and_are_ignored():
    model = loaded_model(length=5)
    elements = [bf16(v) for v in (1.0, 2.0, 3.0, 4.0, 5.0)]
    clean = run_row(model, elements, filler=0)
    poisoned = run_row(model, elements + [0x7FC0, 0x7F80, 0x7F7F], word_count=1)
    assert clean == poisoned[:5]
    assert poisoned[5:] == [0, 0, 0]
    assert model.status == 0


def test_long_row_is_cut_at_256_words():
    model = loaded_model()
    outputs = send(model, [bf16(1.0)] * 2048, word_count=300, filler=bf16(1.0))
    assert len(outputs) == 256
    assert [last for _, last in outputs].index(True) == 255
    assert model.status == sfu.STATUS_LENGTH_ERROR


def test_word_count_mismatch_and_reserved_type():
    model = loaded_model(length=16)
    assert len(send(model, [bf16(1.0)] * 24)) == 3
    assert model.status == sfu.STATUS_LENGTH_ERROR
    assert len(send(model, [bf16(1.0)] * 16, sfu.TYPE_RESERVED)) == 2
    assert model.status == sfu.STATUS_LENGTH_ERROR | sfu.STATUS_TYPE_ERROR


def test_nan_rows():
    model = loaded_model(length=16)
    masked = [bf16(1.0)] * 15 + [0xFF80]
    assert run_row(model, masked)[15] == 0 and model.status == 0
    assert run_row(model, [bf16(1.0)] * 15 + [0x7F80]) == [sfu.BF16_NAN] * 16
    assert model.status == sfu.STATUS_NAN_ROW
    model.register_write(sfu.ADDR_STATUS, sfu.STATUS_NAN_ROW)
    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
    assert run_row(model, [bf16(1.0)] * 15 + [0xFF80]) == [sfu.BF16_NAN] * 16
    assert model.status == sfu.STATUS_NAN_ROW


def test_gamma_and_beta_defaults_and_flags():
    model = loaded_model(mode=sfu.MODE_LAYER_NORM, length=8)
    elements = [bf16(v) for v in (-2.0, -1.0, 0.0, 1.0, 2.0, 3.0, 4.0, 5.0)]
    plain = run_row(model, elements)
    send(model, [bf16(2.0)] * 8, sfu.TYPE_GAMMA)
    doubled = run_row(model, elements)
    assert floats(doubled) == [2 * value for value in floats(plain)]
    model.register_write(sfu.ADDR_MODE, sfu.MODE_SOFTMAX)
    softmax = run_row(model, elements)
    assert abs(sum(floats(softmax)) - 1) < 0.01
    model.compute_reset()
    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
    assert run_row(model, elements) == plain


def test_gamma_row_produces_no_output_and_no_nan_status():
    model = loaded_model(length=8)
    assert send(model, [0x7FC0] * 8, sfu.TYPE_GAMMA) == []
    assert model.status == 0


# Check the register port

def test_register_reset_values_and_errors():
    model = sfu.SfuModel(SEGMENTS)
    assert model.register_read(sfu.ADDR_ID) == (0x53465531, 0)
    assert model.register_read(sfu.ADDR_RECIP_N) == (1 << 24, 0)
    assert model.register_read(sfu.ADDR_EPSILON) == (0x3727C5AC, 0)
    for address in (0x24, 0xFC, 0x01, 0x06):
        assert model.register_read(address) == (0, 1)
        assert model.register_write(address, 1) == 1
    assert model.register_write(sfu.ADDR_ID, 0) == 1
    assert model.register_write(sfu.ADDR_RECIP_N, 0) == 1
    for value in (0, 2049):
        assert model.register_write(sfu.ADDR_LENGTH, value) == 1
    for value in (0xBF800000, 0x80000000, 0x7F800000, 0x7FC00000):
        assert model.register_write(sfu.ADDR_EPSILON, value) == 1
    assert model.register_read(sfu.ADDR_LENGTH) == (2048, 0)


@pytest.mark.parametrize("length", [1, 2, 3, 7, 100, 1000, 1025, 2047, 2048])
def test_recip_n(length):
    model = sfu.SfuModel(SEGMENTS)
    model.register_write(sfu.ADDR_LENGTH, length)
    recip, _ = model.register_read(sfu.ADDR_RECIP_N)
    shift = length.bit_length() - 1
    assert recip == (1 << (24 + shift)) // length
    assert 1 << 23 < recip <= 1 << 24
    assert recip * 2.0 ** (-24 - shift) == pytest.approx(1 / length, rel=2 ** -23)


def test_coef_index_wraps_and_hi_loads():
    model = sfu.SfuModel(SEGMENTS)
    model.register_write(sfu.ADDR_COEF_INDEX, 0x1FF)
    assert model.register_read(sfu.ADDR_COEF_INDEX) == (127, 0)
    model.register_write(sfu.ADDR_COEF_DATA_LO, 0x89ABCDEF)
    model.register_write(sfu.ADDR_COEF_DATA_HI, 0x01234567)
    assert model.coef_store[127] == 0x0123456789ABCDEF
    assert model.register_read(sfu.ADDR_COEF_INDEX) == (0, 0)


def test_coef_load_refused_during_compute_reset():
    model = sfu.SfuModel(SEGMENTS)
    model.set_resets(compute=True, config=False)
    assert model.register_write(sfu.ADDR_COEF_DATA_HI, 5) == 1
    assert model.register_read(sfu.ADDR_COEF_INDEX) == (0, 0)
    assert model.register_write(sfu.ADDR_MODE, 1) == 0
    model.set_resets(compute=False, config=False)
    assert model.coef_store[0] is None


def test_status_write_one_to_clear():
    model = sfu.SfuModel(SEGMENTS)
    model.status = 7
    model.register_write(sfu.ADDR_STATUS, 0xFFFFFFF8)
    assert model.status == 7
    model.register_write(sfu.ADDR_STATUS, 2)
    assert model.status == 5
    model.config_reset()
    assert model.register_read(sfu.ADDR_STATUS) == (0, 0)


def test_row_before_table_load_is_refused():
    model = sfu.SfuModel(SEGMENTS)
    with pytest.raises(sfu.ModelError):
        send(model, [bf16(1.0)] * 2048)


# Check the case files

def test_case_files_are_current(tmp_path):
    gen_cases.generate(str(tmp_path), SEGMENTS)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASES_DIR) if name.endswith(".hex"))
    for name in names:
        with open(tmp_path / name) as fresh, open(os.path.join(CASES_DIR, name)) as kept:
            assert fresh.read() == kept.read(), f"{name} is stale; run model/gen_cases.py"


@pytest.mark.parametrize("name", [name for name, _, _ in gen_cases.CASES])
def test_case_replays(name):
    outputs, mismatches = gen_cases.replay_events(os.path.join(CASES_DIR, f"{name}.events.hex"),
                                                  SEGMENTS)
    assert mismatches == []
    expected = gen_cases.read_outputs(os.path.join(CASES_DIR, f"{name}.out.hex"))
    assert gen_cases.compare_outputs(expected, outputs) == []
    with open(os.path.join(CASES_DIR, f"{name}.events.hex")) as handle:
        assert handle.readline().strip() == gen_cases.HEADER


def test_corrupted_expectation_is_detected(tmp_path):
    source = os.path.join(CASES_DIR, "short_rows.out.hex")
    lines = open(source).read().splitlines()
    corrupted = list(lines)
    corrupted[5] = f"{int(corrupted[5], 16) ^ (1 << 37):036x}"
    corrupted[9] = f"{int(corrupted[9], 16) ^ (1 << 128):036x}"
    path = tmp_path / "short_rows.out.hex"
    path.write_text("\n".join(corrupted) + "\n")
    actual, _ = gen_cases.replay_events(os.path.join(CASES_DIR, "short_rows.events.hex"), SEGMENTS)
    messages = gen_cases.compare_outputs(gen_cases.read_outputs(str(path)), actual)
    assert len(messages) == 2
    assert messages[0].startswith("word 4:") and messages[1].startswith("word 8:")
    assert gen_cases.compare_outputs(gen_cases.read_outputs(source), actual) == []
    assert gen_cases.compare_outputs(gen_cases.read_outputs(source), actual[:-1]) != []
