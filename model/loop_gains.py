"""Closed-loop behaviour of one stream's timing loop for a choice of gain shifts."""

import numpy as np

import tru_model as m

STEP = 0.3
DRIFT = 50e-6
COARSE = 0.03
FINE = 0.01
DRIFT_TOLERANCE = 0.003
WINDOWS = 200
LONG = 1500
LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
AMPLITUDE = 32


# Test signal

def random_symbols(rng, count=m.BLOCK):
    values = rng.choice(LEVELS, (count, 2))
    return [(int(i), int(q)) for i, q in values]


def delayed_samples(symbols, delay, count, first=0, amplitude=AMPLITUDE):
    """The 64 symbols repeated, delayed by a constant or per-sample delay.

    The signal is the trigonometric interpolation of one period, so every
    block is an exact circular shift of it and the error sees no leakage
    from the block edges. Bins use the ramp's signed index, so bin 32
    turns like bin -32.
    """
    spectrum = np.fft.fft([complex(i, q) for i, q in symbols])
    signed = np.array([m.signed_bin(k) for k in range(m.BLOCK)])
    n = np.arange(first, first + count)
    delay = np.broadcast_to(np.asarray(delay, dtype=float), (count,))
    time = (n - delay)[:, None]
    values = (np.exp(2j * np.pi * signed[None, :] * time / m.BLOCK) * spectrum).sum(axis=1)
    values /= m.BLOCK
    values *= amplitude
    samples = []
    for v in values:
        samples.append((m.sat(int(round(v.real)), 10), m.sat(int(round(v.imag)), 10)))
    return samples


def repeated(symbols, count, first=0):
    return [symbols[n % m.BLOCK] for n in range(first, first + count)]


def block_delay(delay_of_sample, j):
    return delay_of_sample(m.HOP * j + m.OVERLAP)


# Model run

def run_model(delay_of_sample, kp, ki, windows=WINDOWS, seed=1):
    """One stream through the bit-exact model, one used window per pair."""
    rng = np.random.default_rng(seed)
    count = m.HOP * windows + m.OVERLAP + m.BLOCK
    symbols = random_symbols(rng)
    # Both lists start at sample -16, so block 0 is a whole period too.
    first = -m.OVERLAP
    delays = np.array([delay_of_sample(n) for n in range(first, first + count)])
    stream = delayed_samples(symbols, delays, count, first)
    decided = repeated(symbols, count, first)

    pairs = [(j, None) for j in range(windows)]
    window_list = []
    for j in range(windows):
        decisions = [d + (0, 0) for d in m.block_samples(decided, j, False)]
        window_list.append({"pair": j, "decisions": decisions, "used": (True, False),
                            "kp": (kp, 2), "ki": (ki, 8)})
    result = m.system([stream, [(0, 0)] * count], pairs, window_list,
                      first_block_zero=(False, False))

    index = m.default_slope_index(pairs, window_list, 0)
    slopes = result["slopes"][0]
    residual = []
    for j in range(windows):
        used = slopes[index[j]]
        residual.append(block_delay(delay_of_sample, j) - used / 1024)
    return residual


# Small-signal model

def run_linear(delay_of_sample, kp, ki, windows=WINDOWS, delay=m.LOOP_DELAY):
    """The same loop with e = -1024 * residual delay and no quantization."""
    acc = 0.0
    integ = 0.0
    slopes = [0.0]
    residual = []
    for j in range(windows):
        used = slopes[max(0, j - delay + 1)]
        r = block_delay(delay_of_sample, j) - used / 1024
        residual.append(r)
        u = 1024 * r
        integ += u / 2 ** ki
        acc += u / 2 ** kp + integ
        slopes.append(acc)
    return residual


def poles(kp, ki, delay=m.LOOP_DELAY):
    """Closed-loop poles: z^(d-1) (z - 1)^2 + (Kp + Ki) z - Kp = 0."""
    gain_p = 2.0 ** -kp
    gain_i = 2.0 ** -ki
    polynomial = np.polymul(np.r_[1.0, np.zeros(delay - 1)], [1.0, -2.0, 1.0])
    polynomial[-2] += gain_p + gain_i
    polynomial[-1] -= gain_p
    return np.roots(polynomial)


def settling(residual, tolerance, final=0.0):
    """Windows until the residual stays within the tolerance of its final value."""
    last_out = -1
    for j, r in enumerate(residual):
        if abs(r - final) > tolerance:
            last_out = j
    if last_out >= len(residual) - 20:
        return None
    return last_out + 1


def overshoot(residual, step):
    return max(0.0, -min(r / step for r in residual))


def step_delay(n):
    return STEP


def drift_delay(n):
    return DRIFT * n


def shown(windows):
    return "never" if windows is None else "%d windows" % windows


def report(kp, ki):
    radius = max(abs(poles(kp, ki)))
    stable = radius < 1
    print("kp=%d ki=%d: largest pole radius %.4f, %s"
          % (kp, ki, radius, "stable" if stable else "UNSTABLE"))

    # The repeated test signal leaves e with a fixed offset that depends on
    # the data, so the model runs settle to their own final value.
    residual = run_model(step_delay, kp, ki)
    tail = np.array(residual[WINDOWS // 2:])
    model_settle = settling(residual, COARSE, tail.mean())
    print("  step, model:        settling to %.2f: %s, overshoot %.0f%%, "
          "offset %+.4f, jitter %.4f rms"
          % (COARSE, shown(model_settle), 100 * overshoot(residual - tail.mean(), STEP),
             tail.mean(), tail.std()))

    linear = run_linear(step_delay, kp, ki, windows=LONG)
    linear_settle = settling(linear, FINE)
    print("  step, small-signal: settling to %.2f: %s, to %.3f: %s, overshoot %.0f%%"
          % (COARSE, shown(settling(linear, COARSE)), FINE, shown(linear_settle),
             100 * overshoot(linear, STEP)))

    # A fixed offset cancels in the slope's rate, which must follow the drift.
    residual = run_model(drift_delay, kp, ki)
    windows = np.arange(WINDOWS // 2, WINDOWS)
    applied = np.array([block_delay(drift_delay, j) - residual[j] for j in windows])
    rate, start = np.polyfit(windows, applied, 1)
    jitter = np.std(applied - (rate * windows + start))
    print("  drift, model:       slope follows at %.5f samples a block, jitter %.4f rms"
          % (rate, jitter))
    linear = run_linear(drift_delay, kp, ki, windows=LONG)
    drift_settle = settling(linear, DRIFT_TOLERANCE)
    print("  drift, small-signal: peak lag %.4f, settling to %.3f: %s"
          % (max(abs(r) for r in linear), DRIFT_TOLERANCE, shown(drift_settle)))
    follows = abs(rate - DRIFT * m.HOP) < 0.1 * DRIFT * m.HOP
    ok = stable and follows and model_settle is not None and linear_settle is not None
    return ok, linear_settle, drift_settle


def scan():
    """Stable gain pairs, fastest slowest mode first."""
    rows = []
    for kp in range(0, 9):
        for ki in range(0, 17):
            radius = max(abs(poles(kp, ki)))
            if radius < 1:
                rows.append((radius, kp, ki))
    rows.sort()
    print("Gain scan on the small-signal loop, %d stable pairs of %d, the best eight:"
          % (len(rows), 9 * 17))
    print("   kp  ki  radius  overshoot  step to %.3f   drift to %.3f" % (FINE, DRIFT_TOLERANCE))
    for radius, kp, ki in rows[:8]:
        step = run_linear(step_delay, kp, ki, windows=LONG)
        drift = run_linear(drift_delay, kp, ki, windows=LONG)
        print("   %2d  %2d  %.4f  %8.0f%%  %13s  %14s"
              % (kp, ki, radius, 100 * overshoot(step, STEP), shown(settling(step, FINE)),
                 shown(settling(drift, DRIFT_TOLERANCE))))
    return rows[0][1], rows[0][2]


def main():
    print("Step %.2f samples, drift %.0f ppm (%.4f samples a block), loop delay %d blocks"
          % (STEP, DRIFT * 1e6, DRIFT * m.HOP, m.LOOP_DELAY))

    # The defaults of the interface's GAIN registers
    ok, step_settle, drift_settle = report(3, 7)
    best_kp, best_ki = scan()
    if (best_kp, best_ki) != (3, 7):
        report(best_kp, best_ki)
    print("LOOP kp=3 ki=7 %s step=%s drift=%s fastest kp=%d ki=%d"
          % ("stable" if ok else "UNSTABLE", step_settle, drift_settle,
             best_kp, best_ki))
    return 0 if ok else 1


if __name__ == "__main__":
    raise SystemExit(main())
