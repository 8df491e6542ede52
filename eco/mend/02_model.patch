diff --git a/model/loop_gains.py b/model/loop_gains.py
index 2859ca5..3f9e8a0 100644
--- a/model/loop_gains.py
+++ b/model/loop_gains.py
@@ -25,17 +25,20 @@ def random_symbols(rng, count=m.BLOCK):
 def delayed_samples(symbols, delay, count, first=0, amplitude=AMPLITUDE):
     """The 64 symbols repeated, delayed by a constant or per-sample delay.
 
-    The signal is the trigonometric interpolation of one period, so every
+    The signal is the periodic sinc interpolation of one period, so every
     block is an exact circular shift of it and the error sees no leakage
-    from the block edges. Bins use the ramp's signed index, so bin 32
-    turns like bin -32.
+    from the block edges. As in any band-limited signal, bin 32 is half at
+    +32 and half at -32, so a delay scales it by cos(pi tau) and does not
+    turn it.
     """
     spectrum = np.fft.fft([complex(i, q) for i, q in symbols])
     signed = np.array([m.signed_bin(k) for k in range(m.BLOCK)])
     n = np.arange(first, first + count)
     delay = np.broadcast_to(np.asarray(delay, dtype=float), (count,))
     time = (n - delay)[:, None]
-    values = (np.exp(2j * np.pi * signed[None, :] * time / m.BLOCK) * spectrum).sum(axis=1)
+    turns = np.exp(2j * np.pi * signed[None, :] * time / m.BLOCK)
+    turns[:, m.BLOCK // 2] = np.cos(np.pi * time[:, 0])
+    values = (turns * spectrum).sum(axis=1)
     values /= m.BLOCK
     values *= amplitude
     samples = []
diff --git a/model/test_model.py b/model/test_model.py
index ec484e8..7d7cda3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,10 +249,12 @@ def test_rotate_matches_complex_exponential():
             assert error < 2 * abs(complex(*x[t])) * 0.0035 + 2
 
 
-def test_slope_cancels_delay():
+@pytest.mark.parametrize("delay", [0.3, 0.6, -0.8])
+def test_slope_cancels_delay(delay):
     # Quantization leaves about 35 units of noise in e, mostly from the
-    # decision FFT, so single windows are checked loosely and the mean tightly.
-    delay = 0.6
+    # decision FFT, so single windows are checked loosely and the mean
+    # tightly. A product with bin 32 moves the mean by 30 to 50 at these
+    # delays.
     fixed_errors = []
     for seed in range(8):
         rng = np.random.default_rng(seed)
@@ -266,7 +268,22 @@ def test_slope_cancels_delay():
         assert abs(e_raw + 1024 * delay) < 150
         assert abs(e_fixed) < 150
         fixed_errors.append(e_fixed)
-    assert abs(np.mean(fixed_errors)) < 40
+    assert abs(np.mean(fixed_errors)) < 20
+
+
+def test_test_signal_band_edge():
+    # The periodic sinc written out, with bin 32 half at +32 and half at -32
+    rng = np.random.default_rng(14)
+    symbols = loop_gains.random_symbols(rng)
+    delay = 0.3
+    first = -16
+    got = loop_gains.delayed_samples(symbols, delay, 100, first)
+    f = np.arange(-31, 32)
+    for n, sample in zip(range(first, first + 100), got):
+        t = n - np.arange(64) - delay
+        kernel = (np.cos(2 * np.pi * np.outer(t, f) / 64).sum(axis=1) + np.cos(np.pi * t)) / 64
+        v = loop_gains.AMPLITUDE * (np.array([complex(i, q) for i, q in symbols]) * kernel).sum()
+        assert sample == (round(v.real), round(v.imag))
 
 
 # Cross-spectrum
@@ -284,16 +301,40 @@ def test_xspec_c_matches_float():
     d = m.dec_fft(random_block(rng, 8))
     cr, ci = m.xspec_c(x, d)
     p = np.array([complex(*m.xspec_p(xb, db)) for xb, db in zip(m.by_bin(x), m.by_bin(d))])
-    exact = sum(p[(k + 1) % 64] * np.conj(p[k]) for k in range(64) if k != 31)
+    exact = sum(p[(k + 1) % 64] * np.conj(p[k]) for k in range(64) if k not in (31, 32))
     assert (cr, ci) == (round(exact.real), round(exact.imag))
 
 
+def test_xspec_c_leaves_bin_32_out():
+    rng = np.random.default_rng(18)
+    x = m.rotate(m.main_fft(random_block(rng, 512)), -77)
+    d = m.dec_fft(random_block(rng, 8))
+    c = m.xspec_c(x, d)
+    assert c != (0, 0)
+    # bin 32 leaves in beat 1
+    assert m.bitrev6(1) == 32
+    for held, decision in (((9000, -4000), (700, 300)), ((-32768, 32767), (-1024, 1023)), ((0, 0), (0, 0))):
+        x[1] = held
+        d[1] = decision
+        assert m.xspec_c(x, d) == c
+
+    # bins 32 and 33 alone, and 31 and 32 alone, give no product
+    for pair in ((32, 33), (31, 32)):
+        x = [(0, 0)] * 64
+        d = [(0, 0)] * 64
+        for k in pair:
+            t = m.bitrev6(k)
+            x[t] = (20000, -9000)
+            d[t] = (600, 500)
+        assert m.xspec_c(x, d) == (0, 0)
+
+
 def test_xspec_c_worst_case_fits_27_bits():
     x = [(-32768, 0)] * 64
     d = [(1023, -1023)] * 64
     assert m.xspec_p(x[0], d[0]) == (-512, -512)
     cr, ci = m.xspec_c(x, d)
-    assert (cr, ci) == (63 * 2 * 512 * 512, 0)
+    assert (cr, ci) == (62 * 2 * 512 * 512, 0)
     assert m.fits(cr, 27)
 
 
diff --git a/model/tru_model.py b/model/tru_model.py
index db1cfa9..d5cac23 100644
--- a/model/tru_model.py
+++ b/model/tru_model.py
@@ -267,6 +267,12 @@ def by_bin(beats):
     return bins
 
 
+# Bin 32 holds both band edges, which a delay turns in opposite directions,
+# so it takes part in no product: neither P(32) conj(P(31)) nor P(33)
+# conj(P(32)).
+EDGE_PRODUCTS = (31, 32)
+
+
 def xspec_c(x_beats, d_beats):
     x = by_bin(x_beats)
     d = by_bin(d_beats)
@@ -274,7 +280,7 @@ def xspec_c(x_beats, d_beats):
     cr = 0
     ci = 0
     for k in range(BLOCK):
-        if k == 31:
+        if k in EDGE_PRODUCTS:
             continue
         ar, ai = p[(k + 1) % BLOCK]
         br, bi = p[k]
diff --git a/tests/cases/check_vector.hex b/tests/cases/check_vector.hex
index b265e88..c100c8d 100644
--- a/tests/cases/check_vector.hex
+++ b/tests/cases/check_vector.hex
@@ -127,9 +127,9 @@ ff36ffa4
 003fc014
 003f2002
 003f07f2
-00037eef
-ffffe960
-fffffef6
+00037cda
+ffffe923
+fffffef4
 fff2fece
 00550034
 ff8100cd
@@ -258,8 +258,8 @@ fff0ff56
 003f67f8
 003ff7e4
 000077e0
-0003828b
-fffffa62
+0003806f
+fffffa4a
 ffffffc0
 fff4fecc
 ffcb0058
@@ -389,8 +389,8 @@ fff5ff5f
 000047ec
 0000e7fe
 0001000e
-000385f1
-ffffcdf7
+000383c3
+ffffce09
 fffffdbc
 fff8fec2
 ffba0027
@@ -520,8 +520,8 @@ ff80ffa4
 0000a008
 0000101c
 003f9020
-fffee706
-000355f3
+fffee778
+00035433
 00004cf4
 fff2feca
 ffbe003e
@@ -651,8 +651,8 @@ ff6fffc1
 003fc014
 003f2002
 003f07f2
-fffd61a4
-fffdb66a
+fffd631c
+fffdb7b5
 ffff9d42
 fff0fec6
 00250062
@@ -782,8 +782,8 @@ ff9e00c2
 003f67f8
 003ff7e4
 000077e0
-fffc852a
-0000131e
+fffc8774
+00001304
 00007f20
 00500050
 0058005c
@@ -913,9 +913,9 @@ fff60002
 00000000
 00000000
 00000000
-00007bfe
-fffffde8
-ffffff50
+00007b86
+fffffdde
+ffffff4c
 00000000
 00000000
 00000000
@@ -1175,6 +1175,6 @@ ffffff50
 0000a008
 0000101c
 003f9020
-0018031b
+001fff1b
 fff00bfe
-ffffe81c
+ffffed28
