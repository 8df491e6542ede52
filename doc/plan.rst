=====================================
Tringa-TRU timing recovery unit: plan
=====================================

Tringa-TRU recovers the sampling delay of two spatial streams in the
frequency domain. Each stream is cut into overlapping 64-sample blocks, the
blocks go through one shared FFT, every bin is rotated by the stream's
fractional-delay phase, and the corrected spectra leave for the equalizer
with both streams' bin k side by side. When the equalizer's decisions for a
block come back we transform them too, compare them bin by bin with the
spectra we kept, measure the phase slope that is left and correct each
stream's ramp slope with a proportional-integral loop.

This page is the specification. The port, register and packet level is in
the interface description (``doc/interface.rst``), which is written to be
verified from. The reference model in ``model/`` follows this page bit for
bit, and where the two disagree this page wins and the model is a bug.

The block is closed flat on ASAP7 at 1.0625 GHz (941 ps), with one
functional clock ``clk``, one level ``tru`` and six SRAM macros.

Data path
=========

.. code-block:: text

   smp0 -> u_ingest0 (2 x 64x21) \                            /-> spec ports
                                  u_fft_sched -> u_fft -> u_ramp -> u_rotator -> u_specbuf (2 x 128x64)
   smp1 -> u_ingest1 (2 x 64x21) /                                                   |  ^
                                                                                     v  | held bins
   dec ports -> u_dec_fft (lane 0, lane 1) -> u_xspec0/1 -> u_vector0/1 -> u_loop0/1 -+--> slope to u_ramp
   cfg/sts ports <-> u_ctrl (registers, counters)

We count time in frames of 128 cycles. A stream brings at most 48 samples in
any 128 consecutive cycles (0.375 samples per cycle, 398 MS/s at 1.0625
GHz), which is one new block per frame. The FFT takes one block in 64
cycles, so the two streams use half a frame each. The output carries 64
bin pairs a frame, one pair every second cycle.

Number formats
==============

All values are two's complement. ``rnd(v, s)`` is ``floor((v + 2^(s-1)) /
2^s)``, which rounds half up, and ``rnd(v, 0) = v``. ``sat_n(v)`` clips ``v``
to ``[-2^(n-1), 2^(n-1)-1]``. ``floor`` shifts are arithmetic shifts right.

Samples
-------

Samples are 10-bit I and Q. After a reset, and after a stream is enabled
again, the stream's sample counter starts at 0. Block j holds samples
``48j-16`` to ``48j+47`` in natural order. Samples with a negative index do
not exist and are zero, so block 0 starts with 16 zeros. We do this because
the ring words that they would come from were never written (review R6).

Main FFT
--------

The FFT is a 64-point radix-2\ :sup:`2` decimation-in-frequency transform
in six radix-2 stages with butterfly distances 32, 16, 8, 4, 2 and 1.
Samples enter sign-extended to 14 bits and every value between stages is
14-bit I and Q. The transform is defined on an array ``a[0..63]`` that
holds the block in natural order:

.. code-block:: text

   for s = 1 .. 6
       L = 64 >> s
       for each group base b = 0, 2L, 4L, ...
           for i = 0 .. L-1
               u = a[b+i]
               v = a[b+i+L]
               if s is even and (b / 2L) is odd:  v = -j v     (vr + j vi -> vi - j vr)
               a[b+i]   = u + v
               a[b+i+L] = u - v
       if s is 2, 4 or 6:  every a[p] = floor(a[p] / 2)        (main FFT only)
       if s is 2:  a[p] = a[p] * W64^((p mod 16) * r(p >> 4))
       if s is 4:  a[p] = a[p] * W16^((p mod 4) * r((p >> 2) mod 4))

   r(0) = 0, r(1) = 2, r(2) = 1, r(3) = 3   (two bits reversed)

Position ``p`` then holds bin ``bitrev6(p)``. The butterflies and the ``-j``
products are exact. ``WN^e`` is ``exp(-2 pi j e / N)``, stored as 12-bit I
and Q: ``Wr = sat12(round(2048 cos(2 pi e / N)))`` and ``Wi =
sat12(round(-2048 sin(2 pi e / N)))``, with ``round`` to nearest, half away
from zero (this only sets table contents). The product of ``x + jy`` and a
twiddle is ``rnd(x Wr - y Wi, 11) + j rnd(x Wi + y Wr, 11)``. Exponent 0 is
multiplied like any other, by 2047.

Every value fits in 14 bits except the stage 6 butterfly output ahead of
its shift, which needs a 15th bit. With full-scale inputs (512 per
component) built to drive each node to its extreme, the largest component
is 5,789 at stage 5, 10,420 at the stage 6 butterfly and 5,210 at the
output (``model/test_model.py``). The FFT therefore never saturates. Output beat ``t`` (0
to 63) carries the value at position ``t``, bin ``bitrev6(t)``, so beats
``2m`` and ``2m+1`` carry bins ``b = bitrev6(2m)`` and ``b + 32``.

The model's function ``fft64`` is this definition, for both the main FFT
and the decision FFT.

Ramp and rotation
-----------------

Each stream has a slope ``s`` (16-bit, in turns per bin, so 1,024 is one
sample of delay). The ramp takes the stream's slope once, in the cycle of
the first bin of the block (review R2). For bin ``k`` with signed index
``ks = k`` for ``k < 32`` and ``k - 64`` otherwise, the phase is ``ph = (ks *
s) mod 2^16``. The phase is rounded to 10 bits, ``p = floor((ph + 32) /
64) mod 1024``, and cosine and sine come from a quarter-wave table of 257
entries, ``T[i] = min(2047, round(2048 sin(pi i / 512)))`` (no entry falls on a
tie). With the quadrant
``q = p >> 8`` and ``i = p mod 256``:

== =============== ===============
q  cosine          sine
== =============== ===============
0  ``T[256 - i]``  ``T[i]``
1  ``-T[i]``       ``T[256 - i]``
2  ``-T[256 - i]`` ``-T[i]``
3  ``T[i]``        ``-T[256 - i]``
== =============== ===============

The rotated bin is ``Y = sat16(rnd(Xr C - Xi S, 10)) + j sat16(rnd(Xr S + Xi
C, 10))``, which is ``2 X exp(j 2 pi ph / 2^16)``. A positive slope
advances the stream, so a slope of ``1024 tau`` cancels a delay of ``tau``
samples.

Decision FFT
------------

Decisions are 4-bit I and Q (any value from -8 to 7). The decision FFT is
``fft64`` with 11-bit values, no shifts after stages 2, 4 and 6, and the same
twiddles and rounding. Decisions enter sign-extended to 11 bits. The
magnitude bound is 724 (64 x 8 x sqrt 2), and the largest component that
the model's extreme inputs reach is 651, so 11 bits hold every bin. The
review's case R9 (levels of 7 whose signs follow the cosine and sine of an
odd bin) gives the bin (572, 0) and is in the testbench.

Cross-spectrum
--------------

For each bin, ``P(k) = sat10(rnd(Xr Dr + Xi Di, 8)) + j sat10(rnd(Xi Dr - Xr
Di, 8))``, which is ``X conj(D) / 256`` for the held bin ``X`` and the
decision bin ``D``. The accumulated product of adjacent bins is

``C = sum over k = 0..63, k != 31, k != 32 of P((k+1) mod 64) conj(P(k))``,

a sum of 62 products taken exactly, with no rounding (27-bit I and Q, which
cannot overflow). Bins 31 and 32 are the two ends of the band and are not
adjacent. Bin 32 also holds both band edges (+32 and -32), which a delay
turns in opposite directions, so its phase does not follow the ramp's index
of -32, and it takes part in no product. Even bins leave the decision FFT
before odd ones, so the 32 even P values are kept, and the two terms of an
odd bin ``k`` (with ``k-1`` and ``k+1``) are formed when it arrives
(``k = 31`` has only the first and ``k = 33`` only the second). Their sum
is ``conj(P(k)) (P(k+1)) + P(k) conj(P(k-1))``, which takes four real
products on the neighbours' sums and differences in place of eight, with
the same exact result.

Vectoring
---------

The angle of ``C`` is found in three steps.

1. Normalization: ``z`` is the number of redundant sign bits that ``Cr`` and
   ``Ci`` have in common as 27-bit values (0 to 26). Both are shifted left by
   ``z`` and the top 16 bits (26 down to 11) are kept, giving ``x0`` and
   ``y0``. If ``C = 0`` the angle is 0.
2. Pre-rotation: if ``x0 < 0`` then ``x = -x0``, ``y = -y0`` and ``a =
   32768``, otherwise ``x = x0``, ``y = y0`` and ``a = 0``. ``x`` and ``y`` are
   20-bit from here on.
3. Sixteen CORDIC iterations, ``i = 0..15``: if ``y >= 0`` then ``x = x +
   (y >> i)``, ``y = y - (x >> i)``, ``a = a + A[i]``, otherwise ``x = x - (y
   >> i)``, ``y = y + (x >> i)``, ``a = a - A[i]``, where both shifts use the
   old ``x`` and ``y``, and ``A[i] = round(65536 atan(2^-i) / (2 pi))`` (8192,
   4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0).

The error ``e`` is ``a mod 2^16`` read as a signed 16-bit angle in turns.

Loop filter
-----------

With a residual delay of ``d`` samples the error is about ``-1024 d``. On a
band-limited periodic signal, in exact arithmetic, it is zero where the
slope cancels the delay, whatever the symbols, because bin 32 takes part
in no product (Cross-spectrum). Each stream's filter keeps a 24-bit slope
accumulator ``acc`` and a 24-bit integrator ``integ``, both with 8 fraction
bits. The slope is ``acc >> 8``. For each window that a lane uses, unless
the stream is frozen:

.. code-block:: text

   u      = sat16(-e)
   integ  = sat24(integ + rnd(u * 256, ki))
   acc    = sat24(acc + rnd(u * 256, kp) + integ)

``kp`` and ``ki`` are the configured gain shifts (0 to 31). The defaults
are ``kp = 3`` and ``ki = 7``, the fastest stable pair in the model's scan
(pole radius 0.907, a 0.3-sample step within 0.01 sample in 41 windows, 41%
overshoot). ``kp = 2`` and ``ki = 8`` are stable but slower (radius 0.984),
and ``kp = 1`` is unstable with this loop delay. A frozen stream still
computes ``e`` and records it, but keeps ``acc`` and ``integ``. A slope
written by configuration sets ``acc = s * 256`` and ``integ = 0``. The
update is formed over two cycles from the state of the first. A SLOPE write
of any value, or a GAIN write that changes the stream's KP or KI, in the
first of them starts the update again from the new state, so it lands one
cycle later. A GAIN write of the values already held moves nothing. A slope
write at the landing edge itself wins, and that window's update is lost.
The loop sees its own correction about four frames late, because the held
bins were rotated with the slope in force at that time, and the defaults
were chosen for that delay in the model (``model/loop_gains.py``).

Units
=====

Cell counts are the planning estimates, to be replaced by the first
synthesis.

============= ===================== ========== ===============================================
Module        Instances             Clock      Work
============= ===================== ========== ===============================================
tru           (top)                            ports, clock gates, wiring
tru_ingest    u_ingest0, u_ingest1  own gate   port registers, ring in two 64x21 macros, block read-out
tru_fft_sched u_fft_sched           free       grants the FFT, stream 0 first, FFT gate enable
tru_fft       u_fft                 FFT gate   64-point radix-2\ :sup:`2` SDF, 14-bit
tru_ramp      u_ramp                FFT gate   slope latch, phase, quarter-wave table
tru_rotator   u_rotator             FFT gate   14 x 12 complex multiply, 16-bit output
tru_specbuf   u_specbuf             free       two 128x64 macros, write queue, pairing, output, window checks
tru_dec_fft   u_dec_fft             both       decision port, window framing, two lanes (tru_dec_fft_lane)
tru_xspec     u_xspec0, u_xspec1    lane gate  P, even-bin store, adjacent products, C
tru_vector    u_vector0, u_vector1  lane gate  normalization and CORDIC
tru_loop      u_loop0, u_loop1      free       PI filter, slope, freeze, override
tru_ctrl      u_ctrl                free       command and status words, registers, counters
tru_mult      (in the multipliers)             radix-4 Booth, rows of 4-2 compressors
============= ===================== ========== ===============================================

The wrappers are ``tru_sram_64x21`` and ``tru_sram_128x64`` (the macros),
``tru_clock_gate`` (an ICG cell, with a force input that ``rst`` drives and
the test enable on ``scan_en``) and ``tru_reset_sync``. The complex
multipliers of the FFT, the rotator and the cross-spectrum are
``tru_cmult``, which forms a complex product from three real products on
pre-added operands, each a ``tru_mult``, a radix-4 Booth multiplier whose partial products are reduced
by rows of 4-2 compressors (the thesis on key techniques of asynchronous
multipliers, chapter 4), pipelined for 941 ps. Register-level clock gating
follows the low-power microcontroller design of "VLSI Design and
Implementation of a Low Power Microcontroller Using Asynchronous Logic"
(section 4).

Between units, a block travels as 64 beats with ``valid``, the beat index
(0 to 63) and ``stream`` alongside the data, so a unit needs no fixed
latency from its neighbours. In the main FFT the beat index keeps counting
through idle cycles, and every pipeline advances on every edge of its
clock, with no stall. Two interfaces have fixed timing:

* A cross-spectrum read (``xs_read``, ``xs_slot``, ``xs_word``) returns the
  64-bit word on ``xs_data`` exactly two cycles later. These reads have
  priority, so they are never delayed.
* A window start (``win_start``, ``win_blk``, from the decision front end in
  the cycle after ``dec_first`` is in its port register) is answered in the
  next cycle by the spectra buffer with ``win_accept`` and ``win_slot`` for
  each lane. The decision front end reports ``win_used`` for a lane when the
  window completed without a gap, which marks the lane's pair as answered.

Events for the counters are one-cycle pulses into ``tru_ctrl``.

Rates and schedule
==================

Ingest
------

Each stream's ring holds 128 samples in two 64x21 macros. Samples are
written at a ring position that counts up from 0 after a reset, an even
position to the even macro and an odd one to the odd macro, at address
``(position >> 1) mod 64``, as ``{1'b0, q, i}``. Sample 0 of a run always
takes an even position (Reset), so sample ``n`` is in the even macro for
even ``n``. Block j is complete when sample ``48j + 47`` is in the ring. A
complete block asks the scheduler for the FFT, and once granted it is read
out in natural order, one sample a cycle for 64 cycles, which reads the
even and odd macros in turn. A sample that arrives for a macro that is
being read in that cycle waits one cycle in a holding register, and since
samples for one macro come at least two cycles apart that register is
enough.

The scheduler starts blocks only on 64-cycle boundaries, so a block waits
at most 127 cycles (the other stream's block and the alignment), and its
read-out starts at most 130 cycles after it is complete. That is longer
than the 128 cycles in which the stream's next block can complete, so two
complete blocks can wait at once, and the ingest holds up to two. The
second starts 24 words after the first in each macro. A third complete
block would drop the oldest, but it completes at least 256 cycles after
the first, whose read-out has started by then, so this cannot happen while
the sample buses keep their rule.

The ring's slack: block j's oldest sample is overwritten by sample ``48j +
112``, 65 samples after the block's last one. The bus rule puts the 48th
of them at least 128 cycles and the 65th at least 145 cycles after the
block is complete, against the read-out's start at most 130 cycles after
it. Each later sample of the block is read one cycle after the one before,
faster than the samples that overwrite them arrive, so the ring has 15
cycles of slack.

FFT scheduler
-------------

The scheduler gives the FFT the next complete block, stream 0 first on a
tie. It owns a free-running 64-cycle beat counter and starts a block only
when its first sample reaches the FFT at beat 0, so the FFT's delay lines
are controlled by the beat index alone and drain through idle cycles. A
disabled stream withdraws its waiting blocks, and a read-out that is under
way when it is disabled is completed.

Spectra buffer and pairing
--------------------------

The spectra buffer numbers pairs. A pair is both streams' blocks that are
sent together, and its number mod 8 is ``spec_blk``. The rotated blocks
arrive one at a time from the rotator, in FFT slots of 64 cycles. A block
whose first beat comes exactly 64 cycles after the first beat of the newest
pair's block, and which is of the other stream, joins that pair. Every
other block opens a new pair. A pair is complete when every enabled
stream's block is in its macro, or, when no block joined it in the next
slot, as soon as its own block is in its macro. Complete pairs leave in
order, one at a time. A lane whose block is missing carries zeros and is
counted in the stream's ``MISS`` counter, and the lane of a stream that is
disabled when the pair completes carries zeros without a count.

So a stream that lags the other by any amount loses at most one pair and
then pairs again, at its new lag, with the other stream's block in the
slot before its own (review R4, and the second review's case 1). An
earlier rule with a 128-cycle timeout failed here: a block that lagged by
129 to 193 cycles joined the older pair just before the timeout and was
cut off, in every frame.

A pair's block of stream ``s`` is written to macro ``s`` in slot ``pair mod
4`` (addresses ``32 slot + m``), two bins a word: word ``m`` holds bin
``bitrev6(2m)`` in bits 31 to 0 and bin ``bitrev6(2m) + 32`` in bits 63 to
32, with I in the upper and Q in the lower half of each. A pair leaves as 64
beats, one every second cycle, in bit-reversed bin order, so each macro is
read once every four cycles. A block that arrives while its slot still
holds a pair that has not left is dropped and counted in ``OVERRUN``.
Neither this nor the ingest's drop of its oldest waiting block (Ingest) can
happen while the sample buses keep their rule. When a bus breaks the rule,
pairs still leave as 64 beats in order, a dropped block takes no pair
number, a block that the ingest drops is not counted, and a disabled
stream's lane stays zero. Which blocks are dropped, and so the count,
depends on the timing.

Each macro has three kinds of access: writes (one every second cycle while
its stream's block arrives), output reads (one every fourth cycle) and
cross-spectrum reads (one every second cycle for 64 cycles). Cross-spectrum
reads come first because the loop latency depends on them, output reads
come second because their rate is fixed, and writes wait in a queue shared
by both macros. The queue depth is derived in ``model/queue_depth.py``
from every phase of the three kinds of access, both macros and the
pairing rules, and is stated below under Main sizes and margins.

Decision windows
----------------

A window is 64 decision pairs on 64 consecutive cycles, with ``dec_first``
on the first and ``dec_blk`` naming the pair. Windows start at least 128
cycles apart, which is the sustained rate, because pairs leave at least 128
cycles apart (review R1). The decision FFT takes a window and then 64
zeros, which flush it in the gap before the next window.

A window is used by lane ``s`` when all of these hold:

* its ``dec_first`` comes at least 128 cycles after the last window start that
  was taken (a gapped window's start counts), or it is the first one since
  reset (otherwise the window is
  early: it is ignored and counted in ``WIN_EARLY``),
* its 64 pairs come on 64 consecutive cycles (otherwise it is gapped:
  counted in ``WIN_GAP`` and not used by either lane),
* ``dec_blk`` equals the number of the last pair that has completely left,
  ``dec_first`` comes 1 to 96 cycles after that pair's last beat, lane ``s``
  of that pair carried a block, and no window has been used by lane ``s``
  for that pair before (otherwise the lane counts ``WIN_LATE``).

So the last decision of window j must come within 160 cycles of the last
beat of pair j in every case, including a pair that left with a lane missing
(second review, case 2). A window four pairs late, or one sent twice, is
dropped (review R5). A window that is used counts in ``WIN_OK`` of that
lane and updates the slope. A gapped window also counts in ``WIN_LATE`` of
each lane that refuses it.

Cross-spectrum reads of slot j run in the same word order as the writes
that later reuse it, and start at most 96 + 72 cycles after pair j's last
beat. On a steady schedule pair j + 4 starts to arrive 192 cycles after
that beat, so the reads stay ahead of the writes. When pairs complete less
than 128 cycles apart the output falls behind and stays behind, and the
reuse can then come first. The spectra buffer therefore compares each lane's
reads with the writes, word by word: if a block writes a word of the slot
before the lane has read it for a used window, or already holds the slot
when the window is accepted, that window is spoiled, its update is dropped
and it counts in the lane's ``WIN_SPOIL`` instead of ``WIN_OK``. A check at
the block's first beat instead would spoil good windows, because on a
steady schedule a lane's last read comes as late as 238 cycles after the
pair's last beat while the reuse starts about 215 cycles after it, and
only the word order keeps the reads ahead.

Clock, reset and modes
======================

========= ============= ======= ====================
Mode      clk           scan_en Purpose
========= ============= ======= ====================
func      941 ps        0       operation and capture
shift     10 ns         1       scan shift
========= ============= ======= ====================

The clock pin is at the southwest corner, beside the chip's converter PLL.

Reset
-----

``rst_n`` is asynchronous and active low. ``u_reset_sync`` turns it into the
synchronous reset ``rst`` through two flip-flops that are reset
asynchronously, because ASAP7's scan flip-flops have no asynchronous reset.
Those two flip-flops stay off the scan chains, and ``rst_n`` is held high in
shift mode. ``rst`` clears every control register, valid flag, counter and
slot state, and the spectra and status outputs. SRAM contents and pipeline
data are not reset. ``rst`` forces every clock gate open, so gated registers
see it too (review R7).

``rst_n`` must be low for at least 4 rising edges of ``clk``. ``rst`` rises
asynchronously with ``rst_n`` and falls after the second rising edge after
``rst_n`` rises. Each register is cleared at every edge while ``rst`` is
high, clock gates included, which need the first of those edges to open.
The logic runs from the third rising edge after ``rst_n`` rises. No port
accepts a transfer while ``rst`` is high. The spectra and status outputs
are low from the first rising edge after ``rst_n`` falls, and
``cfg_ready`` from the fall itself. ``cfg_ready`` is the admission
register of ``tru_ctrl`` gated with the synchronizer's output (the register
and not ``rst``), because the register clears only at the first edge after
the fall and would take a word in that cycle that the reset then drops.

A stream restart (a configuration write that enables a disabled stream) is
the second reset. It clears the stream's sample counter, its waiting
blocks and idle timer, and from release 1.2 its lock detector, which is
held clear while the stream is disabled. It keeps the ring position: the
new run's samples are written from the next even position on, so a
read-out under way at the disable reads the old run's block whole. It does
not touch the other stream, the loop filter or the counters.

Clock gating
------------

Clock gates are ASAP7 ICG cells behind ``tru_clock_gate``, with the test
enable on ``scan_en``. Each stream has two gates:

* The sample-side gate (the ring, its read-out and control in ``tru_ingest``)
  is open while the stream is enabled and has had a sample within 256
  cycles, while a block waits for the FFT or is being read out, or while a
  captured sample waits to be written. The sample port registers are
  outside this gate, so a captured ``smp_valid`` opens it (second review,
  case 4).
* The decision-side gate (the decision FFT lane, the cross-spectrum and the
  vectoring stage) is open while a lane of the stream awaits decisions or a
  window is in flight in the lane. When it reopens, the lane waits for the
  next ``dec_first`` (review R3).

The loop filter ``tru_loop`` is not gated, so a slope written to an idle
stream applies from the stream's next block (second review, case 3). The
FFT, ramp and rotator share one gate that is open while a block is in
flight. Synthesis may add register-level gates, each for at least eight
registers.

Scan
----

Every register but the two synchronizer flip-flops is on one of eight scan
chains, balanced to within one flip-flop and stitched in placement order.
``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` are ports from the RTL
on. The RTL ties ``scan_out`` low, and the flow connects the chains.

Loop latency
============

The loop latency counts from the cycle in which the last decision of a
window is at the ports to the first cycle in which the new slope is in the
loop filter's slope register, which drives the ramp directly.

===================================================== ======
Step                                                  Cycles
===================================================== ======
Decision port register                                1
Window check by the spectra buffer                    2
Lane input register                                   1
Decision FFT flush (32+16+8+4+2+1) and its pipeline   63 + 13
Held-bin read, P multiply, adjacent products, sum     8
Normalization and CORDIC (two iterations a cycle)     10
PI filter and slope register                          3
Total                                                 101
===================================================== ======

The decision FFT's pipeline is the input register, six stage registers and
two twiddle multipliers of three cycles each. The lane starts only once the
spectra buffer has accepted the window, which costs two cycles. The limit is 110 cycles, and
the measured figure is in the README.

Floorplan
=========

Data flows from west to east, and the floorplan follows it.

* The outline is a 1.4:1 rectangle, wider than tall, at 54% starting
  utilization (cells, taps and macros over the core). Signals route on M1
  to M7, and M8 and M9 carry power.
* The four 64x21 macros stand in one column 20 um in from the west edge,
  stream 0's pair above the middle and stream 1's below, mirrored (MY) so
  that their pins face east toward the FFT. The sample port registers and
  ring control fill the strip west of them.
* The FFT takes the west half of the centre, the ramp and rotator the east
  half.
* The two 128x64 macros stand one above the other near the east edge,
  unmirrored so that their pins face west toward the rotator and the
  cross-spectrum, with a strip of at least 16 um to the east edge for the
  output and decision registers. The rows beside a macro lose a 2 um halo,
  and rows under 14 um get no taps (review R14).
* The decision FFT and cross-spectrum lanes sit between the spectra macros
  and the centre, the vectoring stages and loop filters just west of them,
  so the slope has a short way back to the ramp. Control runs along the
  north edge.
* Channels beside macros are either zero or at least 14 um, so that every
  row gets taps.

Pins follow the interfaces: samples on the west edge, spectra and decisions
on the east edge, configuration and status on the north edge, scan on the
south edge, and ``clk`` and ``rst_n`` at the southwest corner.

Clock tree
----------

The clock enters at the southwest corner and runs on a planned trunk on M6
and M7 to one tap at the centre. Below that tap the tree builder builds and
balances the whole tree, clock gates included, because branches behind
gates under a trunk of our own are not balanced (review R12). The macros'
clock pins join the register tree after the tree is built. Insertion delay
is at most 350 ps and skew at most 80 ps.

Power grid
----------

M1 rails with M2 under them, straps on M5, M6 and M7 (M7 vertical, to reach
the horizontal M8), and an M8 and M9 mesh with the block's supply pins on
M9 (review R11). M8 and M9 get a ``set_layer_rc``, because the platform
gives them no resistance. The vias between M6 and M7 and between M8 and M9
use cut pitches that keep the deck's spacing. Signals use the M7 tracks
between the straps. The static drop is at most 2% per rail, with 0.6 mW for
each 64x21 macro and 1.8 mW for each 128x64 macro.

Main sizes and margins
======================

Outline
-------

The planning figures were about 8,500 flip-flops at 0.3645 um\ :sup:`2` a
scan flip-flop, 43,500 other cells at 0.12 um\ :sup:`2`, 969 um\
:sup:`2` of macros and 90 um\ :sup:`2` of taps, which at 54% gives a
core near 17,600 um\ :sup:`2` (157 x 112 um). Synthesis gives more
flip-flops (12,456, most of them in the FFTs' delay lines and the valid and
beat lines beside them) but smaller other cells, so the core came out at
16,300 um\ :sup:`2`. The outline is computed from the synthesized area at
the floorplan stage, and fixed at RTL freeze.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. Of the
941 ps period, the 28 ps setup uncertainty and the register's own setup
and clock-to-output time, an input at 425 ps (samples) leaves about 450 ps
for the wire from the west edge to the capture register, and an output at
470 ps (spectra) leaves about 400 ps from the register to the east edge.
Every port therefore has its register right behind it, placed at its
edge. ``sts_ready`` passes one multiplexer on its way, and ``cfg_ready``
one gate with ``rst`` (Reset).

Write queue
-----------

``model/queue_depth.py`` enumerates 2,048 phases of each schedule (the
cross-spectrum burst starting at any of 128 cycles, each macro's output
reads at any of four phases), the two-stream and the one-stream
schedules, and all 126 orders in which the scheduler can deliver eight
blocks. The worst occupancy is 18 words (two stream 1 blocks back to back),
and a word waits at most 34 cycles. The queue holds 20 words. A pair's
second block is in its macro at most 97 cycles after the first.

Sizes from synthesis
--------------------

The first synthesis of the whole RTL at BLOCK_LEN = 64 gave 60,998 cells,
24% over the requirements' estimate of 49,000. Two changes that keep every
result bit for bit brought it to 51,756 cells (12,456 registers, 8,672 um\
:sup:`2`): the CORDIC runs on one datapath eight times in a row, since one
C comes per window, and complex products take three real multiplications
(35 multipliers in place of 52). BLOCK_LEN = 32 was not synthesized. Scaled
from the cells by unit (the two FFTs and the even-bin stores halve), it
would give about 42,000 cells, 7,000 under the estimate against 2,800 over
for 64, so BLOCK_LEN stays 64 and the planned size is 52,000 synthesized
cells. The run record in ``runs/`` has the counts by unit.

============= ====== ============= ======
Unit          Cells  Unit          Cells
============= ====== ============= ======
u_dec_fft     10,469 u_ramp        1,253
u_fft         9,421  u_loop0/1     870, 889
u_xspec0/1    7,111, u_ingest0/1   526, 520
              7,126
u_specbuf     4,288  top, gates,   581
                     reset, sched
u_rotator     2,280
u_vector0/1   2,012,
              2,318
u_ctrl        2,092  total         51,756
============= ====== ============= ======

The outline was sized from that netlist: a core of 151.0 x 108.0 um
(1.398:1) inside a die of 155.4 x 112.3 um, at 54.0% starting utilization
with 2,493 taps. Scan flip-flops, port buffers and repair bring placement
to 60.2%.

The decision FFT is the largest unit, although its values are at most 11
bits against the main FFT's 14. The table splits both FFTs by sub-block,
from the same synthesis with each cell counted under its module. A
register bit is a QN flip-flop, nearly always followed by an inverter that
restores its polarity, and that inverter is counted with its register.

============================ ========= ======
Sub-block                    u_dec_fft u_fft
============================ ========= ======
Delay lines                  3,044     3,486
Butterflies                  1,065     1,191
Stage output registers       457       356
Twiddle multipliers          4,642     3,716
Twiddle tables               548       278
Valid lines, input register  360       365
Feed (two)                   159       0
Port and window framing      192       0
Inverters of outside flops   2         29
Total                        10,469    9,421
============================ ========= ======

The difference comes from the two lanes. Both streams' decisions arrive in
the same 64 cycles, and one shared lane would hold stream 1's window for 64
cycles more, well past the 110-cycle loop latency limit, so each stream has
its own lane. The growing widths shrink a lane's delay lines to 774 bits
against the main FFT's 1,764, but the twiddle multipliers shrink much less,
because the 12-bit twiddle sets the width of every Booth row and the exact
products are still 19 to 22 bits wide (24 to 26 in the main FFT). A lane's
two multipliers take about 2,320 cells against 3,716. The twiddle tables
and the beat and valid lines do not shrink at all. One lane thus comes to
about 5,060 cells, 54% of the main FFT, and the two lanes with the port,
window framing and feeds to 111%.

RTL freeze
----------

The RTL is frozen at commit 72c3d8b (``rtl/`` has not changed since). Its
synthesis gives 51,750 cells as sign-off counts them, 8,672 um\ :sup:`2`
and 12,456 flip-flops. The outline is fixed at a die of 155.358 x 112.320
um and a core of 151.038 x 108.000 um (2.160 um margin), 54.0% starting
utilization at 1.40:1. These figures stand in the floorplan settings as
fixed values, so a later netlist cannot move the outline, and the
floorplan check holds both the settings and the layout to them. A later
RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Vt recovery ECO
===============

The closed database is already mostly RVT (83.3% RVT, 13.1% LVT and 3.5%
SLVT in run 7), so the RVT floor of 30% holds before the ECO. Its job is to
cut leakage. It runs as its own stage on the closed database
(``flow/8_eco.tcl``), which make rebuilds unchanged from the frozen RTL and
scripts. The ECO needs no RTL or test change, so it has no patch.

Each LVT or SLVT cell is swapped in place to the same cell at a higher
threshold. ASAP7 draws the three flavours of a cell with the same outline
and pins and differs only in the implant layers, so no cell moves and no
wire changes. The fillers then take the flavour of the cell on their left,
which is the rule that the fill stage followed, so that no implant changes
inside a gap.

Cells are taken in this order:

#. SLVT cells, most setup slack first. Each tries RVT, then LVT. An SLVT
   cell leaks about ten times as much as an LVT cell and a hundred times
   as much as an RVT cell at TT, so these come first.
#. LVT cells, the ones left by the first round included, most setup slack
   first, each trying RVT.

Taking the cells with the most slack first lets the most cells move before
the shared paths run out of room. After each swap the worst setup and hold
slack over the cell's pins is read at SS and FF, with the func constraints
and the scan enable left free, so shift paths are timed too (at the func
period, which is stricter than shift). A swap stands if the setup slack
stays at 30 ps or more and the hold slack at 10 ps or more, or at its value
before the swap where that was lower. Otherwise the cell goes back to its
flavour. The flow's timing and sign-off's differ by a few ps either way
(8 ps on the closed database's worst path, 2 ps on port paths), so 30 ps
keeps sign-off's setup slack above 25 ps.

A swap also changes the load that the cell's input pins put on their
drivers, and so moves paths through the drivers' other loads, which the
cell's own pins do not show. After the rounds, the swapped cells on the
worst path go back while that path is below 30 ps. Cells of the clock tree (buffers, inverters and clock
gates that drive a clock net) keep their flavour, because the tree's
insertion and skew were balanced with them and the frozen clock tree must
stay the same.

Every round is timed with the parasitics extracted from the closed
layout, which the swap does not change. The stage extracts again at the
end and reports the timing and the clock tree with the new extraction.
Its sign-off configuration (``signoff/tru_eco.toml``) has the same limits,
holds logic, placement, pins, pin order, outline, clock tree and every
metal and via layer to the closed database, and has the goal that TT
leakage does not rise.

Lock detection (release 1.2)
============================

The modem's top needs to know when each stream's loop has settled, and
until now it could only poll ``ERROR`` and judge for itself. Release 1.2
adds a lock detector per stream, with the registers LOCKCFG, LOCK, LOSS0
and LOSS1. Its behaviour at the registers is specified in the interface
description, under Lock detection. It comes as a late change on the
released database, so the frozen RTL, model, testbench and flow stay as
they are and ``make`` still rebuilds ``7_final`` and ``8_eco``.

Operation
---------

The detector looks at the error of every window that the loop takes, at
the edge at which ``ERROR`` takes the window's error, frozen or not. In
``tru_loop`` this is the load enable of ``ERROR`` (the landing strobe) and
the held error, which the change brings out as two new outputs. Each stream's ``tru_lock_detect``
keeps a 4-bit run count and the lock flag, and sends a loss event to the
counters in ``tru_ctrl``. ``tru_ctrl`` holds LOCKCFG and the two new
counters, decodes the four addresses and clears a detector on a SLOPE write
or on a CTRL write with that stream's EN bit at 0. A restart needs no
clear of its own, because the detector is held clear while EN is 0.

The new registers answer through the read path of the status word, writes
included. A LOCKCFG write returns the data written, and a LOSS clear
returns the count that lands at the same edge, so both values are known
in the decode cycle. The answer registers ``answer_op`` (4 bits) and
``answer_read`` (16 bits) of ``tru_ctrl`` load at the end of the decode
cycle, as before, and each of these 20 gets one multiplexer ahead of its
input that selects the new registers' answer for the four new addresses.
``answer_write`` stays 0 for them, as the old decode already gives, so the
path that reads a register back after a write (one cycle later) passes the
value of ``answer_read`` through unchanged. Nothing behind the answer
registers changes, so ``sts_ready`` still passes one multiplexer.

The change adds 60 flip-flops: LOCKCFG (16), two run counts and lock flags
(10), the two loss counters (32) and their event registers (2).

Threshold and count
-------------------

The reset value of THRESH is 64, which is 1/16 sample of residual delay,
since ``e`` is about ``-1024 d``. COUNT is 8. Both were chosen from the
model's step response at the default gains (kp 3, ki 7), in 24 runs of 200
windows with delay steps of 0.1, 0.2, 0.3, 0.4, 0.5 and 0.8 sample and four
random symbol sets each (``lock_choice`` in the patched
``model/loop_gains.py``). The frozen model in ``model/`` has no lock
detector, and the patched copy follows this section bit for bit.

* In steady state, from window 100 on, the largest ``|e|`` was 32 and the
  rms at most 12.5. THRESH sits at twice that largest value, so noise
  alone does not clear LOCK. No run lost lock in steady state.
* After a step of 0.3 sample or more, the loop rings through zero with
  about 41% overshoot, and ``|e|`` stays at or below 64 for at most 5
  windows in a row before the last window above it, which is window 25 to
  32 at 0.3 sample, 30 to 33 at 0.4, 33 to 34 at 0.5 and 35 to 37 at 0.8.
  With COUNT 8, LOCK rises once, exactly 8 windows after that last window,
  so in window 33 to 40 at 0.3 sample and 43 to 45 at 0.8. In other words,
  LOCK says that the error has stayed within 1/16 sample for 8 windows,
  and it never rises during the ringing at these steps.
* COUNT 4 would set LOCK at the first zero crossing, near window 12, and
  lose it again, in 10 of the 24 runs.
* Small steps of 0.1 and 0.2 sample overshoot to about THRESH itself. In 2
  of 8 runs the error then stayed at or below 64 for 8 and 9 windows
  before the peak, so LOCK rose early (window 15) and was lost once before
  it rose for good. A COUNT of 12 would avoid that at four windows (512
  cycles) more lock time on every step. We keep 8 and state in the
  integration notes that a single loss soon after a small step is normal.

Each window is 128 cycles at the sustained rate, so LOCK rises about
4,200 to 5,800 cycles after a large delay step.

These figures come from the model's test signal, one period of 64 random
symbols repeated, so that every block is an exact circular shift and the
error sees no leakage at the block edges. Release 1.2 kept the reset value
0x8040, the bench ran its delay-step case at THRESH 128, and the
integration notes told the top to set THRESH to about twice the settled
``|e|`` of its own traffic.

Release 1.4 reset values
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 gives LOCKCFG the reset value 0xF110 (THRESH 272, COUNT 15), so
that LOCK works from reset on a periodic signal at the level and noise of
the testbench's traffic, and the bench's delay-step case runs at the reset
values. No register, field, address or behaviour changes. The figures come
from the patched ``model/loop_gains.py``, with the section's steps, the
default gains and decisions that carry no noise, at the testbench's
amplitude (24) and noise (uniform, within 4). ``lock-traffic`` gives four
symbol sets a step:

=================================== ======= ===== ==========================
Traffic                             Settled rms   THRESH and COUNT by the
                                    ``|e|``       rule
One period throughout               116     42.6  272 and 12 meet it
A new period every 48 blocks        688     101.5 none
New symbols in every block          1,306   282.8 none
=================================== ======= ===== ==========================

The settled ``|e|`` is the largest from window 100 on, and the rms the
largest of any run. In the model's 48-block traffic, a block that spans two
periods is not a circular shift of either, so each change of period reads
like an error of up to 0.7 sample. The testbench's case files change period
at the same places, but with the loop already settled: in the delay-step
case at the new reset value, stream 0 never loses lock.

The largest settled ``|e|`` grows with the number of runs, so the rule is
read over 40 symbol sets a step (``lock-seeds``, 240 runs), and asks that
LOCK rises in every run and that at most one run in a hundred locks falsely
(a loss after LOCK first rose) or sees no window above THRESH after a step
of 0.3 sample or more:

============ ========= ============= ========= ===============
THRESH/COUNT Periodic: Periodic:     Live:     Live: losses
             false     latest rise   runs with
             locks     (window)      a rise
64 / 8       238       199           43        67
272 / 12     7         42            221       659
272 / 15     3         45            195       450
============ ========= ============= ========= ===============

At 272 and 15 three periodic runs lock falsely, one more than the rule
allows, so 0xF110 does not meet it. Every step of 0.3 sample or more leaves
THRESH, and LOCK rises within 45 windows (about 5,800 cycles) after a step
of up to 0.8 sample, and after a small step at window 14 to 19. COUNT 12,
which the four-set table allows, gives seven false locks in 240 runs.
THRESH 64 is below the noise of this signal, so the old value loses lock in
almost every run.

The price is a coarser meaning. 272 is about a quarter sample, and on the
model's clean test signal (``lock``) LOCK now rises during the ringing
(from window 14 on) rather than once the error stays within 1/16 sample. A
top with a clean training signal can write 0x8040 back.

On live traffic, with new symbols in every block, no reset value works.
Each 64-sample block then holds the edges of symbols outside its own
window, and that leakage grows with the fractional delay, so a settled loop
and one still a quarter sample off give the same ``|e|`` in a single window,
and no THRESH and COUNT meet the rule. The loop itself still settles,
because its gains average over many windows. There the new default is
worse than the old one: LOCK rises in 195 of 240 runs and falls 450 times,
where THRESH 64 kept it low in all but 43. A top that runs live traffic
must therefore write LOCKCFG itself, as before, and COUNT 0 keeps LOCK at 0.
LOCK on live traffic needs the error averaged over several windows before
the compare, which is a change of behaviour and not part of this release.

Release 1.2's statement that the testbench's delay-step case sends new
symbols in every block was wrong. Its case files repeat one period of 64
symbols for 48 blocks at a time, with noise that the decisions do not
carry. The settled ``|e|`` of about 120 that it measured comes from that
noise at the bench's lower amplitude (24 against the model's 32).

The interface description gives the reset value of each release (0x8040
for 1.2 and 1.3, 0xF110 for 1.4), and the change's bench patch sets the
bench's reset value, drops the delay-step case's LOCKCFG write and checks
the windows above.

ECO
---

The change is implemented as a functional ECO on ``8_eco``, in the stage
``9_lock`` (``flow/9_lock.tcl``). The patched RTL, model and testbench are
built from ``eco/`` in a copy under ``build/lock``, where the testbench runs
and synthesis gives the netlist that the ECO is proved against. The stage
then:

#. Synthesizes the patch logic alone, in RVT, the highest of the three
   flavours that this flow uses (the kit's SRAM flavour is not in the
   flow's cell set or its Vt shares), from the same new RTL modules (the two detectors, the LOCKCFG
   and loss registers and the answer decode) and a small wrapper that
   takes the landing strobe from the loop's existing registers.
#. Adds its cells to the database, joins their inputs to the existing
   nets, and puts one multiplexer ahead of each of the 20 answer registers
   that change. No start cell is removed. Each register that the patch
   reads feeds it through one buffer of its own, placed at the most loaded
   net among the register's output and the repeaters behind it (an
   inverter where that net has the other polarity), so that a start path
   gains one light load and no long wire.
#. Makes the new flip-flops scan flip-flops and stitches them into the
   chains, so that the eight chains stay within one flip-flop of each
   other. The chains hold 12,454 flip-flops (six of 1,557 and two of
   1,556), and with 60 more the eight must end at two of 1,565 and six of
   1,564. Chains 0 and 1 take 8 new flip-flops, chains 2 to 5 take 7 and
   chains 6 and 7 take 8. Each chain takes its share as one run of new
   flip-flops, put in at the link of that chain that lies nearest to
   them. Every ASAP7 scan flip-flop drives the chain from QN, so a chain
   with an odd number of flip-flops inverts: chains 0 and 1 (1,565) invert
   and chains 2 to 7 (1,564) do not. A link farther than 10 um from the
   run gets a buffer at each end, so that the long wire loads neither the
   start flip-flop's functional net nor the new one's. The chain view, with
   lengths, order and inversion, is written again from the new layout, and
   the scan shift test reads it.
#. Joins each new clock pin to the nearest leaf net of the ungated tree (a
   net that no clock gate drives) that clocks registers alone, since the
   leaves of clock gates and macros arrive early by design, with at most
   four new pins a leaf. Each new scan enable pin takes the scan enable net
   of the nearest scan flip-flop.
#. Places the new cells in free sites near the cells they connect to,
   taking out the fillers there, moves no start cell, and fills again.
#. Times the design at SS and FF with the func constraints and the scan
   enable left free, with every start cell dont_touch and held in place,
   and repairs setup on new cells, aiming at 60 ps at placement for the
   routing to come, and hold where a path misses. New cells then go back to
   RVT wherever setup keeps 60 ps and hold 10 ps. New clock pins and
   buffers load existing nets, so the paths of their other sinks are timed
   again too, and sign-off holds every path to slack at or above 0.
#. Routes only the changed nets, with the M8 and M9 grid untouched, and
   times the design once more with the new extraction.

The new flip-flops and their clock pins join the ungated part of the tree,
as the other registers of ``tru_ctrl`` and ``tru_loop``. Setup and hold at
both corners, insertion and skew are measured again on the new database,
as are the loop latency (which
the change does not touch), the Vt shares, scan and IR drop. Its sign-off
configuration (``signoff/tru_lock.toml``) has the same limits, the patched
design and its netlist, holds pins, pin order, outline and placement and
the M8, M9 and V8 layers to ``8_eco``, and has goals on the cells added,
removed and moved and the nets rerouted. The estimate behind those goals
is in the run record of the ECO.

1.2 GHz speed grade
===================

A second grade runs the block at 1.2 GHz (833 ps). It implements release
1.2's function, the frozen RTL with the lock-detect change that make
applies from ``eco/``, and is closed flat on ASAP7 at the 1.0625 GHz
grade's outline and pin positions, so that either grade drops into the
same place in the modem top. Its sign-off configuration is
``signoff/tru_fast.toml``.

What changes
------------

The func clock runs at 833 ps with the same uncertainties and derates,
and shift mode stays at 10 ns. Every port budget keeps its interface's
share of the period (its 941 ps budget times 833/941), rounded up to the
next ps, and the scan ports take the spectra's budget in func mode, as in
the 1.0625 GHz grade.

============================= ============ ========== ======
Interface                     941 ps grade 833 ps     Share
============================= ============ ========== ======
Samples (``smp*``)            425 ps       377 ps     45.16%
Decisions (``dec*``)          470 ps       417 ps     49.95%
Spectra (``spec*``)           470 ps       417 ps     49.95%
Configuration and status      515 ps       456 ps     54.73%
Scan ports, func mode         470 ps       417 ps     49.95%
============================= ============ ========== ======

The macro power for the IR analysis is scaled to 1.2 GHz and rounded up,
to 0.68 mW for each 64x21 macro and 2.04 mW for each 128x64 macro.
Synthesis runs at 833 ps and may use SLVT cells as well as RVT and LVT,
where the 1.0625 GHz grade was synthesized with RVT and LVT only.

What stays
----------

The function is the same cycle for cycle. The loop latency stays at 101
cycles and release 1.2's testbench runs unchanged, so no path can be
eased by an extra pipeline stage. The die stays at 155.358 x 112.320 um
and the core at 151.038 x 108.000 um. The signal pins are placed from a
pin table (``flow/pins.tsv``) generated from the 1.0625 GHz grade's
handed-over layout, and sign-off's frozen check holds pins, pin order and
outline to that layout. The macros keep their places, and so do the
supply grid with its M8 and M9 straps, the eight balanced scan chains and
the clock gates on idle streams.

The limits stay too. Our clock check holds insertion to 350 ps and skew
to 80 ps at SS and FF, SLVT may take at most 28% of the cells, and the
static IR drop may reach 2%. Once the grade is closed, a Vt recovery ECO
as in release 1.0 brings it to at least 30% RVT. Release 1.0's closed
database was already 83% RVT, but with SLVT in synthesis the grade may
start below that floor, so here the ECO may have to reach it.

Timing budget
-------------

The period is 108 ps shorter. Run 7 closed the 1.0625 GHz grade with
+48.2 ps of setup slack at SS, but the grade implements release 1.2,
whose lock detector loads the gain registers and the integrator update.
Timed with the grade's constraints on the flow's parasitics, release
1.2's handed-over layout (``9_lock``) misses 833 ps by 101.6 ps at SS on
``u_ctrl.gain_ki0[4]`` to ``u_loop0.update_integ[6]``, and by 93.6 to
96.9 ps on the next four paths of the same filter. That is the starting
point, in RVT and LVT cells, since the 1.0625 GHz grade was synthesized
without SLVT.

The grade must close with the flow's own margins, not at zero. Setup
repair keeps 20 ps at SS on the flow's figures, which read the worst path
up to 16 ps below sign-off (runs 7 and 11), and hold repair keeps 5 ps,
with 58 ps of hold uncertainty at the SRAM inputs. The Vt recovery ECO
swaps a cell only where 30 ps of setup and 10 ps of hold stay. So the
worst class must gain about 101.6 + 20 = 122 ps on the flow's figures,
and more where the ECO is to recover cells on it.

=================== ======================== ======================= ===========================
Path class          ``9_lock`` at 833 ps, SS Target (flow, SS)       Means
=================== ======================== ======================= ===========================
Loop filter, gain   -101.6 ps, RVT and LVT   +20 ps                  SLVT on the path, gain
to integrator                                                        drivers, synthesis at
                                                                     833 ps
CORDIC              about +1 ps below run    +20 ps                  SLVT on the path
(``u_vector0``)     7 less 108 ps
Macro access        at least +50.5 ps at     +20 ps                  placement at the macro
                    941 ps, about 58 ps to                           pins, SLVT
                    find
Port paths          budgets 425 to 515 ps    at or above 0 in        register at the port,
                                             sign-off                offset from the mean
Hold, FF            +7.3 ps                  +5 ps in the flow       hold buffers, scan hops
                                                                     kept apart
=================== ======================== ======================= ===========================

SLVT is the main means. By the kit's SS Liberty a NAND2x1 falls in 37.2
ps as RVT, 27.9 ps as LVT and 22.5 ps as SLVT, so SLVT takes about 19%
off an LVT stage and 39% off an RVT one. The loop filter's path has about
700 ps of cells from clock to data, so SLVT on most of its stages covers
the 122 ps, and own drivers for the gain bits (run 7 estimated 30 to 40
ps) are the reserve. Synthesis at 833 ps may map to SLVT, but it does so
only on paths that its timing needs. The skew of the gated branch in
``u_loop1`` (23 ps with the derate, run 7) lies in the required time and
can only come back as skew.

The kit's typical view gives both macros 218 ps from clock to output,
which the doubled macro derate makes 240 ps late, 30% of the 805 ps left
after the uncertainty. No macro path was among run 7's five worst, so each
had at least 50.5 ps.

Port budgets count from the mean clock arrival at the registers. A port
register that clocks d ps after the mean has d ps less inside the block
for an output and d ps less hold margin for an input, and one that clocks
early the reverse. The tree's skew (32 ps at SS in run 7) bounds d, and
every port path is timed in sign-off with its own register's arrival.
The time inside the block goes from about 450 to 390 ps for a sample
input and from about 400 to 345 ps for a spectra output.

Hold does not depend on the period, but faster cells shorten short
paths. Two classes are tight at FF: the ``cfg_data`` inputs into
``u_ctrl.command`` (minimum input delay 0 from the mean arrival), and the
scan hops, one QN wire to the next SI with no logic. An SDFHx1 takes 45.0
ps from clock to QN as RVT and 32.3 ps as SLVT at FF, and its SI hold
requirement rises from -6.4 to -1.0 ps, so a hop between two SLVT
flip-flops has about 18 ps less hold than between two RVT ones. Hold
repair with its 5 ps margin pads them, and sign-off's slack check at FF
in both modes measures the result.

Vt shares
---------

SLVT may take at most 28% of the cells, about 16,000 of the grade's
57,000, tree buffers included. Every stage's Vt share is checked, so a
run that needs more stops there. The closed database must keep at least
30% RVT before the ECO too, so that the floor does not rest on the ECO,
which only swaps where the margins above stay. The ECO's TT leakage goal
in ``signoff/tru_fast_eco.toml`` is the closed database's sign-off
figure, entered before the ECO is signed off.

Macros
------

The macros stay at the places that ``flow/settings.tcl`` gives them, the
four 64x21 sample rings in the west column with their pins facing east
and the two 128x64 spectra buffers near the east edge with their pins
facing west. The floorplan check holds their column, side and pin
orientation, and the grade's settings do not change them. A move would
be a change to ``flow/settings_fast.tcl`` with its reason, after which
taps, the IR drop and the macro paths are checked again.

IR drop
-------

The scaled macro power and the faster clock raise the static drop
roughly in proportion to the frequency, from 1.28% at 941 ps (run 12) to
about 1.45% at 833 ps against the limit of 2%, which sign-off's IR check
on the grade's layout measures. A top level that carries this grade may
then add only about 0.55% in its own grid, against 0.7% for the 1.0625
GHz grade, so the grade drops in unchanged in its outline and its signal
and supply pins, while the top sets the clock, port budgets and IR share
for the grade that it carries. The integration notes give both grades'
figures.

What else stays
---------------

The flow's margins stay as above. The database handed over is the Vt
recovery ECO (``8_eco``). The power check runs the bench's workload with
its clock at 833 ps.

Spare cells and metal fixes (release 1.4)
=========================================

Both grades' handed-over databases (``9_lock`` at 941 ps and the 1.2 GHz
grade's ``8_eco``) carry no spare cells, so a fix after tape-out would need
new base layers. Release 1.4 adds spare cells to both, in a placement ECO
stage that changes neither the placement of any start cell nor the clock
tree, the scan chains or the M8 and M9 grid, and then makes its first fix,
the LOCKCFG reset value under Threshold and count, in metal alone on each
spare base. Both grades get the same spares and the same fix, so they stay
one function at one footprint.

Spare groups
------------

The spares come in groups of 16 cells, all RVT, which leak least and count
towards the RVT floor, never towards the SLVT cap:

============ ===== ======= ==================================================
Cell         Count Sites   Use in a fix
INVx1        2     3       inversion, and the select of the mux
BUFx2        1     5       repeater on a long new wire
NAND2x1      2     6       logic
NOR2x1       2     6       logic
AND2x2       1     6       a clear or enable term
OR2x2        1     6       a set term
XOR2x1       1     12      parity and compare
AO22x1       1     9       2:1 mux with one of the inverters, as ASAP7 has no
                           mux cell
SDFHx1       2     25      a register, which a fix can also stitch into a scan
                           chain
ICGx1        1     18      a clock gate
TIEHIx1      1     3       a constant 1 for a fix
TIELOx1      1     3       ties the group's inputs
============ ===== ======= ==================================================

A group takes 142 sites (7.7 um of row). Its TIELOx1 drives every input
of the group (32 pins), the clock pins of both flip-flops and of the clock
gate included, so that the spares load neither the clock tree nor the
scan enable and hold their outputs at a constant. Outputs are left open.

There are 40 groups, 640 cells, which is 1.12% of the 56,967 standard
cells of ``9_lock`` and 1.11% of the 57,809 of the grade's ``8_eco`` (taps
and fillers not counted). Both databases have far more free room than
that: fillers cover 376,703 sites of ``9_lock``, and 3,200 of its gaps are
25 sites or wider, the width of a spare flip-flop.

Placement
---------

The groups sit on a grid of 8 columns and 5 rows over the core, one group
at the centre of each cell of the grid, 18.9 um apart in x and 21.6 um in
y. A grid point inside a macro's 2 um halo moves in x to the nearer side of
the halos around it, merged where they touch. That happens to three points
of the column over the spectra buffers, whose halos touch, and all three
go to their west side (x = 116.48 um), where the buffers' read logic is.
The sample rings in the west column are narrow (5.5 um) and miss every
grid point.

A group's cells take free sites by query. A free site is one that a filler
covers, so taps, macros, halos and the start cells are never touched. The
stage collects the runs of filler sites in the rows around the grid point,
and puts each cell, largest first, in the run nearest to the point that
still has room for it, at the run's end nearest to the point. The cell
takes the row's orientation, the fillers under it are removed, and the
sites that those fillers covered beyond the cell are filled again, with the
flavour of their left neighbour as in the fill stage. No start cell moves.

From any point of the core, the nearest grid point is at most 14.4 um away
(half the diagonal of a grid cell), and a group's cells lie within a few
um of their point, so every register has a spare of every type within
about 20 um. The stage measures and reports the largest distance from a
register to the nearest group. At 833 ps, 20 um of M2 to M4 costs a fix
about 10 ps, which the fix's timing below must leave room for.

Routing the ties
----------------

The 40 tie nets are routed by the incremental router, with the start
database's wires as its usage, on M2 to M7. The router keeps the other
wires but may move a few neighbours to make room, so the estimate is 40
new nets and up to 10 moved nets a group, 440 nets rerouted, and the
sign-off goal is twice that. M8, M9 and V8 carry only the supply grid and
do not change.

Sign-off of the spare bases
---------------------------

``signoff/tru_spare.toml`` and ``signoff/tru_fast_spare.toml`` carry each
grade's limits and hold placement, clock tree, pins, pin order and outline
to the start database, with goals of exactly 640 cells added and the nets
rerouted above. The spares are a little leakage (640 RVT cells), which
moves the Vt shares by about 0.1 point towards RVT. Every own check runs
on both spare bases, and each writes a spare table (instance, cell, group,
place) as part of its hand-off.

Metal fixes
-----------

A metal fix changes only the signal wires of M2 to M7 and the vias V1 to
V6, where V1 lands on the cells' M1 pins: the base layers, that is every
cell, its place and the fill, stay as they are, and so do V7 (which
carries only the supply) and M8, M9 and V8. A fix therefore uses spare cells and
reconnects existing ones, and never adds, removes, moves or resizes a
cell. It is made as a scripted stage on the spare base:

#. The new RTL is synthesized, and the change's logic is written as a
   small patch between existing nets and the registers whose next state
   changes. The equivalence check against the resynthesized netlist, and
   the RTL check against the new design, prove the result.
#. Each gate of the patch is mapped onto a spare of its type, the nearest
   free one to the register that it drives, found by query.
#. The pins are reconnected: the spare's inputs leave the tie net and join
   their nets, and the register's input moves to the spare's output. A
   signal that the patch takes from a buffer tree (the reset, say) is
   tapped at the leaf net of that tree nearest to the spare, never at the
   tree's source or a trunk, so that no shared path takes the new load.
#. The wires of every net whose pins changed are removed, and the
   incremental router routes them again, on M2 to M7.

The fix is signed off in a configuration of its own with the grade's
limits, holding base layers, pins, pin order and outline to the spare
base and the V7, M8, M9 and V8 layers, with goals of no cell added, removed,
moved or resized and a ceiling on the nets rerouted of twice the fix's
estimate. Equivalence and the RTL check use the new RTL, the bench
catches the fix's planted fault (the old behaviour), and every own check
runs on the result. Its database becomes the grade's hand-off.

The LOCKCFG fix
---------------

The fix changes LOCKCFG's reset value from 0x8040 to 0xF110, which sets
bits 4, 8, 12, 13 and 14 and clears bit 6. The 10 other bits keep their
logic. Each LOCKCFG bit is a scan flip-flop whose next state, under rst,
already takes the old reset value, so a set bit needs an OR2x2 of its
present next state and rst, and the cleared bit an AND2x2 of its next
state and rst inverted by an INVx1. The patch is synthesized from that
description onto the spares' types alone and needs seven spares: five
OR2x2, one AND2x2 and one INVx1. The 16 registers lie within about 11 x 14
um at 941 ps and 7 x 6 um at 833 ps, and every group holds one OR2x2, so
four of the OR2x2 come from neighbouring groups, 10 to 30 um from their
registers.

rst is taken from the leaf net of the reset tree nearest to each spare,
with rst's polarity. The nets that change are the six old next-state nets,
the six new ones, the inverter's output, up to six reset leaves and up to
seven tie nets, 26 at most, and the router may move a few neighbours, so
the estimate is 30 nets rerouted and the goal at most 60.

An OR2x2 takes 40 to 57 ps at SS, its driver slows by about 20 ps on the
new load, and new wire costs about 1 ps a um, so a changed register's
next-state path or reset path loses about 60 ps with a spare 10 um away
and 90 ps at 30 um. The registers start with about 110 to 135 ps of setup
slack at 833 ps, so the fix must keep its farthest spares within about
30 um, which the grid gives. Hold at FF on the changed paths gains from the
added gate, and the reset leaves are far from the synchronizer, but both
are measured rather than assumed: the stage reports setup and hold at the
changed registers' D pins, and sign-off's slack check holds every path in
both modes at both corners.

The bench of the change reads the new reset value back, runs the
delay-step case at the reset values and checks that LOCK rises from reset
before the step and again within 45 windows of the step's first window
above THRESH, runs every lock test of release 1.2, and fails when the old
reset value is planted back (a sign-off fault).

Averaged lock detection (release 1.5)
=====================================

Release 1.4 found that LOCK says nothing on live traffic, the modem's normal
state. With new symbols in every block, one window's error is dominated by
the leakage of symbols from outside the block, so a settled loop and one a
quarter sample off look alike in a single window. The loop itself settles
because its gains average over many windows. Release 1.5 makes the
detector do the same: it judges a leaky average of the signed error instead
of one window's error, so that LOCK works from reset on live traffic and on
the periodic signal alike. The behaviour at the registers is specified in
the interface description, under Lock detection. No address or field
position changes and no field is added. LOCKCFG's reset value becomes
0xE020 (THRESH 32, COUNT 14).

The average
-----------

The detector takes each window's error ``e`` at the edge at which ``ERROR``
takes it, frozen or not, as before. The error is first limited to
``L = 3 THRESH``, and the limited value ``x`` goes into a sum:

.. code-block:: text

   S = S - floor(S / 16) + x
   A = floor(S / 16)

``S`` holds 16 times the average, so the average spans about 16 windows
(a window's weight halves in 11). Both floors are arithmetic shifts, which
round towards minus infinity, and bias ``A`` by half a unit at most. With
``|x| <= L`` the sum stays within ``16 L`` by induction, since
``S - floor(S / 16)`` is at most ``15 L`` plus a fraction when ``S`` is at its
bound. With THRESH 4095, L is 12,285 and ``16 L`` is 196,560, which fits in
19 signed bits. A constant ``x`` brings ``S`` to ``16 x`` when ``x`` is positive and
to a value from ``16 x`` to ``16 x + 15`` when it is negative, because the floor
of a negative sum stops the last steps short. The longest run at the
largest error, ``e = -32768`` in every window at THRESH 4095, brings ``S`` to
-196,545 and holds it there, and ``e = 32767`` brings it to 196,560, so the
sum needs no saturation. ``A`` then lies within ``L`` and fits 15 bits.

The average is judged at the next edge, from the registered sum, so the
compare does not follow the limit and the adder in one cycle. There the
run count and LOCK change as follows:

============================ ============= ====================================
``|A|``                      Run count     LOCK
At or below THRESH           up by 1, to   set once the run count reaches
                             15 at most    COUNT (COUNT 0 keeps it low)
Above THRESH, at most        0             unchanged
2 THRESH
Above 2 THRESH               0             cleared, and LOSS counts if it was
                                           set
============================ ============= ====================================

So LOCK rises as before, on COUNT judgements in a row within THRESH, but it
falls only when the average leaves twice that. Clears (``rst``, a SLOPE
write, a CTRL write with the stream's EN at 0, or a restart) set ``S``, the
judge strobe, the run count and LOCK to 0, as does a disabled stream. A
clear at the edge at which a window is averaged or judged wins, so that
window is not judged. A GAIN write and FREEZE do not clear the average.
The window still lands, at the edge that the interface description gives
for a GAIN write next to an update. Traffic that switches between the periodic signal and live traffic
needs nothing of its own: each window enters the average with its own
error, and the average of the new traffic takes over within about 16
windows.

Why a limit and two levels
--------------------------

The rule of release 1.4 asks, over 40 symbol sets for each of the steps
0.1, 0.2, 0.3, 0.4, 0.5 and 0.8 sample (240 runs), at the default gains,
that LOCK rises in every run and that at most one run in a hundred locks
falsely (a loss after LOCK first rose) or sees no average above THRESH
after a step of 0.3 sample or more. Release 1.5 reads it on both traffics
of the testbench's level and noise, and adds live traffic without a step,
where LOCK must rise once and stay. Three detectors were tried in turn,
each the answer to what the previous one showed. For each the table gives
the best THRESH and COUNT by the rule over both traffics (for the last
detector the reset values), with the number of runs that lose lock falsely
and that miss a large step:

=========================================== ============ ============= =========
Detector                                    THRESH,      Periodic:     Live:
                                            COUNT        false, missed false,
                                                                       missed
One window's ``|e|`` (release 1.4)          768, 15      0, 112        113, 36
Leaky average over 16 windows               120, 15      10, 46        50, 38
The same of the error limited to 3 THRESH   104, 15      2, 39         53, 59
Limited average, LOCK cleared above         32, 14       0, 0          1, 2
2 THRESH
=========================================== ============ ============= =========

THRESH was searched from 8 to 1,024 in steps of 8 with every COUNT, and the
best pair is the one whose largest count of the four is least. For the
last detector 13 pairs meet the rule, from THRESH 8 to 32 and COUNT 12 to
15, and THRESH 8 and 16 give the least largest count (1). THRESH 32, the
top of that range, misses two live steps but leaves the settled averages
the most room. There, over seeds 1 to 80, the settled periodic ``|A|`` stays
within 27, below THRESH, and the live one within 55, 9 below 2 THRESH,
while at THRESH 16 and 8 the live one reaches 31 and 16, one below 2 THRESH
and on it. COUNT 12 to 15 tie at THRESH 32, and 14 keeps a window of margin
either way.

The plain average fails on live traffic because the leakage has a long
tail. A settled loop's ``|e|`` has a median of about 100 at a delay of 0.3
sample but reaches 850 in one window in a thousand, and one such window
moves a 16-window average by 53. Limiting the error bounds that pull to
L/16. The limited average still loses lock falsely, because
the settled ``|A|`` and the peak of ``|A|`` after a large step overlap. At
THRESH 32, over seeds 1 to 80, a settled live run reaches 55 from window 100
on, while a step of 0.3 sample or more lifts the average above 32 in all
runs but two (whose peaks are 27 and 31). One level cannot separate them,
so LOCK rises on THRESH and falls on 2 THRESH. With 8 windows (a shift of
3) 23 pairs meet the rule, and 96 with COUNT 15 misses nothing, but only at
THRESH 88 to 120, so LOCK would judge the average to about 3/32 sample
rather than 1/32. With 32 windows the average rose too slowly to see the
smaller large steps.

At the reset values the rule's figures, from the patched
``model/loop_gains.py`` (``lock-seeds``), are:

=============================== ======== ======== ======= ===========
Run set                         Runs     False    Missed  Latest rise
                                         locks    steps   (window)
Periodic, seeds 1 to 40         240      0        0       70
Live, seeds 1 to 40             240      1        2       80
Live without a step, seeds 1    40       0        none    13
to 40
=============================== ======== ======== ======= ===========

The two missed live steps are as many as the rule allows in 240 runs.
Without a step every live run rises once and stays.


On seeds 41 to 80 the same values give no false lock and no missed step
on either traffic (latest rise at window 70 periodic and 67 live), and live
traffic without a step again rises once and stays in all 40 runs.

The integration notes recommend no other gains, and the plan names kp 2,
ki 8 as the other stable pair. There the loop removes most of a step within
a few windows, so the limited average often stays within THRESH: LOCK rises
in every run and never falls falsely, by window 23 (periodic) and 30
(live), but 37 periodic and 43 live steps of 0.3 sample or more never lift
the average above THRESH. In none of those periodic runs was LOCK set while
the loop's slope was more than a quarter sample from its final value.
Release 1.4's value 0xF110 on the new detector misses 160 periodic and 150
live steps, because its limit of 816 lets nothing but the largest steps
reach 272, so a top that wrote 0xF110 itself must move to the new value.

What LOCK means now
-------------------

In none of the model's periodic runs that step from reset was LOCK set
while the loop's slope was more than a quarter sample from its final value,
but on other periodic signals it can rise during the loop's overshoot,
about 0.3 sample from it. On live traffic the loop does not settle that
closely. Its slope wanders around its final value by up to 0.17 sample
(rms) from window 100 on, with single excursions of 0.4 sample, and the
leakage biases that value, so LOCK there says that the loop is as settled
as the traffic allows, and that the average of its error has stayed within
1/32 sample for 14 windows. LOCK rises about 14 windows after the average
settles, which is within 80 windows of a step of up to 0.8 sample on live
traffic and within 70 on the periodic signal, against 45 for one window's
error in release 1.4. A top with a clean training signal that wants the old
meaning writes COUNT and THRESH as before, and LOCK then falls above 2
THRESH.

LOCK is slow to fall. From a settled average, the error must sit at the
limit for 18 windows in a row before the average passes 2 THRESH, while the
loop removes a step in about 10. A delay step after LOCK has risen
therefore rarely clears it (``lock-after``, a step at window 100 of 300 over
40 symbol sets): on the periodic signal LOCK fell in 33 of 40 runs after a
0.8-sample step, 29 to 37 windows after it, in 5 of 40 at 0.5 sample and
in none at 0.3 and 0.4, and on live traffic in 2 of 40 at 0.8 sample (34
and 47 windows after it) and in none at smaller steps. A second way to
fall, on N judgements in a row above THRESH, was tried in the model and not
kept. It catches every periodic step of 0.3 sample or more at N 10, but
then 39 of 480 live runs lose lock falsely from reset, and 10 still at N
15, because the settled live average stays above THRESH for long
stretches. So on live traffic the detector can tell that the loop has
acquired, but not that a settled loop was disturbed by less than about a
sample, and a top that needs to know of a step must learn of it elsewhere
or clear the detector with a SLOPE write.

The cost
--------

The change needs, for each stream, the limit (an adder for 3 THRESH, two
17-bit compares and a 15-bit multiplexer), the 19-bit sum with its
three-input adder, the two compares of ``|A|`` and the next-state logic of
the run count and lock flag. Both streams share the LOCKCFG decode. The patch synthesizes, in RVT alone, to 967 cells, of which 40 are flip-flops
(the two 19-bit sums and the two judge strobes), 38 full adders and 66
majority gates, and 238 are inverters, most of them for register values
that arrive as QN. Each register bit that the patch reads gets one tap
buffer, about 130, and scan links and timing repair add some 50 more, so
the estimate is 967 + 130 + 50, about 1,150 cells added. Synthesized
for area, with its ports untimed, the patch put about 40 levels of logic
between LOCKCFG and the sums, so the ECO synthesizes it against a 700 ps
clock with its ports timed as the registers and their tap buffers drive
them, and it grows to 1,309 cells. The stage then adds 1,442 cells at
941 ps and 1,488 at 833 ps, within the goal of twice the estimate.

The run counts, lock flags, loss events and LOCKCFG keep their registers,
and the patch drives their 28 D pins. Their old next-state logic stays in
place without loads, because the ECO removes no cell. LOCKCFG's 16 D pins
move, the reset value's included, so the release 1.4 metal fix's seven
spares on LOCKCFG are among the cells left without loads. Only bits 4, 5,
8 and 12 change their reset value, and the other 12 D pins move to new
logic of the same function. That costs about 30 cells and 12 nets, and
keeps the wrapper free of a per-bit list of the reset values.

The spares cannot carry the change. The 40 groups hold 80 flip-flops, 40
XOR2 and no full adder or majority gate over the whole core, and the patch
needs 40 flip-flops and 104 adder cells beside the lock registers,
where at most four groups lie within 20 um. So the change is a functional
ECO with new cells, as in release 1.2, and every spare that is free on
``11_metal`` stays free and in place for the next metal fix.

The new cells go beside the lock registers and the loop's ERROR registers
that they read, in free sites. The nets that change are the new cells'
(about 1,150), the 28 D-pin nets, the tapped register nets and a few scan
links, and the router may move some neighbours, so the estimate is 1,400
nets rerouted. The sign-off goals are twice the estimates: at most 2,300
cells added and 2,800 nets rerouted, with no cell removed or moved.

The ECO
-------

The change is a functional ECO on each grade's handed-over database
(``11_metal``), in the stages ``12_live_place`` and ``12_live``, made as in
release 1.2 (under Lock detection, ECO): the patch logic is synthesized
alone in RVT from the change's own modules (``tru_lock_average`` and
``tru_lock_state``) and a wrapper (``flow/12_live_patch.v``), its inputs tap
the registers that it reads, its 40 flip-flops become scan flip-flops on the
nearest leaves of the ungated tree and join the chains so that the eight
stay within one flip-flop of each other, the new cells take free sites
beside the cells they connect to, and only the changed nets are routed
again, with M8 and M9 untouched. The timing target is each grade's slack on
``11_metal``: no worse worst setup slack at SS or hold slack at FF in either
mode. The longest new paths end at the sums: from ``ERROR``'s registers
through the limit compares, the multiplexer and the three-input adder, and
from LOCKCFG's THRESH bits through the adder of 3 THRESH ahead of the
same compares, some 20 to 26 gates. At about 37 ps a gate at SS in RVT
that is more than the 685 ps that 833 ps leaves after the clock-to-output
time, setup and uncertainty, so the stage's repair must size or lower the
Vt of the new cells on these paths, within the SLVT cap. The judgement
reads the registered sum and is about 15 gates.

The 40 new flip-flops join the chains five each, so that the chains of
1,565 and 1,564 flip-flops become two of 1,570 and six of 1,569. Every
ASAP7 scan flip-flop drives the chain from QN, so chains 0 and 1 stop
inverting and chains 2 to 7 start to.

Each grade's ``12_live`` is signed off in its own configuration
(``signoff/tru_live.toml`` and ``signoff/tru_fast_live.toml``) and becomes
its hand-off, with the views, the spare table and the own checks.

The bench
---------

The change's bench reads the reset value back, runs the delay-step case on
the periodic signal at the reset values, runs a live-traffic case (new
symbols in every block, from a generator with a stated seed) with a delay
step, where LOCK must rise from reset and again after the step within the
windows above and must not fall after it, and runs every lock test of
releases 1.2 to 1.4 against the averaged detector. A detector that judges
one window's error, as release 1.4 did, is its planted fault.

Power revision (release 1.6)
============================

Release 1.6 is a power revision of the 1.0625 GHz grade: release 1.5's
function, cycle for cycle at every port, with less clock and register
power, implemented anew from its RTL at the grade's outline, pins and
macro places, as the 1.2 GHz grade was. If its Vt recovery ECO signs off
and meets the goals below, it replaces ``12_live`` as the grade's hand-off.
The 1.2 GHz grade stays as it is. The RTL changes live in
``eco/power/``, applied after ``eco/``, ``eco/metal/`` and ``eco/live/`` to
a copy of their own, and release 1.5's bench and model judge the copy
unchanged.

Where the power goes
--------------------

Sign-off's power of ``12_live`` on the workload at TT, with both streams,
with stream 1 idle and with both idle (run 17 and the measurement of run
19):

======================= ========== ============== ==========
Figure (mW)             Both       Stream 1 idle  Both idle
======================= ========== ============== ==========
Clock network           4.519      3.433          1.194
Registers               11.352     7.650          1.529
Logic                   4.885      2.834          0.082
Standard cells          20.756     13.917         2.805
Macros                  19.137     15.832         12.515
Total                   39.893     29.749         15.319
Leakage, TT (in total)  0.817      0.822          0.832
======================= ========== ============== ==========

The registers are the largest part that we can change. Per bit, a flip-flop
whose clock runs on every edge takes 0.7 to 1.3 uW on the workload, and one
behind a closed gate about 0.12 uW, as the write queue's entries show. The
groups that take most are the delay lines of the two FFTs, which shift
every word on every edge of their gate's clock, and the cross-spectrum's
even-bin stores, whose entries have enables but no gate, because synthesis
adds gates only on the free clock:

=================================== ====== ======= ==========
Register group                      Bits   mW      uW per bit
=================================== ====== ======= ==========
``u_fft`` delay lines, stages 1-3   1,568  1.858   1.18
``u_fft`` delay lines, stages 4-6   196    0.243   1.24
``u_dec_fft`` lines, stages 1-3     1,280  1.216   0.95
``u_dec_fft`` lines, stages 4-6     268    0.269   1.00
``u_xspec0/1.even_store``           1,280  0.920   0.72
``u_ctrl`` event counters           208    0.266   1.28
``u_ramp.data_line``                175    0.208   1.19
FFT valid and stream lines          304    0.209   0.69
=================================== ====== ======= ==========

The FFT gate is open in 55% of the cycles on the workload, and within that
time ``valid`` is high in 97% of them, so the pipelines' data registers
would gain almost nothing from being held while ``valid`` is low. The
clock network's 4.52 mW is 1.77 mW of the buffers' internal power, 2.67
mW of the clock nets' switching, which includes every register's clock
pin, and 0.08 mW in the 88 gates and the buffers' leakage. The tree is 386
SLVT BUFx12f and about 140 others.

Candidates
----------

=============================================== ============= ============================ ==============
Candidate                                       Saving (mW)   Cost                         Chosen
=============================================== ============= ============================ ==============
Circular delay lines of 8 words or more         2.4           read multiplexers, one       yes
                                                              pointer a line
Gates on the stores' entries and lines'         0.8, and the  their stream's condition in  yes
entries (synthesis)                             lines' gates  the enable
Gates for groups under eight bits               under 0.1     one gate per 4 to 7 bits     no
Data registers held while ``valid`` is low      under 0.05    an enable on every pipeline  no
Delay lines of 4 words or fewer circular        0.05          as above, for 2 to 4 words   no
Delay lines' inverters                          in the lines  QN polarity kept             no
Clock tree buffers in LVT or RVT, smaller       0.2 to 0.35   insertion up by about 30%    no
Event counters gated on their events            0.2           16-bit gate enables          (by synthesis)
Spectra macros' clock gated while empty         up to 6 (by   macro clock timing, a gate   no
                                                the model)    on the macro leaves
=============================================== ============= ============================ ==============

Gates for groups under eight: synthesis leaves 270 bits in small sets in
the revision, most of them counters and flags that
change often, so a gate per set saves little over its own clock pin. The
short delay lines (4, 2 and 1 words) clock all of their words on every edge
either way, and a circular line of 4 saves two words' clock pins against
three gates and a pointer. The inverters of the delay lines come from the
QN flip-flops, whose polarity synthesis keeps so that the RTL check can
pair the registers. In a circular line an entry's inverters switch only
when the entry is written, so that saving comes with the lines. The clock
tree's buffers are SLVT because the tree builder chose them to meet the
insertion limit, and the revision's gates raise the insertion (below), so
slower buffers would bring it close to 350 ps. The event counters were not
gated by synthesis in release 1.5, and their 0.27 mW is too small to
justify our own gate in the RTL, but the revision's synthesis gates them
(below).

The memories' model charges an energy on every clock edge, whatever the
chip enable, so by the model the two spectra macros take about 6 mW even
with both streams idle. A real memory's chip enable takes most of that
energy, so a clock gate on the macros would save much less in silicon than
the model says. The revision leaves the macros' clocks as they are, and any
such saving would be reported apart as the model's estimate and not
counted toward the goal.

Circular delay lines
--------------------

A stage's delay line of DELAY words becomes DELAY - 1 entries written in
turn by a pointer, and one output register. On each edge the entry under
the pointer takes the new word, and the same edge moves the entry's old
word, written DELAY - 1 edges earlier, into the output register, so the
word leaves the line DELAY edges after it came in, as in the shifting line.
Only the written entry and the output register are clocked. The lines of
8, 16 and 32 words in the main FFT (stages 3, 2 and 1) and in both
decision lanes become circular: 7, 15 and 31 entries.

The pointer counts 0 to DELAY - 2 and wraps. ``rst`` sets it to 0 and
nothing else, because the line holds no valid word after a reset either:
every word that the butterfly reads while ``valid`` is high was written by
a beat of the same or the previous block. The pointer and the output
register run on the stage's gated clock, and the entries are written only
on the edges that the gate passes (below), so while the gate is closed the
line stands, as the shifting line did. After a reset a stage's output differs from the
shifting line's for up to 2 DELAY edges, because a word read in the first
DELAY edges goes back into the line with the butterfly's difference, and
only at positions whose ``valid`` is low, so nothing reaches a port.

The read is a multiplexer of DELAY - 1 entries ahead of the output
register, so the butterfly still starts from a register and its path does
not change. The multiplexer path starts at the pointer and takes a full
cycle. On the first layout the 31-way multiplexer of the main FFT's stage
1 is the longest, with 588 ps of logic in eight cells after the pointer's
122 ps and +158 ps of slack at SS, so this structure would keep only about
50 ps at the 1.2 GHz grade's period. The entry enables are a decode of the
pointer in five cells, 412 ps after the pointer's output, which keeps +262
ps to each entry's gate.

Gates beside the stream gates
-----------------------------

Synthesis gates the register sets that share an enable, eight to 32 bits
a gate. For the revision it also gates registers on the free clock that
have a synchronous reset beside their enable, which it left ungated in
release 1.5: the 13 event counters and two loss counters, GAIN, LOCKCFG,
the lock averages, the loops' accumulators and error registers, the status
output word and a few step counters, 34 gates for 550 bits.

A gate behind an RTL gate would take the RTL gate's output as its clock,
and the tree would have two gate levels there. The first layout was built
that way, with 242 gates behind the stream and FFT gates: the insertion at
SS rose from 270 ps to 342 ps after the tree and 322 ps once routed, and
because the tree builder balances every sink against the latest, the
clock network took 5.21 mW on ``7_final`` against 3.91 mW with the same
gates unbalanced. So the revision puts no gate behind another. The
circular entries and the even-bin stores run on the free clock, with their
gate's condition (its enable, or ``rst``, which forces every gate open) in
their own enable, so that their gates hang on the free clock beside the
stream gate, and each entry's gate passes an edge exactly when the stream
gate and the entry's enable both would. The other register sets behind the
RTL's gates that synthesis could gate (the sample side's hold registers,
the CORDIC's x, y and angle, the cross-spectrum's C and held word, the
ramp's slope) keep their enables' multiplexers, as in release 1.5, and the
flow names them to synthesis. That gives 340 gates for 6,676 bits (83 for
2,158 in release 1.5) and 48,801 cells against 52,733, because the
enables' multiplexers go. The insertion is 287 ps at SS and 172 ps at FF
once routed, 18 and 9 ps more than ``12_live``'s, with 40 ps of skew. The
modem top reads it from the block's timing models, as it reads any
block's. The clock tree stage still builds gated nets deepest first,
should a gate ever sit behind another.

Each gate is placed by global placement beside the registers that it
drives, and the tree builder puts a small tree below it. A gate's enable
must arrive before its clock pin's edge, about 60 ps ahead of its
registers' clock, which the enable's path loses at SS. The entry enables
are the pointer's decode and the stream's condition. A write to GAIN or
LOCKCFG reaches its gate's enable well within the cycle (+282 and +202 ps
on the first layout). At FF the enable's hold is against the gate's own
clock, which is earlier than the registers', so hold at the gate is easier
than at its registers.

Scan
----

The flow's scan stage ties every gate's test enable to ``scan_en``, those
from synthesis included, so in shift mode every gate is open and the
chains shift through every entry. The 40 spare gates are the exception,
with every input tied low, so a metal fix that uses one must move its test
enable to ``scan_en``. In capture at speed each gate follows
its enable. The eight chains stay balanced within one flip-flop.

What the bench exercises
------------------------

Every bench run that sends a block wraps each circular line's pointer,
every 7, 15 and 31 edges, so every entry and its gate are written and
read. The RTL gates close and reopen in the idle, pause, missing and
restart runs, and the stream gates with them. The even-bin stores are
written in every window. Release 1.5's bench and model are unchanged and
judge the revision, and a trace compare of the two RTLs' ports in every
cycle of every run shows that the revision is release 1.5 cycle for cycle.

Some of it only other runs can see. In two states a circular line equals
the shifting one from any start value of its pointer, so only the
four-state run of the revision's copy sees the pointer's reset, and the
pointer without it is that run's planted fault. The equivalence checker
proves the placed netlist against the revision's RTL, and sign-off's
equivalence and RTL checks prove the final netlist. The gates' enables at
speed are judged by sign-off's gate-level runs and timing, the chains by
the scan shift run on each layout, and the loop latency on the RTL and on
the final netlist.

Goals
-----

The estimate from the per-bit figures above is a saving of 3.5 mW (2.9 to
4.1) on the workload: 1.49 mW in the main FFT's lines, 0.95 mW in the
decision lanes', 0.8 mW in the even-bin stores, about 0.5 mW in the clock
tree below the new gates, less about 0.2 mW for the read multiplexers.
That is 17.3 mW (16.7 to 17.9) of standard-cell power against 20.756 mW.
The estimate leaves out what the layout adds (about 800 more hold buffers,
more clock buffers below the new gates, and the gates themselves) and
the free-clock gates above, which save about 0.6 mW. The goals are:

* standard-cell power (sign-off's clock, register and logic figures) on
  the workload at TT at most 17.3 mW, the estimate, 17% below ``12_live``,
* no higher than ``12_live``'s with stream 1 idle (13.917 mW) or with both
  idle (2.805 mW),
* total power, macro power and TT leakage reported before and after,
* worst setup slack at SS and hold slack at FF, in both modes, no lower
  than ``12_live``'s (+20.6 and +6.3 ps), and every mission target of the
  grade.

Implementation
--------------

The revision is synthesized from its copy and implemented anew with the
1.0625 GHz grade's flow and settings: the same die and core, macro places,
power grid and pins (from the grade's pin table), scan swap and stitch.
The 640 spare cells go in with the placement: the 40 groups start on the
spare bases' grid points, tied as there, and detailed placement legalizes
them with the design. Then the clock tree with one gate level as above,
repair, routing, ``7_final`` and the Vt recovery ECO ``8_eco``, the
hand-off candidate. Sign-off runs on both in their own configurations.

Timing models (release 1.7)
===========================

A modem top reads each handed-over database as a hard macro: its LEF, and
a Liberty model for each corner and mode that it times. Up to release 1.6
the models came from ``write_timing_model``, which writes one library per
session with the late arcs only, sets the block's derates aside while it
measures and gives the input constraints no slew axis. A top therefore had
to hold the block to its budgets rather than to the models' slack, and
could not trust hold at the block's outputs, the scan hop between two
instances included. Release 1.7 replaces these models with our own. The
netlists, layouts and sign-off figures do not change.

What the tool gives
-------------------

============================================ ======================== ==============
Needed in the model                          ``write_timing_model``   Own writer
============================================ ======================== ==============
Late clock-to-output arcs, output-load axis  yes                      yes
Early clock-to-output arcs                   no                       yes
Setup and hold with the block's derates      no (set aside)           yes
Input-slew axis of setup and hold            no                       yes
Clock-slew axis                              no                       yes
Shift mode's arcs                            with the shift SDC       yes
============================================ ======================== ==============

The tool measures in one pass at one corner and takes the late delays
only. We therefore write the models with our own generator,
``flow/views_model.tcl``, which reads the block's own timing session and
asks it for slacks at the ports under chosen slews and loads.

What a model carries
--------------------

For each corner (SS, FF) and mode (func, shift) the generator writes two
libraries with the same cell ``tru``, the same pins and the same arcs:
``tru_MODE_CORNER_late.lib`` (library ``tru_MODE_CORNER_late``) with the
late clock-to-output times and ``tru_MODE_CORNER_early.lib`` with the
early ones. Both carry the same setup and hold constraints, so either
library alone is safe for the inputs. A top reads the late library with
``read_liberty -max`` and the early one with ``read_liberty -min``.

============================ ====================================================
Item                         In the model
============================ ====================================================
Input pin, setup and hold    ``setup_rising`` and ``hold_rising`` to ``clk``, rise
                             and fall constraints, tables over the data slew at
                             the pin (5 to 320 ps, doubling) and the clock slew
                             at ``clk`` (10 to 160 ps, doubling)
Output pin                   ``rising_edge`` from ``clk``, cell rise and fall with
                             their transitions, tables over the clock slew and
                             the load beyond the pin (1 to 64 fF, doubling)
Pin capacitance              inputs and ``clk``: the port net's total in the
                             block (pins and wire), the least in the early
                             library and the most in the late one; outputs:
                             0, since the tables hold the block's own wire
Clock pin                    ``min_clock_tree_path`` and ``max_clock_tree_path``,
                             the early and late arrival of both clock edges at
                             the reference register over the clock slew, and
                             ``min_period``, the mode's period
Limits                       ``max_transition`` 320 ps on data inputs (the
                             cells' own limit) and 160 ps on ``clk``, the
                             tables' ends, and ``max_capacitance`` 24 fF on
                             outputs (below)
============================ ====================================================

Each value is a worst case over the block's paths through the pin, with
the block's derates in (cells and wires 0.95 early and 1.05 late, the
SRAM macros 0.90 and 1.10) and with the clock tree's insertion from the
``clk`` pin. The setup constraint is the period less the setup slack of
the pin, and the hold constraint the negated hold slack, both measured
with the input's delay at 0 and no uncertainty. The clock-to-output times
come the same way from the output slacks with the output delays at 0. So
a constraint is the late data delay from the pin less the early clock
arrival at the capturing register, plus its setup time, and so on.

Some pins have no arc by design, and the generator stops on any other
port without a path, or on any path from an input to an output. In func
mode these are ``scan_en``, held at 0, and ``rst_n``, whose wire to the
reset synchronizer is held to one period by a max-delay exception and has
no hold check. A comment in the cell gives that path's slack in the
block, and the top holds its own ``rst_n`` wire to the pin within it with
a ``set_max_delay`` of its own, since no timer reads the comment. In
shift mode ``rst_n`` is held at 1, and ``scan_en``, the scan ports and
the functional ports are timed at the 10 ns shift period as the shift
constraints time them.

What the top supplies
---------------------

Nothing that the models carry may be counted again at the top, and
nothing else is in them.

* Derates. The block's are in the arcs. The top derates its own cells and
  wires and sets 1.0 on the model, ``set_timing_derate -early 1.0`` and
  ``-late 1.0`` with ``-cell_delay`` and again with ``-cell_check`` on
  ``[get_lib_cells */tru]``. The timer looks up a model's derate on the
  late library's cell, so a derate set on the early library's cell alone
  does nothing. Without the override the outputs read 15 to 31 ps worse at
  SS, which is safe, but a top that derates its checks makes input hold
  read up to 8 ps better.
* Clock. The arcs count from the ``clk`` pin, so the top's own insertion
  up to the pin comes on top of the block's. The top's tree must therefore
  reach the block's pin earlier than its own registers by the block's
  insertion, which the clock-tree-path arcs give, or about a hundred
  inputs fail hold at the top by some 80 ps. A top timed with ideal clocks
  needs a negative ``set_clock_latency`` of that size on the pin. The top's
  uncertainty (28 ps setup and 8 ps hold for the block's figures) applies
  to every check, the model's included, and the models hold none.
* Drivers and loads. The top's driver sees the input pin's capacitance
  and gives the pin a slew that the tables look up. An output's load is
  the top's wire and the loads beyond the pin.
* Budgets. They count from the reference register, the register nearest
  the mean clock arrival, at its derated late arrival for setup and its
  derated early one for hold, from the block's ``clk`` port with the
  neighbour's BUFx4 driving it. These lie 21 ps (SS) and 12 ps (FF) to
  either side of the mean and move with the clock's slew (7.4 ps from 10
  to 40 ps at SS), and SS and FF pick different registers. The
  integration notes give the register and both times for each database,
  corner and mode, and the top signs off on the models, using the budgets
  for planning only.
* Limits. A slew or load beyond a model pin's limit is a timing failure at
  the top, not a warning. Beyond a table's end the timer extrapolates, and
  the models read optimistic (up to 7 ps at 1.5 times the end in the
  review), so nothing is compared there. An output's tables take its load
  as lumped at the pin, while behind a long top wire the real driver sees
  less of it. On the two-instance top, output hold at SS read at most
  0.7 ps better on the models than flat up to 24 fF and up to 2.7 ps
  better above, so the outputs' limit is 24 fF and a longer top wire needs
  a buffer.

The clock's slew at the pin moves the whole tree, so it is an axis of
every table. The two clock-to-output libraries of one session must be
read together: the late one alone would time output hold at the late
time, 32 to 47 ps late at FF and 59 to 92 ps at SS.

A path that leaves an instance and comes back into it through top logic
shares the block's clock trunk, which the flat timing credits (about 11 ps
at SS) and the models cannot. Such paths read pessimistic on the models,
and the two-instance top has none.

Check and tolerance
-------------------

``make check-views`` times one instance at each corner and mode twice:
the block's own session (its netlist, SPEF and the mode's constraints,
whose worst slacks are sign-off's), and a top session that reads the
models as above, with a BUFx4 at every input, 4 fF on every output, the
mode's clock, uncertainties and budgets (the BUFx4 drives ``clk`` too).
Every port's setup and hold slack at the top, rising and falling apart,
must lie within 5 ps below the block's, and no more than 2 ps above it.
The models may thus be pessimistic within the tolerance, while optimism
of more than 2 ps at any port is a fault. 5 ps is the views check's
tolerance since release 1.0 (a sixth of the setup uncertainty, a fifth of
one BUFx2 at SS). The neighbour's BUFx4 on ``clk`` sees the block's clock
net at 1.89 fF in early timing and 2.42 fF in late timing, so each
library carries its own side's capacitance; with the larger one in both,
the top's early clock came late and every output's hold read up to 1.7 ps
better at SS. What remains comes from the tables' interpolation, and the
run record gives the spread per corner and mode. Both readers, the timer
and Yosys, must take the models without a warning.

The two-instance top of ``make check-pair`` is timed the same way, once
on the models and once flat, on both instances' netlists and SPEF. Both
sessions take the same top wires, extracted from the routed top, the same
clock at the top's ``clk`` port and the same constraints, and every path
that both time has its slack compared with the same bounds: from each top
input to an instance, from an instance to each top output, and the scan
hop from ``u_pol0``'s ``scan_out`` to ``u_pol1``'s ``scan_in``, at SS and
FF in both modes. Both run in OpenROAD's timer, whose block slacks are
sign-off's. The router's own timer joins the instances' SPEF to the top's
but times some cells' conditional arcs differently (an AO32x1 at 15 ps
where OpenROAD and sign-off give 35 ps), and OpenROAD does not join SPEF
across the hierarchy, so the flat session reads the top written out flat,
with each port net's wire joined to the top's. The top has no clock tree,
so its clock enters through a BUFx24 standing for the tree's last stage,
and its data wires no buffers. A negative slack at the top and a model pin
beyond its limits are reported as findings, and no path through such a
pin is compared.
