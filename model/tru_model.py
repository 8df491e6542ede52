"""Bit-exact reference model of Tringa-TRU, from the plan's number formats."""

import math

BLOCK = 64
HOP = 48
OVERLAP = 16
LOOP_DELAY = 4

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
                 41, 20, 10, 5, 3, 1, 1, 0)


# Number formats

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(v, low), high)


def wrap(v, n):
    """Read the low n bits of v as a signed value."""
    v &= (1 << n) - 1
    if v >= 1 << (n - 1):
        v -= 1 << n
    return v


def fits(v, n):
    return -(1 << (n - 1)) <= v < (1 << (n - 1))


def bitrev6(t):
    r = 0
    for bit in range(6):
        r |= ((t >> bit) & 1) << (5 - bit)
    return r


def round_away(v):
    if v >= 0:
        return math.floor(v + 0.5)
    return -math.floor(-v + 0.5)


def signed_bin(k):
    return k if k < 32 else k - 64


# Twiddles

def twiddle(e, n):
    angle = 2 * math.pi * e / n
    wr = sat(round_away(2048 * math.cos(angle)), 12)
    wi = sat(round_away(-2048 * math.sin(angle)), 12)
    return wr, wi


def twiddle_multiply(x, w):
    xr, xi = x
    wr, wi = w
    return rnd(xr * wr - xi * wi, 11), rnd(xr * wi + xi * wr, 11)


# FFT

R2 = (0, 2, 1, 3)


def _check(values, width, where):
    for vr, vi in values:
        if not (fits(vr, width) and fits(vi, width)):
            raise OverflowError("%s: (%d, %d) exceeds %d bits" % (where, vr, vi, width))


def fft64(x, width, shifts):
    """Radix-2^2 DIF transform of 64 (i, q) tuples in natural order.

    Returns the 64 positions in output beat order, so position p holds bin
    bitrev6(p).
    """
    if len(x) != BLOCK:
        raise ValueError("fft64 takes 64 samples, got %d" % len(x))
    a = [(int(vr), int(vi)) for vr, vi in x]
    _check(a, width, "input")

    for s in range(1, 7):
        span = BLOCK >> s
        for base in range(0, BLOCK, 2 * span):
            odd_group = (base // (2 * span)) % 2 == 1
            for i in range(span):
                ur, ui = a[base + i]
                vr, vi = a[base + i + span]
                if s % 2 == 0 and odd_group:
                    vr, vi = vi, -vr
                a[base + i] = (ur + vr, ui + vi)
                a[base + i + span] = (ur - vr, ui - vi)

        # The stage 6 butterfly has one bit more, which its shift removes.
        if shifts and s == 6:
            _check(a, width + 1, "stage 6 butterfly")
        else:
            _check(a, width, "stage %d butterfly" % s)

        if shifts and s % 2 == 0:
            a = [(vr >> 1, vi >> 1) for vr, vi in a]
            _check(a, width, "stage %d shift" % s)

        if s == 2:
            a = [twiddle_multiply(a[p], twiddle((p % 16) * R2[p >> 4], 64))
                 for p in range(BLOCK)]
            _check(a, width, "stage 2 twiddle")
        if s == 4:
            a = [twiddle_multiply(a[p], twiddle((p % 4) * R2[(p >> 2) % 4], 16))
                 for p in range(BLOCK)]
            _check(a, width, "stage 4 twiddle")
    return a


def main_fft(block):
    return fft64(block, 14, True)


def dec_fft(decisions):
    """Decision FFT of one window, decisions in window order."""
    for di, dq in decisions:
        if not (fits(di, 4) and fits(dq, 4)):
            raise ValueError("decision (%d, %d) is not 4-bit" % (di, dq))
    return fft64(decisions, 11, False)


# Samples and blocks

def block_samples(stream_samples, j, first_block_zero=True):
    """Samples 48j-16 .. 48j+47 of a stream.

    With first_block_zero the list starts at sample 0 and the samples with a
    negative index are zero, as after a reset or restart. Without it the
    list starts at sample -16, so block 0 takes its first 16 samples from it.
    """
    start = HOP * j - OVERLAP
    if not first_block_zero:
        start += OVERLAP
    end = start + BLOCK
    if end > len(stream_samples):
        raise IndexError("block %d needs %d samples, stream has %d"
                         % (j, end, len(stream_samples)))
    block = []
    for n in range(start, end):
        if n < 0:
            block.append((0, 0))
        else:
            si, sq = stream_samples[n]
            if not (fits(si, 10) and fits(sq, 10)):
                raise ValueError("sample %d (%d, %d) is not 10-bit" % (n, si, sq))
            block.append((int(si), int(sq)))
    return block


def complete_blocks(stream_samples, first_block_zero=True):
    total = len(stream_samples)
    if not first_block_zero:
        total -= OVERLAP
    return max(0, (total + OVERLAP - BLOCK) // HOP + 1)


def ring_word(i, q):
    """The 21-bit ring word {1'b0, q, i} of a sample."""
    return ((q & 0x3FF) << 10) | (i & 0x3FF)


def ring_address(n):
    """Macro (0 even, 1 odd) and address of sample n."""
    return n & 1, (n >> 1) % 64


# Ramp and rotation

def quarter_table():
    return [min(2047, round_away(2048 * math.sin(math.pi * i / 512)))
            for i in range(257)]


QUARTER = quarter_table()


def ramp_phase(bin_k, slope):
    return (signed_bin(bin_k) * slope) % (1 << 16)


def ramp_cos_sin(bin_k, slope):
    ph = ramp_phase(bin_k, slope)
    p = ((ph + 32) >> 6) % 1024
    q = p >> 8
    i = p % 256
    if q == 0:
        return QUARTER[256 - i], QUARTER[i]
    if q == 1:
        return -QUARTER[i], QUARTER[256 - i]
    if q == 2:
        return -QUARTER[256 - i], -QUARTER[i]
    return QUARTER[i], -QUARTER[256 - i]


def rotate_bin(x, cos, sin):
    xr, xi = x
    yr = sat(rnd(xr * cos - xi * sin, 10), 16)
    yi = sat(rnd(xr * sin + xi * cos, 10), 16)
    return yr, yi


def rotate(x_beats, slope):
    """Rotate one FFT output block, in beat order, with one slope."""
    slope = wrap(slope, 16)
    out = []
    for t, x in enumerate(x_beats):
        cos, sin = ramp_cos_sin(bitrev6(t), slope)
        out.append(rotate_bin(x, cos, sin))
    return out


def spectrum(stream_samples, j, slope, first_block_zero=True):
    """Held bins of block j, beat order."""
    return rotate(main_fft(block_samples(stream_samples, j, first_block_zero)), slope)


# Spectra buffer words

def spec_word(beats, m):
    """Word m of a block in its slot: beats 2m (bits 31:0) and 2m+1 (bits 63:32)."""
    word = 0
    for half in range(2):
        yr, yi = beats[2 * m + half]
        word |= (((yr & 0xFFFF) << 16) | (yi & 0xFFFF)) << (32 * half)
    return word


def spec_words(beats):
    return [spec_word(beats, m) for m in range(32)]


def spec_address(pair, m):
    return 32 * (pair % 4) + m


# Cross-spectrum

def xspec_p(x, d):
    xr, xi = x
    dr, di = d
    pr = sat(rnd(xr * dr + xi * di, 8), 10)
    pi = sat(rnd(xi * dr - xr * di, 8), 10)
    return pr, pi


def by_bin(beats):
    bins = [None] * BLOCK
    for t, value in enumerate(beats):
        bins[bitrev6(t)] = value
    return bins


def xspec_c(x_beats, d_beats):
    x = by_bin(x_beats)
    d = by_bin(d_beats)
    p = [xspec_p(x[k], d[k]) for k in range(BLOCK)]
    cr = 0
    ci = 0
    for k in range(BLOCK):
        if k == 31:
            continue
        ar, ai = p[(k + 1) % BLOCK]
        br, bi = p[k]
        cr += ar * br + ai * bi
        ci += ai * br - ar * bi
    return cr, ci


# Vectoring

def redundant_sign_bits(v, width):
    count = 0
    sign = (v >> (width - 1)) & 1
    for bit in range(width - 2, -1, -1):
        if (v >> bit) & 1 != sign:
            break
        count += 1
    return count


def normalize(cr, ci):
    if not (fits(cr, 27) and fits(ci, 27)):
        raise OverflowError("C (%d, %d) exceeds 27 bits" % (cr, ci))
    z = min(redundant_sign_bits(cr, 27), redundant_sign_bits(ci, 27))
    return (cr << z) >> 11, (ci << z) >> 11, z


def vector_angle(cr, ci):
    if cr == 0 and ci == 0:
        return 0
    x0, y0, _ = normalize(cr, ci)

    # Pre-rotation into the right half-plane
    if x0 < 0:
        x, y, a = -x0, -y0, 32768
    else:
        x, y, a = x0, y0, 0

    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + step
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - step
        if not (fits(x, 20) and fits(y, 20)):
            raise OverflowError("CORDIC iteration %d: (%d, %d) exceeds 20 bits" % (i, x, y))
    return wrap(a, 16)


# Loop filter

def loop_step(state, e, kp, ki, freeze):
    acc, integ = state
    if freeze:
        return acc, integ
    u = sat(-e, 16)
    integ = sat(integ + rnd(u * 256, ki), 24)
    acc = sat(acc + rnd(u * 256, kp) + integ, 24)
    return acc, integ


def slope(state):
    return state[0] >> 8


def integ_register(state):
    return (state[1] >> 8) & 0xFFFF


def slope_write(s):
    return wrap(s, 16) * 256, 0


# Block-level system

def default_slope_index(pairs, windows, stream, delay=LOOP_DELAY):
    """Slope index per block under the four-block loop delay.

    The index of block b of a stream counts the loop updates of that stream
    (used windows, frozen or not) made for pairs whose block of the stream
    is at most b - delay. So block j + 4 is the first block that is rotated
    with the update from the window of the pair that holds block j.
    """
    update_blocks = []
    for window in windows:
        if window["used"][stream]:
            update_blocks.append(pairs[window["pair"]][stream])
    last = max([b for pair in pairs for b in [pair[stream]] if b is not None], default=-1)
    index = []
    for b in range(last + 1):
        index.append(sum(1 for block in update_blocks if block <= b - delay))
    return index


def system(streams, pairs, windows, slope_index=None, initial=((0, 0), (0, 0)),
           first_block_zero=(True, True)):
    """Expected outputs of a run, in transfer order only.

    streams   two lists of (i, q) samples, the samples each stream took
    pairs     one (block0, block1) per pair number from reset, None for a
              lane that carried no block
    windows   one dict per window in arrival order with "pair" (pair
              number), "decisions" (64 tuples (s0_i, s0_q, s1_i, s1_q)),
              "used" (lane 0, lane 1) and optionally "kp", "ki", "freeze"
              (per lane, default 2, 8, False)
    slope_index  per stream, the index into that stream's slope sequence
              for every block number (default_slope_index if None)

    A stream's slope sequence starts with its initial slope and gets one
    entry for every window used by its lane, frozen or not.
    """
    if slope_index is None:
        slope_index = [default_slope_index(pairs, windows, s) for s in range(2)]

    state = [tuple(initial[0]), tuple(initial[1])]
    slopes = [[slope(state[0])], [slope(state[1])]]
    held = {}

    def held_bins(s, b):
        if (s, b) not in held:
            index = slope_index[s][b]
            if index >= len(slopes[s]):
                raise ValueError("stream %d block %d needs slope %d, only %d known"
                                 % (s, b, index, len(slopes[s])))
            held[(s, b)] = spectrum(streams[s], b, slopes[s][index], first_block_zero[s])
        return held[(s, b)]

    window_results = []
    for window in windows:
        pair = pairs[window["pair"]]
        decisions = window["decisions"]
        kp = window.get("kp", (2, 2))
        ki = window.get("ki", (8, 8))
        freeze = window.get("freeze", (False, False))
        result = {"pair": window["pair"], "dec_bins": [], "c": [None, None],
                  "e": [None, None], "slope": [None, None]}
        for s in range(2):
            lane = [(d[2 * s], d[2 * s + 1]) for d in decisions]
            d_beats = dec_fft(lane)
            result["dec_bins"].append(d_beats)
            if not window["used"][s]:
                continue
            if pair[s] is None:
                raise ValueError("window for pair %d used by lane %d without a block"
                                 % (window["pair"], s))
            c = xspec_c(held_bins(s, pair[s]), d_beats)
            e = vector_angle(*c)
            state[s] = loop_step(state[s], e, kp[s], ki[s], freeze[s])
            slopes[s].append(slope(state[s]))
            result["c"][s] = c
            result["e"][s] = e
            result["slope"][s] = slopes[s][-1]
        window_results.append(result)

    spectra = []
    for number, pair in enumerate(pairs):
        lanes = []
        for s in range(2):
            if pair[s] is None:
                lanes.append([(0, 0)] * BLOCK)
            else:
                lanes.append(held_bins(s, pair[s]))
        beats = []
        for t in range(BLOCK):
            beats.append((bitrev6(t), number % 8) + lanes[0][t] + lanes[1][t])
        spectra.append(beats)

    return {"spectra": spectra, "windows": window_results, "slopes": slopes,
            "states": state}
