#!/usr/bin/env python3
"""Test vectors for the decision-side unit benches, from the reference model."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tru_model as m  # noqa: E402


def hex_value(v, bits):
    return "%0*x" % ((bits + 3) // 4, v & ((1 << bits) - 1))


def write_lines(path, rows):
    # The record count comes first, for the bench to size its loops.
    with open(path, "w") as out:
        out.write("%x\n" % len(rows))
        for row in rows:
            out.write(" ".join(row) + "\n")


# Vectoring

def vector_cases(rng, count):
    top = (1 << 26) - 1
    low = -(1 << 26)
    cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (top, top),
             (low, low), (low, 0), (0, low), (top, 0), (0, top), (low, top),
             (top, low), (-1, 1), (1, -1), (low, -1), (-1, low), (2048, -2048),
             (-2049, 2047), (1 << 25, -(1 << 25)), (-(1 << 25), 1 << 25)]
    while len(cases) < count:
        shape = rng.randrange(4)
        bits = rng.randrange(1, 27)
        span = 1 << (bits - 1)
        cr = rng.randrange(-span, span)
        ci = rng.randrange(-span, span)
        if shape == 1:
            ci = rng.choice([0, -1, 1]) * rng.randrange(0, 4)
        elif shape == 2:
            cr = rng.choice([0, -1, 1]) * rng.randrange(0, 4)
        cases.append((cr, ci))
    return cases


def make_vector(directory, rng, count):
    rows = []
    for cr, ci in vector_cases(rng, count):
        rows.append((hex_value(cr, 27), hex_value(ci, 27), hex_value(m.vector_angle(cr, ci), 16)))
    write_lines(os.path.join(directory, "vector.hex"), rows)
    return len(rows)


# Loop filter

def loop_error(rng):
    pick = rng.randrange(6)
    if pick == 0:
        return rng.choice([-32768, 32767, -32767, 0, 1, -1])
    if pick == 1:
        return rng.randrange(-32768, 32768)
    return rng.randrange(-2048, 2048)


def loop_gain(rng):
    if rng.randrange(3) == 0:
        return rng.randrange(32)
    return rng.choice([0, 1, 2, 3, 4, 6, 8, 10, 12, 23, 24, 25, 31])


def make_loop(directory, rng, count):
    # Each step is one window. mode 0 updates, mode 1 writes the slope at the
    # edge of the update (the write wins), mode 2 writes it before the window
    # and mode 3 while the update is formed, which comes to the same. Mode 4
    # writes in both cycles of a restarted update, which restarts it again.
    # The early gains and freeze hold while the update is formed, the others
    # from the edge at which it lands.
    rows = []
    state = (0, 0)
    for step in range(count):
        e = loop_error(rng)
        kp = loop_gain(rng)
        ki = loop_gain(rng)
        kp_early = loop_gain(rng)
        ki_early = loop_gain(rng)
        freeze = int(rng.randrange(8) == 0)
        freeze_early = int(rng.randrange(2) == 0)
        mode = rng.choice([0] * 8 + [1, 2, 3, 4])
        wdata = rng.randrange(-32768, 32768)
        if step < 40:
            # long runs of a large error and a high gain reach saturation
            e = -32768 if step < 20 else 32767
            kp = ki = 0
            mode = 0
            freeze = 0
        if mode == 1:
            kp_early = kp
            ki_early = ki
            state = m.slope_write(wdata)
        else:
            if mode in (2, 3, 4):
                state = m.slope_write(wdata)
            state = m.loop_step(state, e, kp, ki, bool(freeze))
        rows.append((hex_value(e, 16), "%02x" % kp, "%02x" % ki, "%02x" % kp_early,
                     "%02x" % ki_early, "%x" % freeze, "%x" % freeze_early, "%x" % mode,
                     hex_value(wdata, 16), hex_value(m.slope(state), 16),
                     hex_value(m.integ_register(state), 16), hex_value(e, 16)))
    write_lines(os.path.join(directory, "loop.hex"), rows)
    return len(rows)


# Cross-spectrum

def random_pairs(rng, count, bits):
    span = 1 << (bits - 1)
    return [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(count)]


def xspec_window(rng, kind):
    if kind == 0:
        x = random_pairs(rng, 64, 16)
        d = random_pairs(rng, 64, 11)
    elif kind == 1:
        # no saturation of P
        x = random_pairs(rng, 64, 12)
        d = random_pairs(rng, 64, 8)
    elif kind == 2:
        extremes = [-32768, 32767, -1, 0]
        x = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(64)]
        d = [(rng.choice([-1024, 1023, 0, -1]), rng.choice([-1024, 1023, 0, -1])) for _ in range(64)]
    else:
        scale = rng.randrange(2, 17)
        x = random_pairs(rng, 64, scale)
        d = random_pairs(rng, 64, rng.randrange(2, 12))
    return x, d


def make_xspec(directory, rng, count):
    # Per window: slot, 32 held words, 64 decision bins in beat order, C.
    rows = []
    for window in range(count):
        x, d = xspec_window(rng, window % 4)
        cr, ci = m.xspec_c(x, d)
        words = m.spec_words(x)
        row = ["%x" % (window % 4)]
        row += [hex_value(w, 64) for w in words]
        for di, dq in d:
            row += [hex_value(di, 11), hex_value(dq, 11)]
        row += [hex_value(cr, 27), hex_value(ci, 27)]
        rows.append(row)
    write_lines(os.path.join(directory, "xspec.hex"), rows)
    return len(rows)


# Decision chain, from the decision port to the slope

def decision_window(rng, kind):
    if kind == 0:
        return [tuple(rng.randrange(-8, 8) for _ in range(4)) for _ in range(64)]
    if kind == 1:
        # levels of 7 whose signs follow an odd bin (review case R9)
        out = []
        for n in range(64):
            phase = 2 * math.pi * 5 * n / 64
            ci = 7 if math.cos(phase) >= 0 else -7
            cq = 7 if math.sin(phase) >= 0 else -7
            out.append((ci, cq, -8 if n % 2 else 7, rng.randrange(-8, 8)))
        return out
    return [tuple(rng.choice([-8, -1, 0, 7]) for _ in range(4)) for _ in range(64)]


# Window kinds of the decision bench: both lanes accept, lane 0 only, lane 1
# only, neither, gapped, after an early dec_first, after a dec_first without
# dec_valid, and with a second dec_first inside the window.
CHAIN_KINDS = 8
CHAIN_ORDER = (0, 4, 1, 4, 2, 4, 3, 4, 5, 6, 7, 0)
CHAIN_USED = {0: (1, 1), 1: (1, 0), 2: (0, 1), 3: (0, 0), 4: (0, 0), 5: (1, 1), 6: (1, 1), 7: (1, 1)}


def make_chain(directory, rng, count):
    # Per window: kind, gap position, start spacing, then for each lane its
    # held block as 32 words, its decision bins, C, e, the slope and
    # integrator after the window and whether it was used, then the 64
    # decision tuples.
    rows = []
    state = [(0, 0), (0, 0)]
    for window in range(count):
        if window < len(CHAIN_ORDER):
            kind = CHAIN_ORDER[window]
        else:
            kind = rng.randrange(CHAIN_KINDS)
        decisions = decision_window(rng, window % 3)
        # A gapped window right behind a used one is decided while the used
        # one's bins still leave the lane.
        gap = rng.choice([1, 2, 5, rng.randrange(1, 64)]) if kind == 4 else 0
        if kind == 4 or window % 5 == 1:
            spacing = 128
        else:
            spacing = 128 + rng.randrange(0, 200)
        row = ["%x" % kind, "%02x" % gap, "%03x" % spacing]
        for lane in range(2):
            x = random_pairs(rng, 64, rng.choice([8, 12, 16]))
            row += [hex_value(w, 64) for w in m.spec_words(x)]
            lane_decisions = [(t[2 * lane], t[2 * lane + 1]) for t in decisions]
            bins = m.dec_fft(lane_decisions)
            c = m.xspec_c(x, bins)
            e = m.vector_angle(*c)
            used = CHAIN_USED[kind][lane]
            if used:
                state[lane] = m.loop_step(state[lane], e, 2, 8, False)
            row += [hex_value(b, 11) for pair in bins for b in pair]
            row += [hex_value(c[0], 27), hex_value(c[1], 27), hex_value(e, 16),
                    hex_value(m.slope(state[lane]), 16), hex_value(m.integ_register(state[lane]), 16),
                    "%x" % used]
        for t in decisions:
            row += ["%x" % (v & 0xF) for v in t]
        rows.append(row)
    write_lines(os.path.join(directory, "chain.hex"), rows)
    return len(rows)


BENCHES = {"vector": (make_vector, 20000), "loop": (make_loop, 3000),
           "xspec": (make_xspec, 200), "chain": (make_chain, 40)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int)
    args = parser.parse_args()
    make, count = BENCHES[args.bench]
    os.makedirs(args.directory, exist_ok=True)
    rows = make(args.directory, random.Random(args.seed), args.count or count)
    print("%s: %d records in %s" % (args.bench, rows, args.directory))


if __name__ == "__main__":
    main()
