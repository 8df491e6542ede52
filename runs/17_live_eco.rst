Run 17: the averaged lock detector as a functional ECO
======================================================

Commits 5eab60e to 993588e. Release 1.5's detector (the plan, under
Averaged lock detection) was made as an ECO on both grades' handed-over
databases (``11_metal``), in the stages ``12_live_place`` and ``12_live``.
The figures are from the stages' logs, the own checks on both layouts, and
sign-off runs of ``signoff/tru_live.toml`` and ``signoff/tru_fast_live.toml``
at the release bars on the databases of 993588e's scripts. Those runs
passed every layout item (timing, clocks, frozen, goals, DRC, LVS, IR,
power, faults) and failed only the bench's ``cfg_sts`` run in the coverage
and gate-level items, and the record, for the reasons below.

The reset values
----------------

The rule of release 1.4 (every run rises, at most one in a hundred locks
falsely or misses a step of 0.3 sample or more) was read on both traffics
over 240 runs each, plus live traffic without a step, with the patched
``model/loop_gains.py``::

    LOCK SEEDS periodic thresh=32 count=14 runs=240 with_rise=240 with_loss=0 losses=0 unseen_large_steps=0 latest_rise=69
    LOCK SEEDS live thresh=32 count=14 runs=240 with_rise=240 with_loss=1 losses=1 unseen_large_steps=1 latest_rise=97
    LOCK SEEDS live without a step thresh=32 count=14 runs=40 rise_once_and_stay=40 latest_rise=13
    LOCK SEEDS thresh=32 count=14 kp=3 ki=7 ok

A plain average and a limited average both failed the rule on live
traffic (74 and 69 runs with a false lock at their best values); only the
limited average with LOCK falling above 2 THRESH met it. The review (L1)
then showed that a step after LOCK has risen is rarely seen
(``lock-after``): on live traffic LOCK fell after none of 200 steps of 0.1
to 0.5 sample and after 1 of 40 at 0.8 sample. That is stated as a limit,
not fixed, because a second fall rule made 32 to 111 of 480 live runs lose
lock falsely. ``lock-traffic`` left ``signoff/pending``.

The ECO
-------

================================== ===================== =====================
Figure                             1.0625 GHz grade      1.2 GHz grade
================================== ===================== =====================
Patch cells (synthesized, RVT)     1,309, 40 flip-flops  1,309, 40 flip-flops
cells_added (goal at most 2,300)   1,442                 1,488
Added by Vt (R / L / SL)           947 / 269 / 226       718 / 268 / 502
Input tap buffers                  134                   134
Registers rewired (D pins)         28                    28
Nets routed by the stage           1,632                 1,678
nets_rerouted (goal at most 2,800) 1,960                 1,803
Cells moved, removed, resized      0, 0, 0               0, 0, 0
Start cells left without loads     28 (6 metal-fix       28 (6 metal-fix
                                   spares)               spares)
Spares free / used                 633 / 7, unchanged    633 / 7, unchanged
Clock leaves taking the new pins   11 (4 pins at most)   11 (4 pins at most)
Chains                             1,570 x2, 1,569 x6    1,570 x2, 1,569 x6
Router / antenna violations        0 / 0                 0 / 0
================================== ===================== =====================

Timing before (``11_metal``, run 16) and after, sign-off at the release
bars unless noted:

============================================== ============ ============ ============ ============
Figure                                         941 before   941 after    833 before   833 after
============================================== ============ ============ ============ ============
Setup, func, SS                                +22.5 ps     +20.6 ps     +29.3 ps     +29.3 ps
Setup, func, FF                                +205.7 ps    +204.8 ps    +171.8 ps    +172.4 ps
Hold, func and shift, FF                       +6.9 ps      +6.3 ps      +6.8 ps      +6.8 ps
Setup, shift, SS                               +6,595 ps    +6,595 ps    +6,241 ps    +6,236 ps
Worst new path, ERROR to sum (flow, SS)        --           +115.5 ps    --           +99.1 ps
Worst new path, LOCKCFG to sum (flow, SS)      --           +55.5 ps     --           +93.4 ps
Worst new path, sum to run and lock (flow, SS) --           +192.2 ps    --           +134.2 ps
Worst new endpoint, hold at FF (flow)          --           +18.4 ps     --           +20.4 ps
Clock insertion / skew, own check, SS          269.7 / 32.0 269.7 / 32.0 281.1 / 32.2 281.2 / 31.5
TT leakage                                     0.814 mW     0.817 mW     0.843 mW     0.849 mW
Power on the workload (TT)                     39.8 mW      39.9 mW      45.4 mW      45.5 mW
Static IR drop                                 1.28%        1.28%        1.45%        1.45%
RVT / SLVT share                               92.26% /     91.61% /     86.49% /     85.54% /
                                               1.43%        1.78%        5.58%        6.27%
============================================== ============ ============ ============ ============

The goal of no loss of slack was missed on the 941 ps grade by 1.9 ps of
setup and 0.6 ps of hold, both on start paths: ``u_ctrl.gain_ki0[0]`` to
``u_loop0.update_integ[6]`` and ``gain_kp0[4]`` to ``u_loop0.acc`` for setup,
``cfg_data[7]`` to ``u_ctrl.command[7]`` for hold. The causes measured were
launch and capture clocks 2 to 5 ps later on leaves that took new clock
pins, and 0.1 to 0.6 fF of coupling from the patch's wires beside the loop
filters' nets. Guards on the leaf choice and on the patch area cut the loss
from 20 to 25 ps to these figures. Both misses stand in ``signoff/pending``.

What failed on the way, each fixed before the figures above:

* The patch synthesized with untimed ports was built for area, with about
  40 levels of logic between LOCKCFG and the sums, and placement read
  -2.5 ns. Synthesized against a 700 ps clock with its ports timed as the
  registers and their tap buffers drive them, it has 1,309 cells instead of
  967 and closes with margin.
* A first layout hung new flip-flops on leaves 110 to 126 um away, and
  sign-off's clock slew at TT read 64.7 ps against 60 ps on 12 pins. The
  leaf choice is now held within 70 um.
* The change's bench ran ``cfg_sts`` in sign-off's bench item but failed it
  in the coverage and gate-level items, whose builds differ from the bench
  build (below).
* The own clock check's tied-clock rule passed a working register whose
  clock a tie cell held. It now leaves out only tied clock pins of
  registers that load nothing, and ``spare-clock-tie-fails`` on both grades'
  spare bases shows it failing on such a register.

Own checks on both ``12_live`` layouts passed: the scan shift of all eight
chains from the traced chain view, the clock check in both modes, the loop
latency of 101 cycles, the Vt shares, the floorplan and scan check (76 of
76), and the scan enable's timing. The spare table equals ``11_metal``'s on
both grades.
