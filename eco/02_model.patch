Lock-detect change of release 1.2: the reference model and the choice of THRESH and COUNT

--- a/model/tru_model.py
+++ b/model/tru_model.py
@@ -347,6 +347,36 @@
     return wrap(s, 16) * 256, 0
 
 
+# Lock detector
+
+LOCK_THRESH = 64
+LOCK_COUNT = 8
+LOCK_RUN_MAX = 15
+
+
+def lock_clear():
+    """Detector state (run count, lock flag) after rst, a clear or a disable."""
+    return 0, False
+
+
+def lock_step(state, e, thresh, count):
+    """One evaluated window: the new state, and whether LOCK fell (a loss).
+
+    The flag is LOCK as read, so COUNT 0 keeps it low and a fall with COUNT 0
+    is no loss.
+    """
+    run, locked = state
+    if abs(e) <= thresh:
+        run = min(run + 1, LOCK_RUN_MAX)
+        locked = count != 0 and (locked or run >= count)
+        return (run, locked), False
+    return (0, False), locked and count != 0
+
+
+def lock_config(thresh, count):
+    return (count << 12) | thresh
+
+
 # Block-level system
 
 def default_slope_index(pairs, windows, stream, delay=LOOP_DELAY):
@@ -378,18 +408,23 @@
     windows   one dict per window in arrival order with "pair" (pair
               number), "decisions" (64 tuples (s0_i, s0_q, s1_i, s1_q)),
               "used" (lane 0, lane 1) and optionally "kp", "ki", "freeze"
-              (per lane, default 2, 8, False)
+              (per lane, default 2, 8, False), "lockcfg" (THRESH, COUNT,
+              default 64, 8) and "lock_clear" (per lane, the detector cleared
+              ahead of the window, as by a slope write or a disable)
     slope_index  per stream, the index into that stream's slope sequence
               for every block number (default_slope_index if None)
 
     A stream's slope sequence starts with its initial slope and gets one
-    entry for every window used by its lane, frozen or not.
+    entry for every window used by its lane, frozen or not. Each used
+    window also steps the stream's lock detector, and its result carries
+    LOCK after it and whether it counted a loss.
     """
     if slope_index is None:
         slope_index = [default_slope_index(pairs, windows, s) for s in range(2)]
 
     state = [tuple(initial[0]), tuple(initial[1])]
     slopes = [[slope(state[0])], [slope(state[1])]]
+    lock_state = [lock_clear(), lock_clear()]
     held = {}
 
     def held_bins(s, b):
@@ -408,8 +443,11 @@
         kp = window.get("kp", (2, 2))
         ki = window.get("ki", (8, 8))
         freeze = window.get("freeze", (False, False))
+        thresh, count = window.get("lockcfg", (LOCK_THRESH, LOCK_COUNT))
+        cleared = window.get("lock_clear", (False, False))
         result = {"pair": window["pair"], "dec_bins": [], "c": [None, None],
-                  "e": [None, None], "slope": [None, None]}
+                  "e": [None, None], "slope": [None, None], "lock": [None, None],
+                  "loss": [False, False]}
         for s in range(2):
             lane = [(d[2 * s], d[2 * s + 1]) for d in decisions]
             d_beats = dec_fft(lane)
@@ -423,6 +461,10 @@
             e = vector_angle(*c)
             state[s] = loop_step(state[s], e, kp[s], ki[s], freeze[s])
             slopes[s].append(slope(state[s]))
+            if cleared[s]:
+                lock_state[s] = lock_clear()
+            lock_state[s], result["loss"][s] = lock_step(lock_state[s], e, thresh, count)
+            result["lock"][s] = lock_state[s][1]
             result["c"][s] = c
             result["e"][s] = e
             result["slope"][s] = slopes[s][-1]
--- a/model/loop_gains.py
+++ b/model/loop_gains.py
@@ -199,6 +199,86 @@
     return rows[0][1], rows[0][2]
 
 
+# Lock detector against the step response
+
+LOCK_STEPS = (0.1, 0.2, 0.3, 0.4, 0.5, 0.8)
+LOCK_SEEDS = (1, 2, 3, 4)
+STEADY_FROM = 100
+
+
+def step_errors(step, kp, ki, seed, windows=WINDOWS):
+    """e of every window after a delay step at window 0, from the bit-exact model."""
+    rng = np.random.default_rng(seed)
+    count = m.HOP * windows + m.OVERLAP + m.BLOCK
+    symbols = random_symbols(rng)
+    first = -m.OVERLAP
+    stream = delayed_samples(symbols, np.full(count, step), count, first)
+    decided = repeated(symbols, count, first)
+    pairs = [(j, None) for j in range(windows)]
+    window_list = []
+    for j in range(windows):
+        decisions = [d + (0, 0) for d in m.block_samples(decided, j, False)]
+        window_list.append({"pair": j, "decisions": decisions, "used": (True, False),
+                            "kp": (kp, 2), "ki": (ki, 8)})
+    result = m.system([stream, [(0, 0)] * count], pairs, window_list,
+                      first_block_zero=(False, False))
+    return [w["e"][0] for w in result["windows"]]
+
+
+def lock_trace(errors, thresh, count):
+    """Windows at which LOCK rose, and the number of losses."""
+    state = m.lock_clear()
+    rises = []
+    losses = 0
+    for j, e in enumerate(errors):
+        was_locked = state[1]
+        state, loss = m.lock_step(state, e, thresh, count)
+        if state[1] and not was_locked:
+            rises.append(j)
+        losses += loss
+    return rises, losses
+
+
+def lock_choice(kp=3, ki=7, thresh=m.LOCK_THRESH, count=m.LOCK_COUNT, short_count=4):
+    """The figures behind THRESH and COUNT, one line a run."""
+    print("Lock detector, THRESH %d, COUNT %d against %d, kp=%d ki=%d" % (thresh, count, short_count, kp, ki))
+    print("  step seed  last>T  run  steady max  rms   rises(COUNT %d)  losses  rises(COUNT %d)  losses"
+          % (count, short_count))
+    steady_max = 0
+    longest_large = 0
+    early_short = 0
+    ok = True
+    for step in LOCK_STEPS:
+        for seed in LOCK_SEEDS:
+            errors = step_errors(step, kp, ki, seed)
+            magnitude = [abs(e) for e in errors]
+            outside = [j for j, a in enumerate(magnitude) if a > thresh]
+            last = outside[-1] if outside else -1
+            run = 0
+            longest = 0
+            for a in magnitude[:last + 1]:
+                run = run + 1 if a <= thresh else 0
+                longest = max(longest, run)
+            steady = magnitude[STEADY_FROM:]
+            rms = float(np.std(errors[STEADY_FROM:]))
+            rises, losses = lock_trace(errors, thresh, count)
+            short_rises, short_losses = lock_trace(errors, thresh, short_count)
+            print("  %.1f  %4d  %6d  %3d  %10d  %4.1f   %-16s %6d  %-16s %6d"
+                  % (step, seed, last, longest, max(steady), rms, rises, losses, short_rises, short_losses))
+            steady_max = max(steady_max, max(steady))
+            if step >= 0.3:
+                longest_large = max(longest_large, longest)
+                # one rise, exactly COUNT windows after the last window above THRESH
+                ok = ok and rises == [last + count] and losses == 0
+            early_short += short_losses > 0
+            # no loss in steady state
+            ok = ok and not any(a > thresh for a in steady)
+    print("LOCK thresh=%d count=%d steady_max=%d longest_run_large_steps=%d short_count_losses=%d/%d %s"
+          % (thresh, count, steady_max, longest_large, early_short,
+             len(LOCK_STEPS) * len(LOCK_SEEDS), "ok" if ok else "FAILED"))
+    return 0 if ok else 1
+
+
 def main():
     print("Step %.2f samples, drift %.0f ppm (%.4f samples a block), loop delay %d blocks"
           % (STEP, DRIFT * 1e6, DRIFT * m.HOP, m.LOOP_DELAY))
@@ -215,4 +295,5 @@
 
 
 if __name__ == "__main__":
-    raise SystemExit(main())
+    import sys
+    raise SystemExit(lock_choice() if sys.argv[1:] == ["lock"] else main())
