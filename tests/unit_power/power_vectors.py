#!/usr/bin/env python3
"""Cycle vectors for the power revision's unit benches, from the reference model.

usage: power_vectors.py UNIT FOLDER [--seed N] [--tree TREE]

TREE holds the model/ and tests/unit/ that the vectors come from, the
project's root by default.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def tree_argument():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--tree", default=ROOT)
    return os.path.abspath(parser.parse_known_args()[0].tree)


# The unit vectors put their own tree's model first on the path, so a copy's
# vectors come from the copy's model.
TREE = tree_argument()
sys.path.insert(0, os.path.join(TREE, "tests", "unit"))

import arith_vectors  # noqa: E402
import decision_vectors  # noqa: E402
import tru_model as m  # noqa: E402

# Closed stretches inside a block, in cycles of the free clock
PAUSE_LENGTHS = (1, 1, 2, 3, 5, 8, 13, 31, 64, 200, 1000)
PAUSE_RATE = 1 / 250
LONG_CLOSED = (1500, 4000)
LONG_OPEN = 2048
CIRCULAR_ENTRIES = (31, 15, 7)


class Gate:
    """Free-clock cycles of a unit behind its clock gate."""

    def __init__(self, rng, latency, noise):
        self.rng = rng
        self.latency = latency
        self.noise = noise
        self.lines = []
        self.edges = 0
        self.since_valid = latency
        self.pauses = 0

    def edge(self, rst, inputs):
        self.lines.append((rst, 0 if rst else 1, inputs))
        self.edges = 0 if rst else self.edges + 1
        if rst:
            self.since_valid = self.latency
        elif inputs[0]:
            self.since_valid = 0
        else:
            self.since_valid += 1

    def closed(self, count):
        for _ in range(count):
            self.lines.append((0, 0, self.noise()))

    def reset(self, count=4):
        for _ in range(count):
            self.edge(1, (0,) + self.noise()[1:])

    def in_flight(self):
        return self.since_valid < self.latency

    def pointer(self, entries):
        return self.edges % entries

    def beat(self, inputs, wrap_entries=None):
        """One gated edge with these inputs, after a pause now and then."""
        # wrap_entries asks for a pause just before the edge that wraps that line's pointer
        if wrap_entries and self.pointer(wrap_entries) == wrap_entries - 1:
            self.closed(self.rng.choice(PAUSE_LENGTHS))
            self.pauses += 1
            wrap_entries = None
        elif self.in_flight() and self.rng.random() < PAUSE_RATE:
            self.closed(self.rng.choice(PAUSE_LENGTHS))
            self.pauses += 1
        self.edge(0, inputs)
        return wrap_entries

    def drain(self, idle_inputs):
        while self.in_flight():
            self.beat(idle_inputs())

    def write(self, folder, fields):
        with open(os.path.join(folder, "cycles.hex"), "w") as out:
            for rst, condition, inputs in self.lines:
                out.write(arith_vectors.pack([(rst, 1), (condition, 1)] + list(zip(inputs, fields))) + "\n")


def special_events(count):
    """Block numbers after which the gate closes for long, stays open idle, or rst comes."""
    return {count // 5: "closed", count // 3: "open", count // 2: "reset",
            (2 * count) // 3: "closed", (4 * count) // 5: "reset"}


# Main FFT

def fft_vectors(folder, rng):
    blocks = (arith_vectors.corner_blocks(-512, 511) + arith_vectors.worst_blocks(True, -512, 511)
              + arith_vectors.random_blocks(rng, 60, -512, 511))
    fields = (1, 1, 6, 14, 14)
    beat = [0]

    def noise():
        value = rng.randint(-8192, 8191)
        return (rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 63), value, -value)

    def idle_inputs():
        value = rng.randint(-8192, 8191)
        inputs = (0, rng.randint(0, 1), beat[0], value, -value)
        beat[0] = (beat[0] + 1) % 64
        return inputs

    gate = Gate(rng, 76, noise)
    events = special_events(len(blocks))
    expected = []
    gate.reset()
    for number, block in enumerate(blocks):
        stream = rng.randint(0, 1)
        wrap = CIRCULAR_ENTRIES[(number // 10) % 3] if number % 10 == 5 else None
        for t in range(64):
            wrap = gate.beat((1, stream, t, block[t][0], block[t][1]), wrap)
        beat[0] = 0
        out = m.fft64(block, 14, True)
        expected += [arith_vectors.pack([(stream, 1), (t, 6), (out[t][0], 14), (out[t][1], 14)]) for t in range(64)]

        # the beat counts on through idle blocks
        event = events.get(number)
        if number % 7 == 3 or event:
            for _ in range(64):
                gate.beat(idle_inputs())
        if event:
            gate.drain(idle_inputs)
            while beat[0] != 0:
                gate.beat(idle_inputs())
        if event == "closed":
            gate.closed(LONG_CLOSED[number % 2])
        elif event == "open":
            for _ in range(LONG_OPEN):
                gate.beat(idle_inputs())
        elif event == "reset":
            gate.reset()
    for _ in range(128):
        gate.beat(idle_inputs())

    gate.write(folder, fields)
    arith_vectors.write(folder, "expected.hex", expected)
    return len(blocks), len(gate.lines), gate.pauses


# Decision FFT lane

def dec_fft_lane_vectors(folder, rng):
    windows = arith_vectors.decision_windows(rng)
    fields = (1, 6, 4, 4)

    def noise():
        return (rng.randint(0, 1), rng.randint(0, 63), rng.randint(-8, 7), rng.randint(-8, 7))

    def gap_inputs(frozen):
        return lambda: (0, frozen, rng.randint(-8, 7), rng.randint(-8, 7))

    gate = Gate(rng, 76, noise)
    events = special_events(len(windows))
    expected = []
    peak = 0
    gate.reset()
    for number, window in enumerate(windows):
        wrap = CIRCULAR_ENTRIES[(number // 10) % 3] if number % 10 == 5 else None
        for t in range(64):
            wrap = gate.beat((1, t, window[t][0], window[t][1]), wrap)
        for t in range(64):
            gate.beat((0, t, 0, 0))
        out = m.dec_fft(window)
        peak = max([peak] + [max(abs(i), abs(q)) for i, q in out])
        expected += [arith_vectors.pack([(t, 6), (out[t][0], 11), (out[t][1], 11)]) for t in range(64)]

        # between windows the beat stops or jumps and the data are noise
        frozen = rng.randint(0, 63)
        for _ in range(rng.choice((0, 0, 1, 13, 40))):
            gate.beat(gap_inputs(frozen if number % 2 else rng.randint(0, 63))())
        event = events.get(number)
        if event:
            gate.drain(gap_inputs(frozen))
        if event == "closed":
            gate.closed(LONG_CLOSED[number % 2])
        elif event == "open":
            for _ in range(LONG_OPEN):
                gate.beat(gap_inputs(frozen)())
        elif event == "reset":
            gate.reset()
    gate.drain(gap_inputs(0))
    for _ in range(8):
        gate.beat((0, 0, 0, 0))

    gate.write(folder, fields)
    arith_vectors.write(folder, "expected.hex", expected)
    print("largest bin component %d" % peak)
    return len(windows), len(gate.lines), gate.pauses


# Cross-spectrum

def xspec_vectors(folder, rng, count=200):
    fields = (1, 6, 11, 11, 2)

    def noise():
        return (rng.randint(0, 1), rng.randint(0, 63), rng.randint(-1024, 1023), rng.randint(-1024, 1023),
                rng.randint(0, 3))

    def gap_inputs():
        return (0,) + noise()[1:]

    # C leaves eight edges after the last bin
    gate = Gate(rng, 9, noise)
    events = special_events(count)
    held = []
    expected = []
    gate.reset()
    for number in range(count):
        x, d = decision_vectors.xspec_window(rng, number % 4)
        slot = number % 4
        cr, ci = m.xspec_c(x, d)
        held += ["%016x" % word for word in m.spec_words(x)]
        expected.append(arith_vectors.pack([(cr, 27), (ci, 27)]))
        for t in range(64):
            gate.beat((1, t, d[t][0], d[t][1], slot))
        for _ in range(0 if number % 3 == 0 else rng.randint(0, 80)):
            gate.beat(gap_inputs())
        event = events.get(number)
        if event:
            gate.drain(gap_inputs)
        if event == "closed":
            gate.closed(LONG_CLOSED[number % 2])
        elif event == "open":
            for _ in range(LONG_OPEN):
                gate.beat(gap_inputs())
        elif event == "reset":
            gate.reset()
    gate.drain(gap_inputs)
    gate.beat(gap_inputs())

    gate.write(folder, fields)
    arith_vectors.write(folder, "held.hex", held)
    arith_vectors.write(folder, "expected.hex", expected)
    return count, len(gate.lines), gate.pauses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tree", default=ROOT)
    args = parser.parse_args()
    print("model %s" % os.path.relpath(m.__file__, ROOT))
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    makers = {"tru_fft": fft_vectors, "tru_dec_fft_lane": dec_fft_lane_vectors, "tru_xspec": xspec_vectors}
    blocks, cycles, pauses = makers[args.unit](args.folder, rng)
    print("%s: %d blocks or windows in %d cycles, %d pauses" % (args.unit, blocks, cycles, pauses))


if __name__ == "__main__":
    main()
