"""Depth of the spectra buffer's write queue, from every phase of its accesses."""

import itertools

import numpy as np

FRAME = 128
SLOT = 64
WORDS = 32
XS_SPACING = FRAME
TIMEOUT = 128
DRAIN = 4 * FRAME


# Access patterns

def scenarios():
    """Every cross-spectrum start and output read phase of both macros."""
    rows = []
    for xs_start in range(FRAME):
        for phase0 in range(4):
            for phase1 in range(4):
                rows.append((xs_start, phase0, phase1))
    return np.array(rows)


def busy_cycles(cases, cycles):
    """Cycles in which each macro is taken by a read, per scenario.

    Cross-spectrum reads come every second cycle for 64 cycles of each
    frame on both macros. An output read comes every fourth cycle and, when
    it meets a cross-spectrum read, takes the next cycle instead, which is
    always free of them.
    """
    c = np.arange(cycles)[None, :]
    offset = (c - cases[:, 0:1]) % XS_SPACING
    xs = (offset < 2 * WORDS) & (offset % 2 == 0)
    busy = np.zeros((len(cases), 2, cycles), dtype=bool)
    for macro in range(2):
        wanted = (c % 4) == cases[:, 1 + macro:2 + macro]
        moved = np.zeros_like(wanted)
        moved[:, 1:] = wanted[:, :-1] & xs[:, :-1]
        busy[:, macro] = xs | (wanted & ~xs) | moved
    return busy


def pushes(slots, periods):
    """Words in push order as (cycle, macro, block number)."""
    words = []
    block = 0
    for period in range(periods):
        for index, stream in enumerate(slots):
            if stream is None:
                continue
            start = (period * len(slots) + index) * SLOT
            for m in range(WORDS):
                words.append((start + 2 * m, stream, block))
            block += 1
    return words


# Queue

def simulate(slots, cases, periods=4):
    """One queue for both macros, in order, at most one write a cycle.

    A word holds its entry from the cycle it is pushed to the cycle it is
    written, both counted, and it can be written in the cycle it is pushed.
    """
    words = pushes(slots, periods)
    push_cycle = np.array([w[0] for w in words])
    push_macro = np.array([w[1] for w in words])
    count = len(words)
    cycles = periods * len(slots) * SLOT + DRAIN
    pushed_by = np.searchsorted(push_cycle, np.arange(cycles), side="right")
    busy = busy_cycles(cases, cycles)

    runs = len(cases)
    head = np.zeros(runs, dtype=int)
    worst = np.zeros(runs, dtype=int)
    written = np.full((runs, count), -1)
    rows = np.arange(runs)
    for c in range(cycles):
        waiting = pushed_by[c] - head
        np.maximum(worst, waiting, out=worst)
        macro = push_macro[np.minimum(head, count - 1)]
        write = (waiting > 0) & ~busy[rows, macro, c]
        written[rows[write], head[write]] = c
        head += write
    if np.any(head < count):
        raise RuntimeError("queue did not drain for slots %s" % (slots,))
    return words, written, worst


def partner_gaps(slots, words, written):
    """Cycles between the last words of two blocks of one pair."""
    last = {}
    for index, (_, stream, block) in enumerate(words):
        last[block] = (index, stream)
    gaps = []
    blocks = sorted(last)
    for first, second in zip(blocks, blocks[1:]):
        (i, s0), (j, s1) = last[first], last[second]
        if s0 != s1 and words[j][0] - words[i][0] == SLOT:
            gaps.append(written[:, j] - written[:, i])
    if not gaps:
        return None
    return np.max(gaps)


# Scheduler orders

def feasible(slots):
    """Orders the FFT scheduler can produce, repeated without end.

    Each stream's blocks are ready at least two slots apart, and a ready
    block waits at most one slot, and only while the other stream's block
    has the FFT.
    """
    length = len(slots)
    for stream in (0, 1):
        taken = [k for k, s in enumerate(slots) if s == stream]
        if 2 * len(taken) > length:
            return False
        if not taken:
            continue
        ok = False
        for waits in itertools.product((0, 1), repeat=len(taken)):
            if any(w and slots[k - 1] != 1 - stream for k, w in zip(taken, waits)):
                continue
            ready = [k - w for k, w in zip(taken, waits)]
            spaced = all(b - a >= 2 for a, b in zip(ready, ready[1:]))
            if spaced and ready[0] + length - ready[-1] >= 2:
                ok = True
                break
        if not ok:
            return False
    return True


def canonical(slots):
    """The same order up to rotation and exchange of the streams."""
    swapped = tuple(None if s is None else 1 - s for s in slots)
    forms = []
    for order in (tuple(slots), swapped):
        for k in range(len(order)):
            forms.append(tuple(2 if s is None else s for s in order[k:] + order[:k]))
    return min(forms)


def scheduler_orders(length=8):
    seen = set()
    orders = []
    for slots in itertools.product((None, 0, 1), repeat=length):
        if all(s is None for s in slots) or not feasible(slots):
            continue
        key = canonical(slots)
        if key not in seen:
            seen.add(key)
            orders.append(slots)
    return orders


# Random aperiodic check

def random_run(rng, frames=60):
    """Irregular windows and pair starts against the two-stream schedule."""
    cycles = frames * FRAME + DRAIN
    words = pushes((0, 1), frames)
    push_cycle = np.array([w[0] for w in words])
    push_macro = np.array([w[1] for w in words])
    xs = np.zeros(cycles, dtype=bool)
    start = int(rng.integers(0, FRAME))
    while start < cycles:
        xs[start:start + 2 * WORDS:2] = True
        start += int(rng.integers(XS_SPACING, XS_SPACING + 40))
    busy = np.zeros((2, cycles), dtype=bool)
    pair = int(rng.integers(0, FRAME))
    skew = int(rng.integers(0, 4))
    while pair < cycles:
        for macro, delay in ((0, 0), (1, skew)):
            for m in range(WORDS):
                c = pair + delay + 4 * m
                if c + 1 < cycles:
                    busy[macro, c + 1 if xs[c] else c] = True
        pair += FRAME + int(rng.integers(0, 8))
    busy |= xs[None, :]

    head = 0
    worst = 0
    pushed_by = np.searchsorted(push_cycle, np.arange(cycles), side="right")
    for c in range(cycles):
        waiting = pushed_by[c] - head
        worst = max(worst, waiting)
        if waiting > 0 and not busy[push_macro[head], c]:
            head += 1
    return worst if head == len(words) else None


def main():
    cases = scenarios()
    schedules = [
        ("two streams, stream 0 first", (0, 1)),
        ("two streams, stream 1 first", (1, 0)),
        ("stream 0 alone, pairs by timeout", (0, None)),
        ("stream 1 alone, pairs by timeout", (1, None)),
    ]
    print("%d phases per schedule (cross-spectrum start 0..127, output phase of each macro 0..3)"
          % len(cases))
    print("%-36s %6s %6s %10s" % ("schedule", "worst", "wait", "pair gap"))

    worst_all = 0
    wait_all = 0
    gap_all = 0
    for name, slots in schedules:
        words, written, worst = simulate(slots, cases)
        waits = written - np.array([w[0] for w in words])[None, :]
        gap = partner_gaps(slots, words, written)
        worst_all = max(worst_all, int(worst.max()))
        wait_all = max(wait_all, int(waits.max()))
        if gap is not None:
            gap_all = max(gap_all, int(gap))
        worst_case = cases[int(np.argmax(worst))]
        print("%-36s %6d %6d %10s   worst at start %d, phases %d/%d"
              % (name, worst.max(), waits.max(), "-" if gap is None else gap, *worst_case))

    # Every order the scheduler can produce over four frames
    orders = scheduler_orders()
    order_worst = 0
    order_wait = 0
    order_gap = 0
    worst_order = None
    for slots in orders:
        words, written, worst = simulate(slots, cases, periods=3)
        waits = written - np.array([w[0] for w in words])[None, :]
        gap = partner_gaps(slots, words, written)
        if worst.max() > order_worst:
            order_worst = int(worst.max())
            worst_order = slots
        order_wait = max(order_wait, int(waits.max()))
        if gap is not None:
            order_gap = max(order_gap, int(gap))
    shown = "".join("-" if s is None else str(s) for s in worst_order)
    print("%-36s %6d %6d %10d   worst order %s"
          % ("%d scheduler orders of 8 slots" % len(orders), order_worst, order_wait,
             order_gap, shown))

    rng = np.random.default_rng(7)
    random_worst = []
    for _ in range(100):
        result = random_run(rng)
        if result is None:
            raise RuntimeError("a random run did not drain")
        random_worst.append(result)
    print("%-36s %6d" % ("100 irregular runs, two streams", max(random_worst)))

    worst = max(worst_all, order_worst, max(random_worst))
    wait = max(wait_all, order_wait)
    gap = max(gap_all, order_gap)
    depth = 4 * -(-(worst + 1) // 4)
    print("Worst occupancy %d words, worst wait %d cycles from push to write" % (worst, wait))
    print("A pair's second block is in its macro at most %d cycles after the first, "
          "timeout %d: %s" % (gap, TIMEOUT, "ok" if gap < TIMEOUT else "FAIL"))
    print("Depth: worst + 1 spare, rounded up to a multiple of 4")
    print("QUEUE worst=%d depth=%d" % (worst, depth))
    return 0 if gap < TIMEOUT else 1


if __name__ == "__main__":
    raise SystemExit(main())
