Run 7: sign-off of the release build
====================================

Commit b71a115, built from an empty build folder with ``make signoff``
(the flow to GDS, then ``signoff run signoff/tru.toml -j 8 --record`` and
the project's own checks). The sign-off command gave::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` closed with ``8 passed, 0 failed``::

    signoff-command       pass   813 s  SIGNOFF PASS tru: 28 passed
    scan-shift            pass    47 s  scan shift: pass, 8 chains of build/pnr/7_final.v
    bench4                pass     1 s  bench4 four-state pass
    check-clocks          pass     9 s  insertion 162.9 ps at FF, skew 19.5 ps
    loop-latency-rtl      pass    70 s  101 cycles (limit 110)
    loop-latency-netlist  pass   184 s  101 cycles (limit 110)
    vt-share-final        pass     5 s  RVT 83.34%, LVT 13.14%, SLVT 3.52% of 56338 cells
    check-floorplan       pass     6 s  73 passed, 0 failed

======================================== ===========================
Figure                                   Run 7
======================================== ===========================
Setup slack, func, SS                    +48.2 ps
Hold slack, func and shift, FF           +7.4 ps
Setup slack, shift, SS                   +7,728 ps
Clock insertion, own check, SS / FF      269.5 / 162.9 ps
Clock skew, own check, SS / FF           32.0 / 19.5 ps
Clock latency and skew, sign-off         232 ps, 28.6 ps
Clock-pin slew at TT                     25.5 ps
Power on the workload                    40.2 mW (TT leakage 0.83 mW)
Static IR drop                           1.28%
Placed cells, utilization                56,338, 62.3%
Router violations, DRC markers           0, 0
RTL coverage, lines / branches           99.0% / 98.6%
Mutants caught, all / control            26 of 30 / 17 of 20
======================================== ===========================

What was not checked: sign-off's DRC reads 39 of the die's 192 windows.
The SRAMs have typical-only timing views and no power model beyond the
stated 0.6 and 1.8 mW, so paths that touch them and the IR drop are
estimates. Antennas are not judged, because the kit has no antenna rules.
