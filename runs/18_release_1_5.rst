Run 18: release 1.5
===================

``make signoff`` on a fresh clone of commit 78848b6 with an empty build
folder, from 09:33 to 12:19 (166 minutes), with the sign-off command's
eleven runs in three lanes and the own checks in a fourth, side by side.
It ended ``90 passed, 0 failed``. Every DEF that it built, both grades' from
``7_final`` to ``12_live``, equals the development build's byte for byte,
so run 17's figures of ``12_live`` and run 16's of the earlier layouts
stand.

Sign-off at the release bars::

    signoff-command                pass  1553 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco                    pass  1581 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock                   pass  1761 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-spare                  pass  1691 s  SIGNOFF PASS tru_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-metal                  pass  1768 s  SIGNOFF PASS tru_metal: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-live                   pass  1882 s  SIGNOFF PASS tru_live: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-command           pass  1592 s  SIGNOFF PASS tru_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-eco               pass  1624 s  SIGNOFF PASS tru_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-spare             pass  2037 s  SIGNOFF PASS tru_fast_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-metal             pass  1795 s  SIGNOFF PASS tru_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-live              pass  1957 s  SIGNOFF PASS tru_fast_live: 31 passed; not applicable: antenna, rebuilt, levels

The six own checks passed on all eleven layouts, as did the four-state
bench, the loop latency on the RTL, the three unit benches of the lock
detector (the lock copy's, release 1.4's and release 1.5's), the change's
model check (``LOCK SEEDS thresh=32 count=14 kp=3 ki=7 ok``), both grades'
views of ``12_live`` with their check (worst difference +1.7 ps at SS and
+0.7 ps at FF, tolerance 5 ps) and two-instance top (0 router violations,
437 nets with 877 pins, 0 open), and the 13 planted faults of the own
checks, among them the tied working clock on both grades' spare bases.

Both ``12_live`` configurations caught their planted fault (the detector
judging one window alone) and drew 90% of all mutants and 85% of control
mutants. CI (``.ci/run`` on a clean clone of 78848b6 with an empty HOME)
gave ``21 passed, 0 failed`` in 994 s, beside this run.
