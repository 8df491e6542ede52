"""Checks of the reference model against floating point and its own bounds."""

import math

import numpy as np
import pytest

import loop_gains
import tru_model as m


def random_block(rng, amplitude):
    values = rng.integers(-amplitude, amplitude, (64, 2))
    return [(int(i), int(q)) for i, q in values]


def by_bin(beats):
    return np.array([complex(*v) for v in m.by_bin(beats)])


def angle_units(z):
    return math.atan2(z.imag, z.real) * 65536 / (2 * math.pi)


def angle_difference(a, b):
    return (a - b + 32768) % 65536 - 32768


# Number formats

def test_rnd_rounds_half_up():
    assert m.rnd(3, 1) == 2
    assert m.rnd(-3, 1) == -1
    assert m.rnd(-5, 2) == -1
    assert m.rnd(6, 2) == 2
    assert m.rnd(-6, 2) == -1
    assert m.rnd(-7, 0) == -7


def test_sat_and_wrap():
    assert m.sat(600, 10) == 511
    assert m.sat(-600, 10) == -512
    assert m.sat(-512, 10) == -512
    assert m.wrap(0x8000, 16) == -32768
    assert m.wrap(-1, 16) == -1
    assert m.wrap(65535, 16) == -1


def test_bitrev6():
    assert [m.bitrev6(t) for t in (0, 1, 2, 3, 32, 63)] == [0, 32, 16, 48, 1, 63]
    assert sorted(m.bitrev6(t) for t in range(64)) == list(range(64))
    for t in range(0, 64, 2):
        assert m.bitrev6(t + 1) == m.bitrev6(t) + 32


# Twiddles and table

def test_twiddle_values():
    assert m.twiddle(0, 64) == (2047, 0)
    assert m.twiddle(8, 64) == (1448, -1448)
    assert m.twiddle(16, 64) == (0, -2048)
    assert m.twiddle(1, 16) == m.twiddle(4, 64)
    for e in range(46):
        wr, wi = m.twiddle(e, 64)
        assert m.fits(wr, 12) and m.fits(wi, 12)
        assert abs(math.hypot(wr, wi) - 2048) < 1.5


def test_tables_have_no_exact_halves():
    # Ties would make the rounding rule matter, and none occur.
    for i in range(257):
        v = 2048 * math.sin(math.pi * i / 512)
        assert abs(v - math.floor(v) - 0.5) > 1e-6
    for e in range(64):
        for v in (2048 * math.cos(2 * math.pi * e / 64), 2048 * math.sin(2 * math.pi * e / 64)):
            assert abs(abs(v - math.floor(v)) - 0.5) > 1e-6


def test_quarter_table():
    table = m.quarter_table()
    assert len(table) == 257
    assert table[0] == 0
    assert table[128] == 1448
    assert table[256] == 2047
    assert all(b >= a for a, b in zip(table, table[1:]))


def test_cordic_angles_follow_formula():
    for i, a in enumerate(m.CORDIC_ANGLES):
        assert a == m.round_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi))


# FFT against numpy

def test_main_fft_matches_numpy():
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(100):
        block = random_block(rng, 512)
        reference = np.fft.fft([complex(i, q) for i, q in block]) / 8
        got = by_bin(m.main_fft(block))
        worst = max(worst, np.max(np.abs(got - reference)))
    assert worst < 6


def test_dec_fft_matches_numpy():
    rng = np.random.default_rng(12)
    worst = 0.0
    for _ in range(100):
        decisions = random_block(rng, 8)
        reference = np.fft.fft([complex(i, q) for i, q in decisions])
        got = by_bin(m.dec_fft(decisions))
        worst = max(worst, np.max(np.abs(got - reference)))
    assert worst < 8


def test_fft_impulse_and_constant():
    impulse = [(0, 0)] * 64
    impulse[0] = (400, -200)
    assert m.main_fft(impulse) == [(50, -25)] * 64
    constant = m.dec_fft([(-8, -8)] * 64)
    assert constant[0] == (-512, -512)
    assert all(v == (0, 0) for v in constant[1:])


# Worst-case bounds

def node_coefficients(shifts):
    """Linear coefficients of every FFT node on the 64 inputs, per stage."""
    a = np.eye(64, dtype=complex)
    nodes = []
    for s in range(1, 7):
        span = 64 >> s
        b = a.copy()
        for base in range(0, 64, 2 * span):
            odd_group = (base // (2 * span)) % 2 == 1
            for i in range(span):
                u = a[base + i]
                v = a[base + i + span]
                if s % 2 == 0 and odd_group:
                    v = -1j * v
                b[base + i] = u + v
                b[base + i + span] = u - v
        a = b
        nodes.append(a.copy())
        if shifts and s % 2 == 0:
            a = a / 2
        if s == 2:
            a = np.array([a[p] * complex(*m.twiddle((p % 16) * m.R2[p >> 4], 64)) / 2048
                          for p in range(64)])
        if s == 4:
            a = np.array([a[p] * complex(*m.twiddle((p % 4) * m.R2[(p >> 2) % 4], 16)) / 2048
                          for p in range(64)])
        nodes.append(a.copy())
    return nodes


def worst_inputs(shifts, high, low):
    """Inputs that drive each node component to its extreme, both signs."""
    seen = set()
    for coefficients in node_coefficients(shifts):
        for row in coefficients:
            # Real part needs xr along cr and xi against ci, imaginary part the reverse.
            for signs_r, signs_i in ((np.sign(row.real), -np.sign(row.imag)),
                                     (np.sign(row.imag), np.sign(row.real))):
                for direction in (1, -1):
                    block = []
                    for sr, si in zip(direction * signs_r, direction * signs_i):
                        block.append((high if sr >= 0 else low, high if si >= 0 else low))
                    key = tuple(block)
                    if key not in seen:
                        seen.add(key)
                        yield block


def test_main_fft_worst_case_fits_14_bits():
    largest = 0
    count = 0
    for block in worst_inputs(True, 511, -512):
        out = m.main_fft(block)
        largest = max(largest, max(max(abs(vr), abs(vi)) for vr, vi in out))
        count += 1
    assert count > 100
    # An output above 4095 means its stage 6 butterfly needed the 15th bit.
    assert 4095 < largest <= 8191


def test_dec_fft_worst_case_fits_11_bits():
    largest = 0
    for block in worst_inputs(False, 7, -8):
        out = m.dec_fft(block)
        largest = max(largest, max(max(abs(vr), abs(vi)) for vr, vi in out))
    assert 600 < largest <= 1023


def test_dec_fft_r9_pattern():
    k = 5
    decisions = []
    for n in range(64):
        phase = 2 * math.pi * k * n / 64
        decisions.append((7 if math.cos(phase) > -1e-9 else -7,
                          7 if math.sin(phase) > -1e-9 else -7))
    bins = m.by_bin(m.dec_fft(decisions))
    value = bins[k]
    assert 560 <= abs(value[0]) <= 580
    assert abs(value[1]) < 40
    assert all(m.fits(vr, 11) and m.fits(vi, 11) for vr, vi in bins)


def test_fft_raises_when_a_value_leaves_its_width():
    with pytest.raises(OverflowError):
        m.fft64([(511, 511)] * 64, 11, False)
    with pytest.raises(OverflowError):
        m.fft64([(600, 0)] + [(0, 0)] * 63, 10, True)


# Ramp and rotation

def test_ramp_matches_complex_exponential():
    # Phase rounding to 10 bits is 32 units of 2^-16 turn at most.
    bound = 2048 * 2 * math.pi * 32 / 65536 + 1
    for slope in (0, 1, 37, 1024, -1024, 5000, -32768, 32767):
        for k in range(64):
            cos, sin = m.ramp_cos_sin(k, slope)
            ph = m.ramp_phase(k, slope)
            exact = 2048 * np.exp(2j * math.pi * ph / 65536)
            assert abs(complex(cos, sin) - exact) < bound
            assert m.fits(cos, 12) and m.fits(sin, 12)


def test_ramp_quadrants():
    assert m.ramp_cos_sin(1, 0) == (2047, 0)
    assert m.ramp_cos_sin(1, 16384) == (0, 2047)
    assert m.ramp_cos_sin(1, -16384) == (0, -2047)
    assert m.ramp_cos_sin(63, 16384) == (0, -2047)
    assert m.ramp_cos_sin(2, 16384) == (-2047, 0)


def test_rotate_matches_complex_exponential():
    rng = np.random.default_rng(13)
    for slope in (0, 300, -1024, 20000):
        x = m.main_fft(random_block(rng, 512))
        y = m.rotate(x, slope)
        for t in range(64):
            k = m.bitrev6(t)
            ph = m.ramp_phase(k, slope)
            exact = 2 * complex(*x[t]) * np.exp(2j * math.pi * ph / 65536)
            error = abs(complex(*y[t]) - exact)
            assert error < 2 * abs(complex(*x[t])) * 0.0035 + 2


def test_slope_cancels_delay():
    # Quantization leaves about 35 units of noise in e, mostly from the
    # decision FFT, so single windows are checked loosely and the mean tightly.
    delay = 0.6
    fixed_errors = []
    for seed in range(8):
        rng = np.random.default_rng(seed)
        symbols = loop_gains.random_symbols(rng)
        stream = loop_gains.delayed_samples(symbols, delay, 300)
        d_beats = m.dec_fft(m.block_samples(loop_gains.repeated(symbols, 300), 3))
        raw = m.spectrum(stream, 3, 0)
        fixed = m.spectrum(stream, 3, round(1024 * delay))
        e_raw = m.vector_angle(*m.xspec_c(raw, d_beats))
        e_fixed = m.vector_angle(*m.xspec_c(fixed, d_beats))
        assert abs(e_raw + 1024 * delay) < 150
        assert abs(e_fixed) < 150
        fixed_errors.append(e_fixed)
    assert abs(np.mean(fixed_errors)) < 40


# Cross-spectrum

def test_xspec_p():
    assert m.xspec_p((256, 0), (1, 0)) == (1, 0)
    assert m.xspec_p((0, 256), (0, 1)) == (1, 0)
    assert m.xspec_p((1000, 1000), (700, -700)) == (0, 511)
    assert m.xspec_p((-32768, -32768), (-1024, -1024)) == (511, 0)


def test_xspec_c_matches_float():
    rng = np.random.default_rng(15)
    x = m.rotate(m.main_fft(random_block(rng, 512)), 123)
    d = m.dec_fft(random_block(rng, 8))
    cr, ci = m.xspec_c(x, d)
    p = np.array([complex(*m.xspec_p(xb, db)) for xb, db in zip(m.by_bin(x), m.by_bin(d))])
    exact = sum(p[(k + 1) % 64] * np.conj(p[k]) for k in range(64) if k != 31)
    assert (cr, ci) == (round(exact.real), round(exact.imag))


def test_xspec_c_worst_case_fits_27_bits():
    x = [(-32768, 0)] * 64
    d = [(1023, -1023)] * 64
    assert m.xspec_p(x[0], d[0]) == (-512, -512)
    cr, ci = m.xspec_c(x, d)
    assert (cr, ci) == (63 * 2 * 512 * 512, 0)
    assert m.fits(cr, 27)


# Vectoring

def test_vector_angle_matches_atan2():
    rng = np.random.default_rng(16)
    worst = 0.0
    cases = [(int(a), int(b)) for a, b in rng.integers(-2 ** 26, 2 ** 26, (400, 2))]
    cases += [(int(a), int(b)) for a, b in rng.integers(-300, 300, (400, 2))]
    cases += [(1, 0), (0, 1), (-1, 0), (0, -1), (-5, 1), (-5, -1), (2 ** 26 - 1, -2 ** 26)]
    for cr, ci in cases:
        if cr == 0 and ci == 0:
            continue
        e = m.vector_angle(cr, ci)
        assert m.fits(e, 16)
        worst = max(worst, abs(angle_difference(e, angle_units(complex(cr, ci)))))
    assert worst < 6


def test_vector_angle_special_values():
    assert m.vector_angle(0, 0) == 0
    assert m.vector_angle(5, 0) == 0
    assert m.vector_angle(-1, 0) == -32768
    assert abs(m.vector_angle(0, 7) - 16384) <= 2
    assert abs(m.vector_angle(0, -7) + 16384) <= 2


def test_normalize():
    assert m.normalize(1, 0) == (16384, 0, 25)
    assert m.normalize(-1, 0) == (-32768, 0, 26)
    assert m.normalize(2 ** 26 - 1, 0) == (32767, 0, 0)
    assert m.normalize(-2 ** 26, 3) == (-32768, 0, 0)


# Loop filter

def test_loop_step_defaults():
    state = m.loop_step((0, 0), -1024, 2, 8, False)
    assert state == (65536 + 1024, 1024)
    assert m.slope(state) == 260
    assert m.loop_step(state, 500, 2, 8, True) == state
    assert m.loop_step((0, 0), -32768, 0, 0, False) == (2 ** 23 - 1, 32767 * 256)


def test_loop_saturates():
    state = (2 ** 23 - 1, 2 ** 23 - 1)
    assert m.loop_step(state, -32768, 0, 0, False) == (2 ** 23 - 1, 2 ** 23 - 1)
    assert m.slope(state) == 32767


# Blocks and the system

def test_block_samples():
    stream = [(n % 500, -(n % 300)) for n in range(300)]
    block0 = m.block_samples(stream, 0)
    assert block0[:16] == [(0, 0)] * 16
    assert block0[16] == stream[0]
    assert m.block_samples(stream, 2) == stream[80:144]
    assert m.block_samples(stream, 0, first_block_zero=False) == stream[0:64]
    assert m.complete_blocks(stream) == 6
    with pytest.raises(IndexError):
        m.block_samples(stream, 6)


def test_spec_words():
    beats = [(t, -t) for t in range(64)]
    words = m.spec_words(beats)
    assert words[0] == (1 << 48) | ((-1 & 0xFFFF) << 32)
    assert words[1] == (((3 << 16) | (-3 & 0xFFFF)) << 32) | (2 << 16) | (-2 & 0xFFFF)
    assert m.spec_address(5, 3) == 35


def test_default_slope_index():
    pairs = [(b, b) for b in range(10)]
    windows = [{"pair": p, "used": (True, p != 2)} for p in range(6)]
    assert m.default_slope_index(pairs, windows, 0) == [0, 0, 0, 0, 1, 2, 3, 4, 5, 6]
    assert m.default_slope_index(pairs, windows, 1) == [0, 0, 0, 0, 1, 2, 2, 3, 4, 5]


def test_system_pairs_and_loop():
    rng = np.random.default_rng(17)
    symbols = loop_gains.random_symbols(rng)
    count = 48 * 40 + 16
    streams = [loop_gains.delayed_samples(symbols, 0.3, count),
               loop_gains.delayed_samples(symbols, -0.2, count)]
    decided = loop_gains.repeated(symbols, count)
    pairs = [(b, b) for b in range(40)]
    pairs[3] = (3, None)
    windows = []
    for p in range(40):
        decisions = [d + d for d in m.block_samples(decided, p)]
        windows.append({"pair": p, "decisions": decisions, "used": (True, p != 3)})
    result = m.system(streams, pairs, windows)

    spectra = result["spectra"]
    assert len(spectra) == 40
    assert [beat[0] for beat in spectra[0]] == [m.bitrev6(t) for t in range(64)]
    assert all(beat[1] == 3 for beat in spectra[11])
    assert all(beat[4:] == (0, 0) for beat in spectra[3])
    assert spectra[0][5][2:4] == m.spectrum(streams[0], 0, 0)[5]
    assert result["windows"][3]["e"][1] is None
    assert len(result["slopes"][0]) == 41
    assert len(result["slopes"][1]) == 40

    # Block 10 was rotated with the slope after the window of block 6.
    slope_10 = result["windows"][6]["slope"][0]
    assert spectra[10][7][2:4] == m.spectrum(streams[0], 10, slope_10)[7]

    final = [result["slopes"][0][-1], result["slopes"][1][-1]]
    assert abs(final[0] - 307) < 40
    assert abs(final[1] + 205) < 40


def test_system_refuses_a_future_slope():
    symbols = [(1, 1)] * 64
    stream = loop_gains.delayed_samples(symbols, 0.0, 500)
    pairs = [(b, None) for b in range(8)]
    windows = [{"pair": 0, "decisions": [(1, 1, 0, 0)] * 64, "used": (True, False)}]
    with pytest.raises(ValueError):
        m.system([stream, stream], pairs, windows, slope_index=[[0, 0, 2] + [0] * 5, [0] * 8])
