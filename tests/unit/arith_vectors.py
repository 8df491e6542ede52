#!/usr/bin/env python3
"""Test vectors for the arithmetic unit benches, from the reference model.

usage: arith_vectors.py UNIT FOLDER [--seed N]

Writes FOLDER/input.hex, one input beat a line, and FOLDER/expected.hex,
one valid output beat a line, in output order.
"""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tru_model as m  # noqa: E402


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Pack (value, bits) pairs, first pair highest, into a hex word."""
    word = 0
    width = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
        width += bits
    return "%0*x" % ((width + 3) // 4, word)


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as out:
        for line in lines:
            out.write(line + "\n")


# Worst-case blocks

def linear_coefficients(width_shifts):
    """Coefficients of every value of the array algorithm, in floating point.

    Returns, per stage, 64 positions of a 128-entry complex vector: the
    contribution of the real and imaginary input of each sample. The
    shifts and twiddles are taken as exact, so the signs of the
    coefficients give the input that drives a value furthest.
    """
    a = []
    for n in range(64):
        real = [0j] * 128
        imag = [0j] * 128
        real[n] = 1
        imag[64 + n] = 1
        a.append([real[k] + 1j * imag[k] for k in range(128)])
    stages = []
    for s in range(1, 7):
        span = 64 >> s
        for base in range(0, 64, 2 * span):
            odd_group = (base // (2 * span)) % 2 == 1
            for i in range(span):
                u = a[base + i]
                v = a[base + i + span]
                if s % 2 == 0 and odd_group:
                    v = [-1j * c for c in v]
                a[base + i] = [x + y for x, y in zip(u, v)]
                a[base + i + span] = [x - y for x, y in zip(u, v)]
        stages.append([list(row) for row in a])
        scale = 0.5 if (width_shifts and s % 2 == 0) else 1.0
        if s == 2:
            a = [[c * scale * cmath.exp(-2j * math.pi * (p % 16) * m.R2[p >> 4] / 64) for c in a[p]]
                 for p in range(64)]
        elif s == 4:
            a = [[c * scale * cmath.exp(-2j * math.pi * (p % 4) * m.R2[(p >> 2) % 4] / 16) for c in a[p]]
                 for p in range(64)]
        elif scale != 1.0:
            a = [[c * scale for c in row] for row in a]
    return stages


def extreme_block(coefficients, part, low, high):
    """Input that drives the real (part 0) or imaginary part of a value up."""
    block = []
    for n in range(64):
        pick = []
        for k in (n, 64 + n):
            c = coefficients[k]
            weight = c.real if part == 0 else c.imag
            pick.append(high if weight > 0 else low)
        block.append((pick[0], pick[1]))
    return block


def worst_blocks(shifts, low, high):
    """For each stage, the inputs that push its largest values, both signs."""
    blocks = []
    stages = linear_coefficients(shifts)
    for rows in stages:
        ranked = []
        for p, row in enumerate(rows):
            for part in (0, 1):
                size = sum(abs(c.real if part == 0 else c.imag) for c in row)
                ranked.append((size, p, part))
        ranked.sort(reverse=True)
        for size, p, part in ranked[:3]:
            block = extreme_block(rows[p], part, low, high)
            blocks.append(block)
            blocks.append([(low + high - i, low + high - q) for i, q in block])
    # every bin of the transform at its largest
    for p, row in enumerate(stages[-1]):
        for part in (0, 1):
            blocks.append(extreme_block(row, part, low, high))
    return blocks


def corner_blocks(low, high):
    blocks = [[(low, low)] * 64, [(high, high)] * 64, [(low, high)] * 64]
    blocks.append([(low if n % 2 else high, high if n % 2 else low) for n in range(64)])
    for n in (0, 1, 31, 32, 63):
        impulse = [(0, 0)] * 64
        impulse[n] = (low, high)
        blocks.append(impulse)
    return blocks


def random_blocks(rng, count, low, high):
    blocks = []
    for index in range(count):
        if index % 3 == 2:
            blocks.append([(rng.choice((low, high)), rng.choice((low, high))) for _ in range(64)])
        elif index % 3 == 1:
            scale = rng.choice((1, 4, 32))
            blocks.append([(rng.randint(low // scale, high // scale), rng.randint(low // scale, high // scale))
                           for _ in range(64)])
        else:
            blocks.append([(rng.randint(low, high), rng.randint(low, high)) for _ in range(64)])
    return blocks


# Main FFT

def fft_vectors(folder, rng):
    blocks = corner_blocks(-512, 511) + worst_blocks(True, -512, 511) + random_blocks(rng, 60, -512, 511)
    inputs = []
    expected = []
    beat_index = 0

    def idle(count):
        nonlocal beat_index
        for _ in range(count):
            noise = rng.randint(-8192, 8191)
            inputs.append(pack([(0, 1), (rng.randint(0, 1), 1), (beat_index, 6), (noise, 14), (-noise, 14)]))
            beat_index = (beat_index + 1) % 64

    idle(64)
    for number, block in enumerate(blocks):
        stream = rng.randint(0, 1)
        for t in range(64):
            i, q = block[t]
            inputs.append(pack([(1, 1), (stream, 1), (t, 6), (i, 14), (q, 14)]))
        beat_index = 0
        out = m.fft64(block, 14, True)
        for t in range(64):
            expected.append(pack([(stream, 1), (t, 6), (out[t][0], 14), (out[t][1], 14)]))
        # an idle block now and then, the beat goes on counting
        if number % 7 == 3:
            idle(64)
    write(folder, "input.hex", inputs)
    write(folder, "expected.hex", expected)
    return len(blocks)


# Decision FFT lane

def decision_windows(rng):
    low, high = -8, 7
    windows = corner_blocks(low, high) + worst_blocks(False, low, high)
    # levels of 7 whose signs follow the cosine and sine of an odd bin
    for k in (1, 5, 31, 33, 63):
        windows.append([(7 if math.cos(2 * math.pi * k * n / 64) >= 0 else -7,
                         7 if math.sin(2 * math.pi * k * n / 64) >= 0 else -7) for n in range(64)])
    windows += random_blocks(rng, 40, low, high)
    return windows


def dec_fft_lane_vectors(folder, rng):
    windows = decision_windows(rng)
    inputs = []
    expected = []
    peak = 0

    def beat_line(valid, beat, i, q):
        inputs.append(pack([(valid, 1), (beat, 6), (i, 4), (q, 4)]))

    for _ in range(20):
        beat_line(0, 0, 0, 0)
    for number, window in enumerate(windows):
        for t in range(64):
            beat_line(1, t, window[t][0], window[t][1])
        for t in range(64):
            beat_line(0, t, 0, 0)
        out = m.dec_fft(window)
        peak = max([peak] + [max(abs(i), abs(q)) for i, q in out])
        for t in range(64):
            expected.append(pack([(t, 6), (out[t][0], 11), (out[t][1], 11)]))
        # Between windows the beat may stop or jump and the data be noise,
        # which must not reach a window that is still in the pipeline.
        gap = rng.choice((0, 0, 1, 13, 40))
        frozen = rng.randint(0, 63)
        for _ in range(gap):
            beat_line(0, frozen if number % 2 else rng.randint(0, 63), rng.randint(-8, 7), rng.randint(-8, 7))
    write(folder, "input.hex", inputs)
    write(folder, "expected.hex", expected)
    print("largest bin component %d" % peak)
    return len(windows)


# Ramp

def ramp_vectors(folder, rng):
    specials = [0, 1, 0x7FFF, 0x8000, 0xFFFF, 1024, 0xFC00, 32, 0x20, 0x60, 0x1234]
    inputs = []
    expected = []
    slopes = [0, 0]
    blocks = 0
    for number in range(220):
        valid = 0 if number % 9 == 4 else 1
        stream = rng.randint(0, 1)
        if number < len(specials):
            slopes[stream] = specials[number]
        for t in range(64):
            # the ports change at random, only beat 0 counts
            if t == 0 or rng.random() < 0.05:
                slopes[rng.randint(0, 1)] = rng.randint(0, 0xFFFF)
            if t == 0 and number < len(specials):
                slopes[stream] = specials[number]
            if t == 0:
                taken = slopes[stream]
            i = rng.randint(-8192, 8191)
            q = rng.randint(-8192, 8191)
            inputs.append(pack([(valid, 1), (stream, 1), (t, 6), (i, 14), (q, 14), (slopes[0], 16), (slopes[1], 16)]))
            if valid:
                cos, sin = m.ramp_cos_sin(m.bitrev6(t), taken)
                expected.append(pack([(t, 6), (stream, 1), (i, 14), (q, 14), (cos, 12), (sin, 12)]))
        blocks += valid
    write(folder, "input.hex", inputs)
    write(folder, "expected.hex", expected)
    return blocks


# Rotator

def rotator_vectors(folder, rng):
    table = m.quarter_table()
    data_corners = [-8192, -8191, -1, 0, 1, 8191]
    trig_corners = [-2048, -2047, -1, 0, 1, 2047]
    cases = []
    for i in data_corners:
        for q in data_corners:
            for c in trig_corners:
                for s in trig_corners:
                    cases.append((i, q, c, s))
    for _ in range(8000):
        k = rng.randint(0, 256)
        c = rng.choice((table[k], -table[k], rng.randint(-2048, 2047)))
        s = rng.choice((table[256 - k], -table[256 - k], rng.randint(-2048, 2047)))
        cases.append((rng.randint(-8192, 8191), rng.randint(-8192, 8191), c, s))
    inputs = []
    expected = []
    for index, (i, q, c, s) in enumerate(cases):
        valid = 0 if rng.random() < 0.1 else 1
        stream = rng.randint(0, 1)
        beat = index % 64
        inputs.append(pack([(valid, 1), (stream, 1), (beat, 6), (i, 14), (q, 14), (c, 12), (s, 12)]))
        if valid:
            yr, yi = m.rotate_bin((i, q), c, s)
            expected.append(pack([(stream, 1), (beat, 6), (yr, 16), (yi, 16)]))
    write(folder, "input.hex", inputs)
    write(folder, "expected.hex", expected)
    return len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    makers = {"tru_fft": fft_vectors, "tru_dec_fft_lane": dec_fft_lane_vectors,
              "tru_ramp": ramp_vectors, "tru_rotator": rotator_vectors}
    count = makers[args.unit](args.folder, rng)
    print("%s: %d blocks or beats" % (args.unit, count))


if __name__ == "__main__":
    main()
