#!/usr/bin/env python3
# Standard coefficient table

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sfu_model as sfu

SEGMENT_CHOICES = (8, 16, 32)


def solve3(matrix, vector):
    # Solve by Cramer's rule, since the normal equations are only 3 by 3
    def det(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
                - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))

    base = det(matrix)
    result = []
    for column in range(3):
        replaced = [row[:] for row in matrix]
        for row in range(3):
            replaced[row][column] = vector[row]
        result.append(det(replaced) / base)
    return result


def fit_quadratic(points):
    sums = [sum(u ** k for u, _ in points) for k in range(5)]
    moments = [sum(value * u ** k for u, value in points) for k in range(3)]
    matrix = [[sums[row + column] for column in range(3)] for row in range(3)]
    return solve3(matrix, moments)


def quantize(q, scale):
    value = round(scale * q)
    if not 0 <= value <= 65535:
        raise ValueError(f"coefficient {q} does not fit 16 bits at scale {scale}")
    return value


def exp2_segments(segments, target=None):
    """Fit each segment over the fraction codes that fall in it, to 2^u or to another target on [0, 1)."""
    if target is None:
        target = lambda u: 2.0 ** u
    width = 10 - (segments.bit_length() - 1)
    step = 1 << width
    coefficients = []
    for segment in range(segments):
        points = [(dx / step, target((segment * step + dx) / 1024)) for dx in range(step)]
        q0, q1, q2 = fit_quadratic(points)
        coefficients.append((quantize(q0, 1 << 15), quantize(q1, 1 << 16), quantize(q2, 1 << 16)))
    return coefficients


def reciprocal_seeds():
    return [min(65535, round(65536 / (1 + (i + 0.5) / 32))) for i in range(32)]


def rsqrt_seeds():
    seeds = []
    for j in range(64):
        if j < 32:
            value = 65536 / math.sqrt(1 + (j + 0.5) / 32)
        else:
            value = 65536 / math.sqrt(2 * (1 + (j - 32 + 0.5) / 32))
        seeds.append(min(65535, round(value)))
    return seeds


def exp2_words(segments, target=None):
    return [(c2 << 32) | (c1 << 16) | c0 for c0, c1, c2 in exp2_segments(segments, target)]


def standard_table(segments=sfu.EXP2_SEGMENTS):
    words = [0] * sfu.COEF_WORDS
    words[:segments] = exp2_words(segments)
    words[sfu.RSEED_BASE:sfu.RSEED_BASE + 32] = reciprocal_seeds()
    words[sfu.QSEED_BASE:sfu.QSEED_BASE + 64] = rsqrt_seeds()
    return words


# Measure accuracy against float64

def bf16_to_float(bits):
    element = sfu.decode_bf16(bits)
    if element.kind == sfu.ZERO:
        return 0.0
    if element.kind == sfu.INF:
        return -math.inf if element.sign else math.inf
    if element.kind == sfu.NAN:
        return math.nan
    value = element.mantissa * 2.0 ** (element.exponent - 134)
    return -value if element.sign else value


def float_to_bf16(value):
    """Round a float to BF16, nearest even (no denormal outputs)."""
    if math.isnan(value):
        return sfu.BF16_NAN
    if value == 0:
        return 0x8000 if math.copysign(1, value) < 0 else 0
    if math.isinf(value):
        return 0xFF80 if value < 0 else 0x7F80
    mantissa, exponent = math.frexp(abs(value))
    scaled = mantissa * (1 << 60)
    return sfu.round_bf16(-int(scaled) if value < 0 else int(scaled), exponent - 60)


def bf16_ulp_error(bits, reference):
    """Error in units of the BF16 step at the reference's magnitude."""
    if reference == 0:
        return abs(bf16_to_float(bits)) / 2.0 ** -133
    step = 2.0 ** (math.frexp(abs(reference))[1] - 8)
    return abs(bf16_to_float(bits) - reference) / step


def exp2_error(segments):
    copy = [sfu.coefficient_segment(word) for word in exp2_words(segments)]
    worst = 0.0
    for fraction in range(1024):
        value = sfu.exp2_q15(fraction, copy, segments)
        worst = max(worst, abs(value - 2.0 ** (fraction / 1024) * 32768))
    return worst


def random_row(generator, length, spread, offset=0.0):
    return [float_to_bf16(generator.gauss(offset, spread)) for _ in range(length)]


def run_row(model, elements):
    words = []
    for start in range(0, len(elements), sfu.LANES):
        chunk = elements[start:start + sfu.LANES]
        words.append(sfu.pack_word(chunk + [0] * (sfu.LANES - len(chunk))))
    outputs = []
    for index, word in enumerate(words):
        outputs += model.stream_word(word, sfu.TYPE_DATA, index == len(words) - 1)
    values = []
    for word, _ in outputs:
        values += sfu.unpack_word(word)
    return values[:len(elements)]


def reference_softmax(elements):
    values = [bf16_to_float(bits) for bits in elements]
    top = max(values)
    weights = [math.exp(v - top) for v in values]
    total = sum(weights)
    return [w / total for w in weights]


def reference_layer_norm(elements, epsilon):
    values = [bf16_to_float(bits) for bits in elements]
    mean = sum(values) / len(values)
    variance = sum((v - mean) ** 2 for v in values) / len(values)
    scale = 1 / math.sqrt(variance + epsilon)
    return [(v - mean) * scale for v in values]


def load_model(segments):
    model = sfu.SfuModel(segments)
    model.register_write(sfu.ADDR_COEF_INDEX, 0)
    for word in standard_table(segments):
        model.register_write(sfu.ADDR_COEF_DATA_LO, word & 0xFFFFFFFF)
        model.register_write(sfu.ADDR_COEF_DATA_HI, word >> 32)
    return model


def row_errors(segments, mode, rows, seed=7):
    generator = random.Random(seed)
    model = load_model(segments)
    model.register_write(sfu.ADDR_MODE, mode)
    worst = 0.0
    mismatches = 0
    count = 0
    for length, spread, offset in rows:
        model.register_write(sfu.ADDR_LENGTH, length)
        elements = random_row(generator, length, spread, offset)
        got = run_row(model, elements)
        if mode == sfu.MODE_SOFTMAX:
            expected = reference_softmax(elements)
        else:
            expected = reference_layer_norm(elements, 1e-5)
        for bits, reference in zip(got, expected):
            if abs(reference) < 2.0 ** -126:
                continue
            error = bf16_ulp_error(bits, reference)
            worst = max(worst, error)
            mismatches += bits != float_to_bf16(reference)
            count += 1
    return worst, mismatches, count


SOFTMAX_ROWS = [(2048, 1.0, 0.0), (2048, 4.0, 0.0), (1000, 0.1, 3.0), (64, 8.0, 0.0),
                (8, 2.0, 0.0), (1, 1.0, 0.0), (300, 30.0, 0.0)]
LAYER_NORM_ROWS = [(2048, 1.0, 0.0), (2048, 0.01, 0.0), (1000, 3.0, 20.0), (64, 100.0, 0.0),
                   (8, 1.0, 0.0), (300, 0.5, -2.0), (2047, 1.0, 8.0)]


def edge_errors(segments):
    model = load_model(segments)
    model.register_write(sfu.ADDR_MODE, sfu.MODE_LAYER_NORM)
    model.register_write(sfu.ADDR_LENGTH, 2038)
    elements = [float_to_bf16(255.0)] * 2037 + [float_to_bf16(254.0)]
    mean_error = bf16_ulp_error(run_row(model, elements)[0],
                                reference_layer_norm(elements, 1e-5)[0])
    model.register_write(sfu.ADDR_MODE, sfu.MODE_SOFTMAX)
    model.register_write(sfu.ADDR_LENGTH, 2)
    elements = [float_to_bf16(3e4), float_to_bf16(1e38)]
    saturated = [bf16_to_float(bits) for bits in run_row(model, elements)]
    return mean_error, saturated


def report(segments_list):
    print("exp2 accuracy, Q1.15 ulp against 2^(F/1024)")
    for segments in segments_list:
        print(f"  EXP2_SEGMENTS {segments:2d}: max error {exp2_error(segments):.2f} ulp")
    print("row outputs, BF16 ulp against float64 (outputs below 2^-126 skipped)")
    for segments in segments_list:
        for name, mode, rows in (("softmax", sfu.MODE_SOFTMAX, SOFTMAX_ROWS),
                                 ("layer norm", sfu.MODE_LAYER_NORM, LAYER_NORM_ROWS)):
            worst, mismatches, count = row_errors(segments, mode, rows)
            print(f"  EXP2_SEGMENTS {segments:2d} {name:10s}: max error {worst:.2f} ulp, "
                  f"{mismatches} of {count} differ from float64 rounded")
    mean_error, saturated = edge_errors(segments_list[0])
    print("edge rows")
    print(f"  layer norm, 2,037 of 255 and one 254, N 2038: {mean_error:.2f} ulp "
          f"(mean from the 41-bit 1/N)")
    print(f"  softmax of 3e4 and 1e38: {saturated[0]} and {saturated[1]} "
          f"(float64 0 and 1, t saturates at 2^15)")


def main():
    parser = argparse.ArgumentParser(description="Print the standard table's accuracy.")
    parser.add_argument("--segments", type=int, choices=SEGMENT_CHOICES, action="append")
    arguments = parser.parse_args()
    report(arguments.segments or SEGMENT_CHOICES)


if __name__ == "__main__":
    main()
