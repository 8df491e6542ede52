Run 24: the port mend, both grades laid out anew
================================================

Commits 4d924e9 to a24347e. Release 1.8 mends four faults at the ports
(``eco/mend/``) and lays both grades out anew from the mended copies: the
1.0625 GHz grade from the power revision's RTL under ``build/mend_power``
at 941 ps, the 1.2 GHz grade from release 1.5's RTL under
``build/mend_fast`` at 833 ps, each with the 640 spares placed with the
design and its Vt recovery ECO ``8_eco``. The build folder was empty at the
start, so every result below was built from committed files.

The faults and their checks
---------------------------

Each fault was reproduced first by a check in the copies' testbench, on a
copy without ``eco/mend/01_rtl.patch`` (``make mend-tests-before``)::

    mend_rate      BENCH FAIL cycle 2062: mend_rate, stream 1 ahead by 0 cycles: pair 0 lane 1 is block 1, expected block 0
    mend_restart   BENCH FAIL cycle 4430: mend_restart: pair 18 lane 1 is neither zero nor a whole block (stream 1 disabled in cycle 2570, enabled in cycle 2572)
    mend_band_edge BENCH FAIL cycle 32095: mend_band_edge: stream 0 slope settles at -126 (mean of windows 161 to 220), -433 from 307, more than 102
    mend_reset_cfg BENCH FAIL cycle 1671: mend_reset_cfg: cfg_ready is high 20 ps after rst_n fell 30 ps into cycle 1672

With the mend all four pass on both copies, and the band-edge case
settles at 262 and -857 against 1024 tau = 307 and -819 (the model gives
263 and -859; the issue's 279 was not reproduced). Sign-off allows the
bench twelve runs: a first version with sixteen failed its design check
(``bench/runs: 16 runs (at most 12)``), so each check now follows a
related run in the same simulation (``+then=``), and the twelve runs take
5 to 9 s together.

The cross-spectrum's change moves the loop's trajectory, so the bench's
own arithmetic and ``check_vector.hex`` follow the mend, and every run
reads the copy's case files. The model's loop study now carries the band
edge in its signal; for the issue's symbols the error's zero then lies at
slopes -90.6 and -1207.4 without the mend (0.39 and 0.38 sample off) and
at +307.2 and -819.2 with it. Every figure of the plan that the study
derives was run again (``doc/plan.rst``): the reset values still meet the
plan's rule, with two missed live steps in 240 runs, at its limit, and
THRESH 32 is now the top of the passing range.

Three layout runs
-----------------

The first layouts (flow as in release 1.7, with the spares placed) met
every flow figure. The new own check ``make reset-ready``, which times
``cfg_ready``'s fall through the synchronizer's clear arc, found that the
Vt recovery ECO, blind to that arc, had slowed the path::

    reset ready 7_final func ss: rst_n to cfg_ready 406.9 ps, slack 19.1 ps ... pass
    reset ready 8_eco func ss: rst_n to cfg_ready 527.3 ps, slack -101.3 ps ... FAIL

The second run timed clear arcs in every stage (``flow/settings_mend.tcl``),
so that repair and the ECO see the path: +142.7 and +37.3 ps on that
grade. Its sign-off then failed one item on the 1.2 GHz grade's ``8_eco``::

    fail hold/shift/FF: -0.011707 ns (at least 0), scan_en to u_fft.u_twiddle4.twiddle_first.u_product.u_imag.product_q[4]$_DFF_P_/SE; 2 of 38101 endpoints miss

The func SDC gives ``scan_en`` no input delay, so no stage had repaired
its hold. The third run gives it the shift SDC's minimum input delay in
the flow (``scan_enable_hold``), and those pins now have +30.4 ps (+24.9 ps
worst on the other grade). Every sign-off item of the third run's layouts
passed but one goal.

=============================== ============= ============= ============= =============
Sign-off (third run)            1.0625 GHz    1.0625 GHz    1.2 GHz       1.2 GHz
                                ``7_final``   ``8_eco``     ``7_final``   ``8_eco``
=============================== ============= ============= ============= =============
Setup, func, SS                 +44.8 ps      +23.4 ps      +36.3 ps      +33.0 ps
Hold, FF                        +4.6 ps       +4.2 ps       +5.5 ps       +5.2 ps
``rst_n`` to ``cfg_ready`` (SS) +78.0 ps      +30.5 ps      +145.9 ps     +112.6 ps
Standard-cell power             17.584 mW     17.038 mW     24.095 mW     23.846 mW
TT leakage                      0.938 mW      0.840 mW      0.880 mW      0.842 mW
Static IR drop                  1.27%         1.27%         1.45%         1.45%
=============================== ============= ============= ============= =============

The 1.0625 GHz grade's ``7_final`` misses the power revision's 17.3 mW
goal: the repair ahead of detailed placement sized 20,931 cells at once,
16,423 of them to a lower threshold, where release 1.6's layout resized
3,706, leaving 14.87% SLVT against 5.07%. The same happened on the first
run, before either flow change, so it is the repair's own choice on this
netlist, not the clear arcs. The Vt recovery ECO takes most of it back,
and the hand-off meets the goal; ``signoff/pending`` lists the miss.
Repair of only the failing paths (``-few_cells``) was not tried.

Figures were recorded by ``--record`` runs of each configuration's layout
checks and, separately, of its function, power and IR checks, because the
bench was still being changed while the layouts were signed off. Four
sign-off runs at once were one too many: the out-of-memory killer stopped
one, which was run again.

Own checks and views
--------------------

On the development build both grades' layouts passed the scan shift,
clock, loop latency, Vt share, floorplan, timing paths and reset-ready
checks at both stages and the Vt swap check; the 1.0625 GHz grade's views
passed their check, two-instance top and its timing; the copies passed
their unit benches, four-state runs, the mend checks and the trace compare
of the two grades' RTL (14 runs, no difference in any cycle). The loop
latency runs needed the copy's bench and case files, which the first
attempt did not give them. Of the planted faults, three were not planted
at first on the new layouts: the clock delay looked for its register by
release 1.7's name (fixed in 97ba065), and the tied clock could not
connect to a spare tie net marked dont-touch (fixed in 6883094). With
those fixes every planted fault was caught on the development build.

Release run
-----------

``make signoff`` on a clean clone of 97ba065 (the scripts of a24347e and
the clock-delay fault's register name) with an empty build folder, from
16:08 to 18:05, when it was stopped in its last lane. Every DEF that it
built (both grades' ``7_final`` and ``8_eco`` and release 1.7's 1.0625 GHz
hand-off) equals the development build's byte for byte. At the release
bars::

    mend-fast-signoff-command      pass  2316 s  SIGNOFF PASS tru_mend_fast: 31 passed; not applicable: antenna, rebuilt, levels
    mend-fast-signoff-eco          pass  2848 s  SIGNOFF PASS tru_mend_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
    mend-power-signoff-command     FAIL  2524 s  SIGNOFF FAIL tru_mend_power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels
    mend-power-signoff-eco         pass  2978 s  SIGNOFF PASS tru_mend_power_eco: 31 passed; not applicable: antenna, rebuilt, levels

``tru_mend_power`` fails only on its pending item, the 7_final power goal;
a release run admits nothing open. Every own check passed: on both grades'
``7_final`` and ``8_eco`` the scan shift, clocks, loop latency on the
netlist (101 cycles), Vt share, floorplan, timing paths and reset-ready;
the Vt swap on both ``8_eco``; both grades' views (loop latency 101 cycles
on RTL and netlist), their check (model against block within -0.2 and
+0.1 ps on both), the two-instance tops and their timing (verdict pass);
the copies' unit benches, four-state runs and mend checks, and the trace
compare (14 runs, no difference). ``own-check-faults`` was stopped after
its first eight planted faults, all caught; the two tied-clock faults that
follow would have failed to plant at this commit (fixed in 6883094). On the
development build with that fix every planted fault was caught.
