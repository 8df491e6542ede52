Run 12: release 1.2
===================

Commit d0627f8, cloned afresh and built from an empty build folder with
``make signoff``. The rebuilt ``7_final``, ``8_eco`` and ``9_lock`` DEFs
equal, byte for byte, the ones of runs 10 and 11, and so does the
``9_lock`` netlist, so every figure of those runs stands. What is new is
the lock-detect ECO ``9_lock`` (run 11) and its configuration
``signoff/tru_lock.toml``, whose figures ``runs/signoff.csv`` has held
since commit 17fc810.

Sign-off
--------

All three configurations passed at the release bars, with ``release``
true and nothing unrun in their reports::

    signoff-command   pass   869 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco       pass   918 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock      pass  1082 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels

``tru_lock`` is the only one with a planted fault of sign-off's own (an
``eco/`` patch under which a SLOPE0 write no longer clears the detector),
which its bench caught. Its frozen check held placement, pins, pin order,
outline and M8, M9 and V8 to ``8_eco``, and its goals held 629 cells added
(at most 1,266), none removed or moved, and 936 nets rerouted (at most
1,588).

=================================== =============== =============== ===============
Figure                              7_final         8_eco           9_lock
=================================== =============== =============== ===============
Setup slack, func, SS / FF          +48.2 / +217.9  +28.3 / +205.3  +22.7 / +206.1
Hold slack, FF / SS                 +7.4 / +24.9    +7.5 / +25.6    +6.9 / +25.6
Static IR drop                      1.28%           1.28%           1.28%
TT leakage                          0.8288 mW       0.8135 mW       0.8137 mW
Power on the workload, TT           40.22 mW        40.11 mW        39.80 mW
Mutants caught, all / control       90 / 85%        90 / 85%        90 / 85%
=================================== =============== =============== ===============

Own checks
----------

``make signoff`` gave 28 passed and 0 failed in 94 minutes, with the
release run alone on the machine for most of it. The own checks' lines
(cut at 150 characters)::

    scan-shift@7_final           pass    73 s  scan shift: pass, 8 chains of build/pnr/7_final.v as build/own/7_final/scan_view/tru.scandef gives them
    check-clocks@7_final         pass    15 s  clock check 7_final ff: pass, insertion 162.9 ps (limit 350), skew 19.5 ps (limit 80), 12462 sinks, lat
    loop-latency-netlist@7_final pass   274 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@7_final       pass     8 s  vt share of build/pnr/7_final.def: RVT 83.34%, LVT 13.14%, SLVT 3.52% of 56338 cells (SLVT limit 28%)
    check-floorplan@7_final      pass    30 s  check floorplan: 75 passed, 0 failed
    timing-paths@7_final         pass    12 s  timing paths 7_final shift ff scan_en latest SE arrival: 2742.0 ps, 588.5 ps after the port, at u_fft_s
    scan-shift@8_eco             pass    82 s  scan shift: pass, 8 chains of build/pnr/8_eco.v as build/own/8_eco/scan_view/tru.scandef gives them
    check-clocks@8_eco           pass    16 s  clock check 8_eco ff: pass, insertion 162.9 ps (limit 350), skew 19.5 ps (limit 80), 12462 sinks, lates
    loop-latency-netlist@8_eco   pass   241 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@8_eco         pass     9 s  vt share of build/pnr/8_eco.def: RVT 92.09%, LVT 6.45%, SLVT 1.47% of 56338 cells (SLVT limit 28%)
    check-floorplan@8_eco        pass    23 s  check floorplan: 75 passed, 0 failed
    timing-paths@8_eco           pass    11 s  timing paths 8_eco shift ff scan_en latest SE arrival: 2741.9 ps, 588.2 ps after the port, at u_fft_sch
    scan-shift@9_lock            pass    71 s  scan shift: pass, 8 chains of build/pnr/9_lock.v as build/views/tru.scandef gives them
    check-clocks@9_lock          pass    18 s  clock check 9_lock ff: pass, insertion 163.0 ps (limit 350), skew 19.5 ps (limit 80), 12522 sinks, late
    loop-latency-netlist@9_lock  pass   236 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@9_lock        pass     8 s  vt share of build/pnr/9_lock.def: RVT 92.17%, LVT 6.38%, SLVT 1.45% of 56967 cells (SLVT limit 28%)
    check-floorplan@9_lock       pass    33 s  check floorplan: 75 passed, 0 failed
    timing-paths@9_lock          pass     9 s  timing paths 9_lock shift ff scan_en latest SE arrival: 2751.5 ps, 597.7 ps after the port, at u_fft_sc
    bench4                       pass     2 s  bench4 four-state pass
    loop-latency-rtl             pass   105 s  loop latency RTL: pass, 101 cycles (limit 110)
    lock-unit                    pass   117 s  - Verilator: cpu 0.877 s on 1 threads; allocated 8 MB
    views                        pass   693 s  views: loop latency in 324 s
    check-views                  pass   114 s  check views ff: pass, 221 ports timed, worst difference +0.7 ps (sts_ready setup), tolerance 5 ps, dera
    check-pair                   pass     3 s  pair check: verdict pass
    own-check-faults             pass   265 s  9 faults caught

The lock-detect layout passed every own check that the other two pass:
its chains, traced from its own scan view, shifted at 1,565 and 1,564 with
the inversion the view gives, insertion and skew stayed at 269.6 / 32.0
ps (SS) and 163.0 / 19.5 ps (FF), the netlist's loop latency is 101
cycles, its Vt shares are 92.17% RVT and 1.45% SLVT, and the floorplan
and scan check held its chains to the ECO's own list. ``lock-unit``
printed ``UNIT PASS``, but the summary shows the build's last line,
because the summary had no pattern for it then (it has since this
record). The views came from ``9_lock``, and check-views and check-pair
passed on them.

CI (``.ci/run`` on a clean clone of d0627f8, empty HOME) gave 12 passed
and 0 failed in 692 s, with this run sharing the machine.

Not checked
-----------

As in run 11: LOSS at 0xFFFF only in the unit bench, ``e = -32768`` not
reached by the top-level bench, a window held off by GAIN writes in every
cycle not tested, and THRESH 64 too tight for the bench's delay-step data.
The flow's own 30 ps setup margin is not kept on the start paths that the
lock ECO loads, and sign-off's slack is the bar.
