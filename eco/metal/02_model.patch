--- a/model/README.rst
+++ b/model/README.rst
@@ -23,3 +23,19 @@
 seconds, ending with ``QUEUE worst=N depth=M``) and ``python3 loop_gains.py``
 (a few seconds, ending with a ``LOOP`` line for the default gains kp = 3 and ki = 7). Both scripts exit non-zero when
 their check fails.
+
+``python3 loop_gains.py lock`` gives the figures behind the lock detector's
+THRESH and COUNT on the periodic test signal. ``python3 loop_gains.py
+lock-traffic`` (about 15 seconds) applies the same rule at the testbench's
+amplitude and noise: with ``--periodic`` on one period of 64 symbols
+throughout, with ``--segment
+48`` on a new period every 48 blocks, as in the testbench's case files, and
+without either on live traffic, with new symbols in every block. Both
+commands take THRESH and COUNT as optional arguments (the reset values
+otherwise), end with a ``LOCK`` or ``LOCK TRAFFIC`` line and exit non-zero
+when the rule is broken. On live traffic no THRESH and COUNT meet the rule,
+so ``lock-traffic`` without options fails at every value.
+``python3 loop_gains.py lock-seeds`` (about a minute on four cores) runs 40
+symbol sets a step on the periodic signal and on live traffic, and passes
+when LOCK rises in every periodic run and at most one run in a hundred locks
+falsely or misses a step of 0.3 sample or more.
--- a/model/loop_gains.py
+++ b/model/loop_gains.py
@@ -239,6 +239,18 @@
     return rises, losses
 
 
+def threshold_runs(magnitude, thresh):
+    """Last window above THRESH, and the longest run at or below it before that."""
+    outside = [j for j, a in enumerate(magnitude) if a > thresh]
+    last = outside[-1] if outside else -1
+    run = 0
+    longest = 0
+    for a in magnitude[:last + 1]:
+        run = run + 1 if a <= thresh else 0
+        longest = max(longest, run)
+    return last, longest
+
+
 def lock_choice(kp=3, ki=7, thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, short_count=4):
     """The figures behind THRESH and COUNT, one line a run."""
     print("Lock detector, THRESH %d, COUNT %d against %d, kp=%d ki=%d" % (thresh, count, short_count, kp, ki))
@@ -252,13 +264,7 @@
         for seed in LOCK_SEEDS:
             errors = step_errors(step, kp, ki, seed)
             magnitude = [abs(e) for e in errors]
-            outside = [j for j, a in enumerate(magnitude) if a > thresh]
-            last = outside[-1] if outside else -1
-            run = 0
-            longest = 0
-            for a in magnitude[:last + 1]:
-                run = run + 1 if a <= thresh else 0
-                longest = max(longest, run)
+            last, longest = threshold_runs(magnitude, thresh)
             steady = magnitude[STEADY_FROM:]
             rms = float(np.std(errors[STEADY_FROM:]))
             rises, losses = lock_trace(errors, thresh, count)
@@ -279,6 +285,177 @@
     return 0 if ok else 1
 
 
+# Lock detector on traffic
+
+TRAFFIC_AMPLITUDE = 24
+TRAFFIC_NOISE = 4
+THRESH_MAX = (1 << 12) - 1
+COUNT_MAX = 15
+
+
+def traffic_symbols(rng, count, segment=None):
+    """New symbols for every sample, or a new period of 64 for every segment."""
+    if segment is None:
+        return random_symbols(rng, count)
+    periods = [random_symbols(rng) for _ in range(count // segment + 1)]
+    return [periods[n // segment][n % m.BLOCK] for n in range(count)]
+
+
+def traffic_samples(symbols, delay, rng, segment=None, amplitude=TRAFFIC_AMPLITUDE, noise=TRAFFIC_NOISE):
+    """The symbols from sample 0 on, band-limited, delayed and with noise.
+
+    Without a segment the interpolation spans the whole list, so no block
+    sees a repeat. With one, each segment is the periodic signal of its own
+    64 symbols, as in the testbench's case files. The decisions never carry
+    the noise.
+    """
+    count = len(symbols)
+    if segment is None:
+        values = np.array([complex(i, q) for i, q in symbols])
+        frequency = np.fft.fftfreq(count)
+        values = np.fft.ifft(np.fft.fft(values) * np.exp(-2j * np.pi * frequency * delay))
+        clean = [(int(round(v.real * amplitude)), int(round(v.imag * amplitude))) for v in values]
+    else:
+        clean = []
+        for first in range(0, count, segment):
+            period = [symbols[first + (t - first) % m.BLOCK] for t in range(m.BLOCK)]
+            clean += delayed_samples(period, delay, min(segment, count - first), first, amplitude)
+    extra = rng.integers(-noise, noise + 1, (count, 2))
+    return [(m.sat(i + int(a), 10), m.sat(q + int(b), 10)) for (i, q), (a, b) in zip(clean, extra)]
+
+
+def traffic_errors(step, kp, ki, seed, windows=WINDOWS, segment=None):
+    """e of every window after a delay step at window 0, on traffic."""
+    rng = np.random.default_rng(seed)
+    count = m.HOP * windows + m.BLOCK
+    symbols = traffic_symbols(rng, count, segment)
+    stream = traffic_samples(symbols, step, rng, segment)
+    pairs = [(j, None) for j in range(windows)]
+    window_list = []
+    for j in range(windows):
+        decisions = [d + (0, 0) for d in m.block_samples(symbols, j)]
+        window_list.append({"pair": j, "decisions": decisions, "used": (True, False),
+                            "kp": (kp, 2), "ki": (ki, 8)})
+    result = m.system([stream, [(0, 0)] * count], pairs, window_list)
+    return [w["e"][0] for w in result["windows"]]
+
+
+def lock_traffic(kp=3, ki=7, thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, windows=WINDOWS, segment=None):
+    """The section's rule for THRESH and COUNT on traffic at the testbench's level, one line a run."""
+    if segment is None:
+        signal = "new symbols in every block"
+    elif segment >= m.HOP * windows:
+        signal = "one period throughout"
+    else:
+        signal = "a new period every %d blocks" % (segment // m.HOP)
+    print("Lock detector on traffic (%s, amplitude %d, noise %d), THRESH %d, COUNT %d, "
+          "kp=%d ki=%d, %d windows" % (signal, TRAFFIC_AMPLITUDE, TRAFFIC_NOISE, thresh, count, kp, ki, windows))
+    print("  step seed  last>T  run  steady max    rms  rises              losses")
+    ok = 0 <= thresh <= THRESH_MAX and 1 <= count <= COUNT_MAX
+    steady_max = 0
+    steady_rms = 0.0
+    longest_large = 0
+    unseen = 0
+    false_locks = 0
+    small_runs = 0
+    for step in LOCK_STEPS:
+        for seed in LOCK_SEEDS:
+            errors = traffic_errors(step, kp, ki, seed, windows, segment)
+            magnitude = [abs(e) for e in errors]
+            last, longest = threshold_runs(magnitude, thresh)
+            steady = magnitude[STEADY_FROM:]
+            rms = float(np.sqrt(np.mean(np.square(errors[STEADY_FROM:]))))
+            rises, losses = lock_trace(errors, thresh, count)
+            print("  %.1f  %4d  %6d  %3d  %10d  %5.1f  %-18s %6d"
+                  % (step, seed, last, longest, max(steady), rms, rises, losses))
+            steady_max = max(steady_max, max(steady))
+            steady_rms = max(steady_rms, rms)
+            ok = ok and max(steady) <= thresh
+            if step >= 0.3:
+                # A step that never takes |e| above THRESH leaves LOCK set, which
+                # says nothing about settling, so it fails the rule too.
+                unseen += last < 0
+                longest_large = max(longest_large, longest)
+                ok = ok and last >= 0 and rises == [last + count] and losses == 0
+            else:
+                small_runs += 1
+                false_locks += losses > 0
+    print("LOCK TRAFFIC thresh=%d count=%d steady_max=%d steady_rms=%.1f rule_thresh=%d "
+          "unseen_large_steps=%d longest_run_large_steps=%d false_locks_small_steps=%d/%d %s"
+          % (thresh, count, steady_max, steady_rms, 2 * steady_max, unseen, longest_large,
+             false_locks, small_runs, "ok" if ok else "FAILED"))
+    return 0 if ok else 1
+
+
+def seed_runs(arguments):
+    """Lock traces of one kind of traffic and one seed, for a pool of workers."""
+    periodic, seed, thresh, count, windows = arguments
+    segment = m.HOP * windows + m.BLOCK if periodic else None
+    runs = []
+    for step in LOCK_STEPS:
+        errors = traffic_errors(step, 3, 7, seed, windows, segment)
+        last, longest = threshold_runs([abs(e) for e in errors], thresh)
+        rises, losses = lock_trace(errors, thresh, count)
+        runs.append((step, last, rises, losses))
+    return runs
+
+
+def lock_seeds(thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, seeds=40, windows=WINDOWS):
+    """False locks and rise times over many symbol sets, on the periodic signal and on live traffic."""
+    from multiprocessing import Pool
+
+    print("Lock detector over %d symbol sets a step, THRESH %d, COUNT %d, kp=3 ki=7, %d windows"
+          % (seeds, thresh, count, windows))
+    ok = True
+    for periodic in (True, False):
+        jobs = [(periodic, seed, thresh, count, windows) for seed in range(1, seeds + 1)]
+        with Pool(4) as pool:
+            results = [run for runs in pool.map(seed_runs, jobs) for run in runs]
+        runs = len(results)
+        with_rise = sum(1 for run in results if run[2])
+        with_loss = sum(1 for run in results if run[3] > 0)
+        losses = sum(run[3] for run in results)
+        unseen = sum(1 for step, last, rises, loss in results if step >= 0.3 and last < 0)
+        latest = max((run[2][-1] for run in results if run[2]), default=-1)
+        traffic = "periodic" if periodic else "live"
+        print("LOCK SEEDS %s thresh=%d count=%d runs=%d with_rise=%d with_loss=%d losses=%d "
+              "unseen_large_steps=%d latest_rise=%d"
+              % (traffic, thresh, count, runs, with_rise, with_loss, losses, unseen, latest))
+        if periodic:
+            # At most one run in a hundred may lock falsely or miss a large step
+            ok = with_rise == runs and with_loss <= runs // 100 and unseen <= runs // 100
+    print("LOCK SEEDS thresh=%d count=%d %s" % (thresh, count, "ok" if ok else "FAILED"))
+    return 0 if ok else 1
+
+
+def command(arguments):
+    """lock [THRESH [COUNT]], lock-traffic [THRESH [COUNT]] [--segment BLOCKS | --periodic] [--windows N],
+    lock-seeds [THRESH [COUNT]] [--seeds N], or none."""
+    if not arguments:
+        return main()
+    name = arguments.pop(0)
+    options = {"--segment": None, "--windows": WINDOWS, "--seeds": 40}
+    values = []
+    while arguments:
+        word = arguments.pop(0)
+        if word == "--periodic":
+            options["--segment"] = options["--windows"] + m.BLOCK
+        elif word in options:
+            options[word] = int(arguments.pop(0))
+        else:
+            values.append(int(word, 0))
+    lockcfg = dict(zip(("thresh", "count"), values))
+    if name == "lock":
+        return lock_choice(**lockcfg)
+    if name == "lock-seeds":
+        return lock_seeds(seeds=options["--seeds"], windows=options["--windows"], **lockcfg)
+    if name == "lock-traffic":
+        segment = options["--segment"]
+        return lock_traffic(windows=options["--windows"], segment=None if segment is None else segment * m.HOP,
+                         **lockcfg)
+    raise SystemExit("unknown command %s" % name)
+
+
 def main():
     print("Step %.2f samples, drift %.0f ppm (%.4f samples a block), loop delay %d blocks"
           % (STEP, DRIFT * 1e6, DRIFT * m.HOP, m.LOOP_DELAY))
@@ -296,4 +473,4 @@
 
 if __name__ == "__main__":
     import sys
-    raise SystemExit(lock_choice() if sys.argv[1:] == ["lock"] else main())
+    raise SystemExit(command(sys.argv[1:]))
--- a/model/tru_model.py
+++ b/model/tru_model.py
@@ -349,8 +349,10 @@
 
 # Lock detector
 
-LOCK_THRESH = 64
-LOCK_COUNT = 8
+# Release 1.4's reset values, for a periodic signal at the testbench's
+# level and noise (release 1.2 had 64 and 8)
+LOCK_THRESH = 272
+LOCK_COUNT = 15
 LOCK_RUN_MAX = 15
 
 
