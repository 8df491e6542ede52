Run 21: release 1.6
===================

``make signoff`` on a fresh clone of commit 0ece695 with an empty build
folder, from 15:29 to 17:55 (147 minutes), with the sign-off
command's thirteen runs in three lanes and the own checks in two, side by
side. It ended ``110 passed, 0 failed``. Every DEF that it built, all thirteen
layouts from both grades' ``7_final`` to ``12_live`` and the power
revision's ``7_final`` and ``8_eco``, equals the development build's byte
for byte, so run 20's figures of the revision and runs 16 and 17's of the
earlier layouts stand.

Two earlier attempts were stopped. The first, on 3308ea8, rebuilt the
1.2 GHz grade's chain inside the lanes: within ``make fast-TARGET`` the
live change's netlist depended on that grade's constraints, and its
synthesis inherited that make's folder, RTL and constraints, so the
averaged-detector stage synthesized the grade's netlist again and the own
checks then rebuilt the grade's layouts while its sign-off runs read them
(``fast-scan-shift@7_final`` failed in ``4_stitch``). 5440c1d fixed it, and
run 18's long ``fast-*@12_live`` entries suggest the same silent rebuild
there, with identical results. The second, on 5440c1d, ran four sign-off
runs at once, and the kernel's out-of-memory killer stopped three of them
(each holds 6 to 7 GB); 0ece695 runs at most three.

Sign-off at the release bars::

    signoff-command                pass  1756 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco                    pass  1597 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock                   pass  1841 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-spare                  pass  1339 s  SIGNOFF PASS tru_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-metal                  pass  1875 s  SIGNOFF PASS tru_metal: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-live                   pass  1800 s  SIGNOFF PASS tru_live: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-command           pass  1659 s  SIGNOFF PASS tru_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-eco               pass  1311 s  SIGNOFF PASS tru_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-spare             pass  1756 s  SIGNOFF PASS tru_fast_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-metal             pass  1756 s  SIGNOFF PASS tru_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-live              pass  1876 s  SIGNOFF PASS tru_fast_live: 31 passed; not applicable: antenna, rebuilt, levels
    power-signoff-command          pass  1548 s  SIGNOFF PASS tru_power: 31 passed; not applicable: antenna, rebuilt, levels
    power-signoff-eco              pass  1426 s  SIGNOFF PASS tru_power_eco: 31 passed; not applicable: antenna, rebuilt, levels

The six own checks passed on all thirteen layouts, as did the four-state
benches (the frozen design's and the revision's copy), the loop latency
on the RTL, the three unit benches of the lock detector, the change's
model check, the Vt swap check on the revision's ``8_eco`` and the trace
compare of the revision's RTL with release 1.5's (14 runs, no difference
in any cycle). The views of the 1.0625 GHz grade's ``12_live``, of the
revision's ``8_eco`` (its hand-off) and of the 1.2 GHz grade's ``12_live``
passed their check (worst difference +1.7 ps at SS and +0.7 ps at FF,
tolerance 5 ps) and the two-instance top, and the own checks caught all
16 of their planted faults, among them the revision's unreset pointer in
four states, a moved and a resized cell after the Vt swap, and a
one-cycle delay of ``spec_valid`` in the trace compare.

Both power configurations caught their planted fault (a circular line one
entry too long, which the bench fails) and drew 90% of all mutants and
85% of control mutants. CI (``.ci/run`` on a clean clone of 5440c1d with
an empty HOME) gave ``30 passed, 0 failed`` in 8 minutes beside the
stopped second attempt; 0ece695 changes only ``make signoff``'s lanes and
the README, which CI does not run.
