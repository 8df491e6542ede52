diff --git a/tests/unit/decision_vectors.py b/tests/unit/decision_vectors.py
index d016051..24f9e23 100644
--- a/tests/unit/decision_vectors.py
+++ b/tests/unit/decision_vectors.py
@@ -140,11 +140,35 @@ def xspec_window(rng, kind):
     return x, d
 
 
+def edge_windows(rng):
+    """Windows with bins only around the band edge, and one with bin 32 at its extremes.
+
+    Bin 32 takes part in no product, so bins 32 and 33 alone, or 31 and 32
+    alone, give C = 0.
+    """
+    windows = []
+    for bins in ((32, 33), (31, 32), (30, 31, 32, 33, 34)):
+        x = [(0, 0)] * 64
+        d = [(0, 0)] * 64
+        for k in bins:
+            beat = m.bitrev6(k)
+            x[beat] = (rng.choice((-1, 1)) * rng.randrange(500, 2000), rng.choice((-1, 1)) * rng.randrange(500, 2000))
+            d[beat] = (rng.choice((-1, 1)) * rng.randrange(10, 30), rng.choice((-1, 1)) * rng.randrange(10, 30))
+        windows.append((x, d))
+    x = random_pairs(rng, 64, 14)
+    d = random_pairs(rng, 64, 10)
+    x[m.bitrev6(32)] = (-32768, 32767)
+    d[m.bitrev6(32)] = (1023, -1024)
+    windows.append((x, d))
+    return windows
+
+
 def make_xspec(directory, rng, count):
     # Per window: slot, 32 held words, 64 decision bins in beat order, C.
+    # The band-edge windows come last, so the random ones stay as they were.
     rows = []
-    for window in range(count):
-        x, d = xspec_window(rng, window % 4)
+    windows = [xspec_window(rng, window % 4) for window in range(count)]
+    for window, (x, d) in enumerate(windows + edge_windows(rng)):
         cr, ci = m.xspec_c(x, d)
         words = m.spec_words(x)
         row = ["%x" % (window % 4)]
