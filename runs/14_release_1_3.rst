Run 14: release 1.3
===================

Commit 52c4248, cloned afresh and built from an empty build folder with
``make signoff``. The rebuilt DEFs of the 1.0625 GHz grade (``7_final``,
``8_eco`` and ``9_lock``) equal, byte for byte, those of runs 10 to 12,
and the 1.2 GHz grade's ``7_final`` and ``8_eco`` equal run 13's, so every
figure of those runs stands. Both grades were built, floorplan to GDS,
in the first ten minutes of the run.

Sign-off
--------

All five configurations passed at the release bars, with ``release``
true and nothing unrun in their reports::

    signoff-command        pass   774 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco            pass   950 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock           pass  1087 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-command   pass   866 s  SIGNOFF PASS tru_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-eco       pass   830 s  SIGNOFF PASS tru_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``tru_fast``'s frozen check held the grade's pins, pin order and outline
to ``9_lock``'s DEF, and ``tru_fast_eco``'s held logic, placement, pins,
pin order, outline, clock tree and every layer to the grade's
``7_final``, with 0 cells added, removed or moved and 0 nets rerouted.
Its goal held the TT leakage at or below the closed database's 0.9012 mW
(0.8429 mW). The 1.2 GHz grade's figures:

=================================== =============== ===============
Figure                              7_final         8_eco
=================================== =============== ===============
Setup slack, func, SS / FF          +39.8 / +176.4  +28.5 / +172.0
Hold slack, FF / SS                 +5.4 / +20.3    +6.8 / +20.9
Static IR drop                      1.45%           1.45%
TT leakage                          0.9012 mW       0.8429 mW
Power on the workload at 833 ps, TT 45.67 mW        45.35 mW
=================================== =============== ===============

The 1.0625 GHz grade's figures are run 12's.

Own checks
----------

``make signoff`` gave 45 passed and 0 failed in 145 minutes (8,698 s).
The own checks' lines (cut at 150 characters)::

    scan-shift@7_final             pass    62 s  scan shift: pass, 8 chains of build/pnr/7_final.v as build/own/7_final/scan_view/tru.scandef gives them
    check-clocks@7_final           pass    12 s  clock check 7_final ff: pass, insertion 162.9 ps (limit 350), skew 19.5 ps (limit 80), 12462 sinks, lates
    loop-latency-netlist@7_final   pass   217 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@7_final         pass     6 s  vt share of build/pnr/7_final.def: RVT 83.34%, LVT 13.14%, SLVT 3.52% of 56338 cells (SLVT limit 28%)
    check-floorplan@7_final        pass    27 s  check floorplan: 75 passed, 0 failed
    timing-paths@7_final           pass     9 s  timing paths 7_final shift ff scan_en latest SE arrival: 2742.0 ps, 588.5 ps after the port, at u_fft_sch
    scan-shift@8_eco               pass    61 s  scan shift: pass, 8 chains of build/pnr/8_eco.v as build/own/8_eco/scan_view/tru.scandef gives them
    check-clocks@8_eco             pass    13 s  clock check 8_eco ff: pass, insertion 162.9 ps (limit 350), skew 19.5 ps (limit 80), 12462 sinks, latest 
    loop-latency-netlist@8_eco     pass   226 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@8_eco           pass     5 s  vt share of build/pnr/8_eco.def: RVT 92.09%, LVT 6.45%, SLVT 1.47% of 56338 cells (SLVT limit 28%)
    check-floorplan@8_eco          pass    21 s  check floorplan: 75 passed, 0 failed
    timing-paths@8_eco             pass     9 s  timing paths 8_eco shift ff scan_en latest SE arrival: 2741.9 ps, 588.2 ps after the port, at u_fft_sched
    scan-shift@9_lock              pass    63 s  scan shift: pass, 8 chains of build/pnr/9_lock.v as build/views/tru.scandef gives them
    check-clocks@9_lock            pass    15 s  clock check 9_lock ff: pass, insertion 163.0 ps (limit 350), skew 19.5 ps (limit 80), 12522 sinks, latest
    loop-latency-netlist@9_lock    pass   205 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@9_lock          pass     6 s  vt share of build/pnr/9_lock.def: RVT 92.17%, LVT 6.38%, SLVT 1.45% of 56967 cells (SLVT limit 28%)
    check-floorplan@9_lock         pass    25 s  check floorplan: 75 passed, 0 failed
    timing-paths@9_lock            pass     7 s  timing paths 9_lock shift ff scan_en latest SE arrival: 2751.5 ps, 597.7 ps after the port, at u_fft_sche
    bench4                         pass     1 s  bench4 four-state pass
    loop-latency-rtl               pass    84 s  loop latency RTL: pass, 101 cycles (limit 110)
    lock-unit                      pass   109 s  UNIT PASS
    views                          pass   684 s  views: loop latency in 307 s
    check-views                    pass    88 s  check views ff: pass, 221 ports timed, worst difference +0.7 ps (sts_ready setup), tolerance 5 ps, derate
    check-pair                     pass     3 s  pair check: verdict pass
    own-check-faults               pass   231 s  9 faults caught
    fast-scan-shift@7_final        pass    76 s  scan shift: pass, 8 chains of build/fast/pnr/7_final.v as build/fast/own/7_final/scan_view/tru.scandef gi
    fast-check-clocks@7_final      pass    19 s  clock check 7_final ff: pass, insertion 172.7 ps (limit 350), skew 24.4 ps (limit 80), 12522 sinks, lates
    fast-loop-latency-netlist@7_final pass   225 s  loop latency netlist: pass, 101 cycles (limit 110)
    fast-vt-share-final@7_final    pass    10 s  vt share of build/fast/pnr/7_final.def: RVT 69.57%, LVT 16.42%, SLVT 14.00% of 57809 cells (SLVT limit 28
    fast-check-floorplan@7_final   pass    28 s  check floorplan: 75 passed, 0 failed
    fast-timing-paths@7_final      pass    11 s  timing paths 7_final shift ff scan_en latest SE arrival: 2953.8 ps, 792.6 ps after the port, at u_fft.in_
    fast-scan-shift@8_eco          pass    62 s  scan shift: pass, 8 chains of build/fast/pnr/8_eco.v as build/fast/views/tru.scandef gives them
    fast-check-clocks@8_eco        pass    13 s  clock check 8_eco ff: pass, insertion 172.7 ps (limit 350), skew 24.3 ps (limit 80), 12522 sinks, latest 
    fast-loop-latency-netlist@8_eco pass   197 s  loop latency netlist: pass, 101 cycles (limit 110)
    fast-vt-share-final@8_eco      pass     8 s  vt share of build/fast/pnr/8_eco.def: RVT 86.34%, LVT 8.02%, SLVT 5.64% of 57809 cells (SLVT limit 28%)
    fast-check-floorplan@8_eco     pass    24 s  check floorplan: 75 passed, 0 failed
    fast-timing-paths@8_eco        pass    11 s  timing paths 8_eco shift ff scan_en latest SE arrival: 2961.4 ps, 800.1 ps after the port, at u_fft.in_i_
    fast-views                     pass   689 s  views: loop latency in 324 s
    fast-check-views               pass   112 s  check views ff: pass, 221 ports timed, worst difference +0.7 ps (sts_ready setup), tolerance 5 ps, derate
    fast-check-pair                pass     4 s  pair check: verdict pass

The 1.2 GHz grade passed every own check that the other layouts pass, on
both of its layouts: its chains, traced from each layout's own scan view,
shifted at 1,565 and 1,564; insertion and skew stayed at 281.1 / 32.2 ps
(SS) and 172.7 / 24.4 ps (FF); the netlists' loop latency is 101 cycles;
the floorplan and scan check passed with the grade's settings. Its views
check ran at the grade's period and port budgets, and the two-instance
top was built from the grade's views with the pair top unchanged.
``own-check-faults`` caught all nine planted faults, on the 1.0625 GHz
grade's layouts.

CI
--

``.ci/run`` on a clean clone with an empty HOME gave ``19 passed, 0
failed`` in 854 s on commit 98557e0, with the grade's sign-off records
running beside it. Commit 52c4248 adds only ``runs/signoff.csv`` to it.

Not checked
-----------

The 1.2 GHz grade has no planted fault of sign-off's own, and the own
checks' planted faults run on the 1.0625 GHz grade's layouts. Sign-off's
DRC samples 39 of the die's 192 windows on each layout.
