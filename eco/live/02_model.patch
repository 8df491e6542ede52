Averaged lock detector of release 1.5: the reference model's detector, the rule for its reset values on both traffics, and steps after lock

--- a/model/loop_gains.py
+++ b/model/loop_gains.py
@@ -239,6 +239,16 @@
     return rises, losses
 
 
+def average_magnitudes(errors, thresh):
+    """|A| of every window, the averaged error that the detector judges."""
+    state = m.lock_clear()
+    magnitude = []
+    for e in errors:
+        state, _ = m.lock_step(state, e, thresh, 0)
+        magnitude.append(abs(m.lock_average(state[2])))
+    return magnitude
+
+
 def threshold_runs(magnitude, thresh):
     """Last window above THRESH, and the longest run at or below it before that."""
     outside = [j for j, a in enumerate(magnitude) if a > thresh]
@@ -263,7 +273,7 @@
     for step in LOCK_STEPS:
         for seed in LOCK_SEEDS:
             errors = step_errors(step, kp, ki, seed)
-            magnitude = [abs(e) for e in errors]
+            magnitude = average_magnitudes(errors, thresh)
             last, longest = threshold_runs(magnitude, thresh)
             steady = magnitude[STEADY_FROM:]
             rms = float(np.std(errors[STEADY_FROM:]))
@@ -361,7 +371,7 @@
     for step in LOCK_STEPS:
         for seed in LOCK_SEEDS:
             errors = traffic_errors(step, kp, ki, seed, windows, segment)
-            magnitude = [abs(e) for e in errors]
+            magnitude = average_magnitudes(errors, thresh)
             last, longest = threshold_runs(magnitude, thresh)
             steady = magnitude[STEADY_FROM:]
             rms = float(np.sqrt(np.mean(np.square(errors[STEADY_FROM:]))))
@@ -389,26 +399,32 @@
 
 def seed_runs(arguments):
     """Lock traces of one kind of traffic and one seed, for a pool of workers."""
-    periodic, seed, thresh, count, windows = arguments
+    periodic, seed, thresh, count, windows, steps, kp, ki = arguments
     segment = m.HOP * windows + m.BLOCK if periodic else None
     runs = []
-    for step in LOCK_STEPS:
-        errors = traffic_errors(step, 3, 7, seed, windows, segment)
-        last, longest = threshold_runs([abs(e) for e in errors], thresh)
+    for step in steps:
+        errors = traffic_errors(step, kp, ki, seed, windows, segment)
+        last, longest = threshold_runs(average_magnitudes(errors, thresh), thresh)
         rises, losses = lock_trace(errors, thresh, count)
         runs.append((step, last, rises, losses))
     return runs
 
 
-def lock_seeds(thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, seeds=40, windows=WINDOWS):
-    """False locks and rise times over many symbol sets, on the periodic signal and on live traffic."""
+def lock_seeds(thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, seeds=40, windows=WINDOWS, kp=3, ki=7, first=1):
+    """The plan's rule for THRESH and COUNT over many symbol sets, on the periodic signal and on live traffic.
+
+    Every run must see LOCK rise, and at most one run in a hundred may lock
+    falsely (a loss after LOCK first rose) or see no average above THRESH
+    after a step of 0.3 sample or more. Live traffic without a step must see
+    LOCK rise once and stay.
+    """
     from multiprocessing import Pool
 
-    print("Lock detector over %d symbol sets a step, THRESH %d, COUNT %d, kp=3 ki=7, %d windows"
-          % (seeds, thresh, count, windows))
+    print("Lock detector over %d symbol sets a step from seed %d, THRESH %d, COUNT %d, kp=%d ki=%d, %d windows"
+          % (seeds, first, thresh, count, kp, ki, windows))
     ok = True
     for periodic in (True, False):
-        jobs = [(periodic, seed, thresh, count, windows) for seed in range(1, seeds + 1)]
+        jobs = [(periodic, seed, thresh, count, windows, LOCK_STEPS, kp, ki) for seed in range(first, first + seeds)]
         with Pool(4) as pool:
             results = [run for runs in pool.map(seed_runs, jobs) for run in runs]
         runs = len(results)
@@ -421,20 +437,86 @@
         print("LOCK SEEDS %s thresh=%d count=%d runs=%d with_rise=%d with_loss=%d losses=%d "
               "unseen_large_steps=%d latest_rise=%d"
               % (traffic, thresh, count, runs, with_rise, with_loss, losses, unseen, latest))
-        if periodic:
-            # At most one run in a hundred may lock falsely or miss a large step
-            ok = with_rise == runs and with_loss <= runs // 100 and unseen <= runs // 100
-    print("LOCK SEEDS thresh=%d count=%d %s" % (thresh, count, "ok" if ok else "FAILED"))
+        ok = ok and with_rise == runs and with_loss <= runs // 100 and unseen <= runs // 100
+    jobs = [(False, seed, thresh, count, windows, (0.0,), kp, ki) for seed in range(first, first + seeds)]
+    with Pool(4) as pool:
+        results = [run for runs in pool.map(seed_runs, jobs) for run in runs]
+    steady = sum(1 for run in results if len(run[2]) == 1 and run[3] == 0)
+    latest = max((run[2][-1] for run in results if run[2]), default=-1)
+    print("LOCK SEEDS live without a step thresh=%d count=%d runs=%d rise_once_and_stay=%d latest_rise=%d"
+          % (thresh, count, len(results), steady, latest))
+    ok = ok and steady == len(results)
+    print("LOCK SEEDS thresh=%d count=%d kp=%d ki=%d %s" % (thresh, count, kp, ki, "ok" if ok else "FAILED"))
     return 0 if ok else 1
 
 
+def traffic_step_errors(step, seed, windows, periodic, at_window, kp=3, ki=7):
+    """e and LOCK of every window, with the delay stepping from 0 at a window's first sample."""
+    rng = np.random.default_rng(seed)
+    count = m.HOP * windows + m.BLOCK
+    symbols = traffic_symbols(rng, count, count if periodic else None)
+    first = m.HOP * at_window
+    if periodic:
+        delay = np.where(np.arange(count) < first, 0.0, step)
+        clean = delayed_samples(symbols[:m.BLOCK], delay, count, 0, TRAFFIC_AMPLITUDE)
+    else:
+        before = traffic_samples(symbols, 0.0, np.random.default_rng(0), None, TRAFFIC_AMPLITUDE, 0)
+        after = traffic_samples(symbols, step, np.random.default_rng(0), None, TRAFFIC_AMPLITUDE, 0)
+        clean = before[:first] + after[first:]
+    extra = rng.integers(-TRAFFIC_NOISE, TRAFFIC_NOISE + 1, (count, 2))
+    stream = [(m.sat(i + int(a), 10), m.sat(q + int(b), 10)) for (i, q), (a, b) in zip(clean, extra)]
+    pairs = [(j, None) for j in range(windows)]
+    window_list = []
+    for j in range(windows):
+        decisions = [d + (0, 0) for d in m.block_samples(symbols, j)]
+        window_list.append({"pair": j, "decisions": decisions, "used": (True, False),
+                            "kp": (kp, 2), "ki": (ki, 8)})
+    result = m.system([stream, [(0, 0)] * count], pairs, window_list)
+    return [w["lock"][0] for w in result["windows"]]
+
+
+def after_runs(arguments):
+    periodic, seed, windows, at_window = arguments
+    runs = []
+    for step in LOCK_STEPS:
+        lock = traffic_step_errors(step, seed, windows, periodic, at_window)
+        falls = [j for j in range(at_window, windows) if lock[j - 1] and not lock[j]]
+        runs.append((step, lock[at_window - 1], falls[0] - at_window if falls else -1))
+    return runs
+
+
+def lock_after(seeds=40, windows=300, at_window=100):
+    """Whether a delay step after LOCK has risen makes it fall, at the reset values.
+
+    Information for the plan, with no pass or fail: the rule for the reset
+    values steps from reset.
+    """
+    from multiprocessing import Pool
+
+    print("Delay steps at window %d after lock, THRESH %d, COUNT %d, %d symbol sets a step, %d windows"
+          % (at_window, m.LOCK_THRESH, m.LOCK_COUNT, seeds, windows))
+    for periodic in (True, False):
+        jobs = [(periodic, seed, windows, at_window) for seed in range(1, seeds + 1)]
+        with Pool(4) as pool:
+            results = [run for runs in pool.map(after_runs, jobs) for run in runs]
+        for step in LOCK_STEPS:
+            runs = [run for run in results if run[0] == step]
+            locked = sum(1 for run in runs if run[1])
+            fell = [run[2] for run in runs if run[1] and run[2] >= 0]
+            print("LOCK AFTER %s step=%.1f locked_before=%d fell=%d windows_to_fall=%s"
+                  % ("periodic" if periodic else "live", step, locked, len(fell),
+                     "%d-%d" % (min(fell), max(fell)) if fell else "-"))
+    return 0
+
+
 def command(arguments):
     """lock [THRESH [COUNT]], lock-traffic [THRESH [COUNT]] [--segment BLOCKS | --periodic] [--windows N],
-    lock-seeds [THRESH [COUNT]] [--seeds N], or none."""
+    lock-seeds [THRESH [COUNT]] [--seeds N] [--first SEED] [--kp KP --ki KI], lock-after [--seeds N],
+    or none."""
     if not arguments:
         return main()
     name = arguments.pop(0)
-    options = {"--segment": None, "--windows": WINDOWS, "--seeds": 40}
+    options = {"--segment": None, "--windows": WINDOWS, "--seeds": 40, "--first": 1, "--kp": 3, "--ki": 7}
     values = []
     while arguments:
         word = arguments.pop(0)
@@ -448,7 +530,10 @@
     if name == "lock":
         return lock_choice(**lockcfg)
     if name == "lock-seeds":
-        return lock_seeds(seeds=options["--seeds"], windows=options["--windows"], **lockcfg)
+        return lock_seeds(seeds=options["--seeds"], windows=options["--windows"], kp=options["--kp"],
+                          ki=options["--ki"], first=options["--first"], **lockcfg)
+    if name == "lock-after":
+        return lock_after(seeds=options["--seeds"])
     if name == "lock-traffic":
         segment = options["--segment"]
         return lock_traffic(windows=options["--windows"], segment=None if segment is None else segment * m.HOP,
--- a/model/tru_model.py
+++ b/model/tru_model.py
@@ -349,30 +349,50 @@
 
 # Lock detector
 
-# Release 1.4's reset values, for a periodic signal at the testbench's
-# level and noise (release 1.2 had 64 and 8)
-LOCK_THRESH = 272
-LOCK_COUNT = 15
+# Release 1.5's reset values, for the averaged error on live traffic and
+# the periodic signal alike (release 1.4 had 272 and 15 on one window's
+# error, release 1.2 64 and 8)
+LOCK_THRESH = 32
+LOCK_COUNT = 14
 LOCK_RUN_MAX = 15
+LOCK_AVERAGE_SHIFT = 4
+LOCK_SUM_BITS = 19
 
 
 def lock_clear():
-    """Detector state (run count, lock flag) after rst, a clear or a disable."""
-    return 0, False
+    """Detector state (run count, lock flag, sum) after rst, a clear or a disable."""
+    return 0, False, 0
+
+
+def lock_limit(e, thresh):
+    """The window error limited to 3 THRESH."""
+    limit = 3 * thresh
+    return max(-limit, min(limit, e))
+
+
+def lock_average(total):
+    """The average that the sum holds, floor(S / 16)."""
+    return total >> LOCK_AVERAGE_SHIFT
 
 
 def lock_step(state, e, thresh, count):
-    """One evaluated window: the new state, and whether LOCK fell (a loss).
+    """One averaged and judged window: the new state, and whether LOCK fell (a loss).
 
-    The flag is LOCK as read, so COUNT 0 keeps it low and a fall with COUNT 0
-    is no loss.
+    The sum takes the limited error, and the average is judged against
+    THRESH for the run count and against 2 THRESH for the lock. The flag is
+    LOCK as read, so COUNT 0 keeps it low and a fall with COUNT 0 is no loss.
     """
-    run, locked = state
-    if abs(e) <= thresh:
+    run, locked, total = state
+    total = total - (total >> LOCK_AVERAGE_SHIFT) + lock_limit(e, thresh)
+    assert -(1 << (LOCK_SUM_BITS - 1)) <= total < (1 << (LOCK_SUM_BITS - 1))
+    average = abs(lock_average(total))
+    if average <= thresh:
         run = min(run + 1, LOCK_RUN_MAX)
         locked = count != 0 and (locked or run >= count)
-        return (run, locked), False
-    return (0, False), locked and count != 0
+        return (run, locked, total), False
+    if average <= 2 * thresh:
+        return (0, locked and count != 0, total), False
+    return (0, False, total), locked and count != 0
 
 
 def lock_config(thresh, count):
@@ -411,7 +431,7 @@
               number), "decisions" (64 tuples (s0_i, s0_q, s1_i, s1_q)),
               "used" (lane 0, lane 1) and optionally "kp", "ki", "freeze"
               (per lane, default 2, 8, False), "lockcfg" (THRESH, COUNT,
-              default 64, 8) and "lock_clear" (per lane, the detector cleared
+              default the reset values) and "lock_clear" (per lane, the detector cleared
               ahead of the window, as by a slope write or a disable)
     slope_index  per stream, the index into that stream's slope sequence
               for every block number (default_slope_index if None)
