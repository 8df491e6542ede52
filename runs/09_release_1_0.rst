Run 9: release 1.0
==================

Commit 8de61d7, cloned afresh and built from an empty build folder with
``make signoff``. That rebuilds synthesis, the closed database
(``7_final``) and the Vt recovery ECO (``8_eco``) to GDS, runs ``signoff
run --release`` on both configurations, the own checks on both layouts,
the hand-off views with their check, and every own check on its planted
fault. The figures in ``runs/signoff.csv`` that the release run compares
with were recorded by ``make signoff-record`` on commit 73a42df, from the
same databases.

The sign-off command gave, for the closed database::

    PASS  slack        39 of 39 items passed, 185 s
    PASS  bench        15 of 15 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for the ECO'd database::

    PASS  frozen       23 of 23 items passed, 243 s
    PASS  slack        39 of 39 items passed, 232 s
    PASS  power        3 of 3 items passed, 743 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports have ``release`` true and nothing left unrun. ``make
signoff`` closed with ``17 passed, 0 failed`` (lines shortened)::

    signoff-command                pass   897 s  SIGNOFF PASS tru: 29 passed
    signoff-eco                    pass  1048 s  SIGNOFF PASS tru_eco: 30 passed
    scan-shift@7_final             pass    74 s  scan shift: pass, 8 chains of build/pnr/7_final.v
    check-clocks@7_final           pass    16 s  insertion 162.9 ps at FF (limit 350), skew 19.5 ps (limit 80)
    loop-latency-netlist@7_final   pass   296 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@7_final         pass     7 s  RVT 83.34%, LVT 13.14%, SLVT 3.52% of 56338 cells
    check-floorplan@7_final        pass    27 s  check floorplan: 75 passed, 0 failed
    scan-shift@8_eco               pass    73 s  scan shift: pass, 8 chains of build/pnr/8_eco.v
    check-clocks@8_eco             pass    16 s  insertion 162.9 ps at FF (limit 350), skew 19.5 ps (limit 80)
    loop-latency-netlist@8_eco     pass   232 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@8_eco           pass     7 s  RVT 92.09%, LVT 6.45%, SLVT 1.47% of 56338 cells
    check-floorplan@8_eco          pass    26 s  check floorplan: 75 passed, 0 failed
    bench4                         pass     2 s  bench4 four-state pass
    loop-latency-rtl               pass   118 s  loop latency RTL: pass, 101 cycles (limit 110)
    views                          pass   786 s  views: loop latency in 384 s
    check-views                    pass   113 s  221 ports timed at SS and FF, worst difference +1.7 ps
    own-check-faults               pass   248 s  7 faults caught
    17 passed, 0 failed

The whole run took 70 minutes. The check of the views read, at SS::

    check views ss: pass, 221 ports timed, worst difference +1.7 ps (sts_ready setup), tolerance 5 ps,
    derates left out of the inputs up to 33.0 ps (cfg_valid setup), output hold read up to 32.1 ps
    better (scan_out[6])

and each planted fault failed its check, for example::

    check views ss: FAIL, sts_ready setup slack 30.6 ps against the block's 58.9 ps without derates
    (-28.3 ps, tolerance 5 ps)
    check views ss: FAIL, dec_valid is missing from the LEF

Vt mix before and after the ECO
-------------------------------

======================================= ================== ==================
Figure                                  Closed (7_final)   ECO (8_eco)
======================================= ================== ==================
RVT cells                               46,954 (83.34%)    51,881 (92.09%)
LVT cells                               7,400 (13.14%)     3,631 (6.45%)
SLVT cells                              1,984 (3.52%)      826 (1.47%)
TT leakage                              0.8288 mW          0.8135 mW
Power on the workload (TT)              40.22 mW           40.11 mW
Setup slack, func, SS / TT / FF         +48.2 / +164.9 /   +28.3 / +142.9 /
                                        +217.9 ps          +205.3 ps
Hold slack, func, SS / TT / FF          +24.9 / +14.2 /    +25.6 / +13.8 /
                                        +7.4 ps            +7.5 ps
Setup slack, shift, SS / FF             +7,727.9 /         +7,630.2 /
                                        +7,848.1 ps        +7,814.8 ps
Hold slack, shift, SS / FF              +24.9 / +7.4 ps    +25.6 / +7.5 ps
Clock insertion, SS / FF (own check)    269.5 / 162.9 ps   269.5 / 162.9 ps
Clock skew, SS / FF (own check)         32.0 / 19.5 ps     32.0 / 19.5 ps
Static IR drop                          1.28%              1.28%
Cells resized, moved, added, removed    --                 5,162, 0, 0, 0
Nets rerouted                           --                 0
======================================= ================== ==================

Every figure equals that of runs 7 and 8, since every stage is
deterministic at its fixed thread count. The ECO's stage log is the one in
``08_vt_recovery_eco.rst`` line for line.

What was not checked: sign-off's DRC reads 39 of the die's 192 windows.
The SRAMs have typical-only timing views and no power model beyond the
stated 0.6 and 1.8 mW, so paths that touch them, the power and the IR drop
are estimates. Antennas are not judged, because the kit has no antenna
rules, and ASAP7 has no LVS deck, so LVS traces the metal to the cells'
pins.
