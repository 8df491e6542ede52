Run 16: release 1.4
===================

``make signoff`` on a fresh clone of commit 7a6e045 with an empty build
folder, from 03:05 to 05:13 (128 minutes), with the sign-off command's
runs of each grade and the own checks in three lanes side by side. It
ended ``74 passed, 0 failed``. Every DEF that it built, both grades' from
``7_final`` to ``11_metal``, equals run 15's byte for byte, and the 1.0625
GHz grade's ``7_final`` to ``9_lock`` and the 1.2 GHz grade's ``7_final``
and ``8_eco`` equal run 14's figures.

Sign-off at the release bars::

    signoff-command                pass  1371 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco                    pass  1390 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock                   pass  1479 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-spare                  pass  1365 s  SIGNOFF PASS tru_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-metal                  pass  1455 s  SIGNOFF PASS tru_metal: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-command           pass  1454 s  SIGNOFF PASS tru_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-eco               pass  1442 s  SIGNOFF PASS tru_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-spare             pass  1390 s  SIGNOFF PASS tru_fast_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-metal             pass  1483 s  SIGNOFF PASS tru_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels

The six own checks passed on all nine layouts (54 entries), as did the
four-state bench, the loop latency on the RTL, both unit benches of the
lock detector (the lock copy's and the change's), both grades' views of
``11_metal`` with their check (worst difference +1.7 ps at SS and +0.7 ps
at FF against a tolerance of 5 ps, in both grades) and two-instance top
(0 router violations, 437 nets with 877 pins, 0 open), and the 11 planted
faults of the own checks, the loose spares of both grades among them.

========================= ============ ============ ============ ============
Figure (sign-off)         ``10_spare`` ``11_metal`` ``10_spare`` ``11_metal``
                          941 ps       941 ps       833 ps       833 ps
========================= ============ ============ ============ ============
Setup slack, func, SS     +22.6 ps     +22.5 ps     +29.6 ps     +29.3 ps
Hold slack, FF            +6.9 ps      +6.9 ps      +6.8 ps      +6.8 ps
cells_added               600          0            600          0
nets_rerouted             134          21           114          21
TT leakage                0.814 mW     0.814 mW     0.843 mW     0.843 mW
Power on the workload     39.8 mW      39.8 mW      45.4 mW      45.4 mW
Mutants, all / control    90 / 85%     90 / 80%     90 / 85%     90 / 80%
========================= ============ ============ ============ ============

The metal configurations caught their planted fault (the old reset
value). The change's draw leaves control mutant 102 surviving, as in run
15. CI (``.ci/run`` on a clean clone of 7a6e045 with an empty HOME) gave
``20 passed, 0 failed`` in 847 s, beside this run.
