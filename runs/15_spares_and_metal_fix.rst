Run 15: spare cells and the metal-only LOCKCFG fix
==================================================

Commits 16868f8 to 7a6e045. Both grades' handed-over databases (``9_lock``
at 941 ps and the 1.2 GHz grade's ``8_eco``) got 640 spare cells in the
stage ``10_spare``, and LOCKCFG's reset value went from 0x8040 to 0xF110
as a metal-only fix on each spare base in the stage ``11_metal``. The
figures below are from the stages' logs and from sign-off runs of the four
new configurations on e258c9f's scripts (normal runs with ``--record``,
which wrote their rows into ``runs/signoff.csv``); every one gave SIGNOFF
PASS. The change's bench gained two additions after these runs (f04cce9,
below), and release run 16 ran everything again.

The reset value
---------------

The plan's first draft took 0xC110 (THRESH 272, COUNT 12) from four symbol
sets a step. The review (H1) ran 40 more and found three false locks at a
0.5-sample step, and no THRESH and COUNT with none at all, so the rule is
now read as a rate over 240 runs (``python3 loop_gains.py lock-seeds`` in
the change's copy)::

    LOCK SEEDS periodic thresh=272 count=15 runs=240 with_rise=240 with_loss=1 losses=1 unseen_large_steps=1 latest_rise=45
    LOCK SEEDS live thresh=272 count=15 runs=240 with_rise=167 with_loss=167 losses=402 unseen_large_steps=0 latest_rise=199
    LOCK SEEDS thresh=272 count=15 ok

272 and 12 gave five false locks and failed, and 64 and 8 lost lock in
239 of 240 periodic runs. On live traffic (new symbols in every block) no
value works, and the new one is worse than the old there (``live`` line
above, against 14 runs with a rise and 18 losses at 0x8040). That stays
open in ``signoff/pending`` as ``lock-traffic``.

Spare insertion
---------------

========================================== ================ ================
Figure                                     1.0625 GHz grade 1.2 GHz grade
========================================== ================ ================
Spare cells placed (groups)                640 (40)         640 (40)
Start cells moved                          0                0
Fillers under spares removed / added back  3,029 / 202      3,043 / 239
Farthest register from a group's point     15.4 um          15.3 um
Router / antenna violations                0 / 0            0 / 0
cells_added (sign-off's count)             600              600
nets_rerouted (goal at most 880)           134              114
Setup slack, func, SS (before: start)      +22.6 (+22.7) ps +29.6 (+28.5) ps
Hold slack, FF                             +6.9 ps          +6.8 ps
TT leakage (start)                         0.814 (0.814) mW 0.843 (0.843) mW
RVT / SLVT share                           92.26% / 1.43%   86.49% / 5.58%
========================================== ================ ================

The three grid points over the spectra buffers moved west to x = 116.48
um, as ``runs/img/spare_groups.png`` shows (spares red, macros blue).

What failed on the way, each fixed before the runs above:

* The own clock check counted the 80 spare flip-flops as sinks that no
  clock reaches. It now leaves out a clock pin that a tie cell holds.
* The scan view, the scan vectors and the floorplan check counted them as
  scan flip-flops on no chain. They now leave out flip-flops and clock
  gates whose scan enable a tie cell holds, and the floorplan check fails
  such a spare with any input not tied (``make spare-tie-fails`` plants two
  loose spares; both checks fail on the copy).
* Sign-off's frozen check counted the spare flip-flops and clock gates as
  added to the clock tree, although their clock pins are tied. The spare
  configurations list ``spare_*`` under ``except``.
* Sign-off's ``cells_added`` counts 600 of the 640 placed cells, so the
  goal holds that figure. Which 40 it leaves out was not looked into.

The metal fix
-------------

The patch, synthesized from ``flow/11_metal_patch.v`` with both copies'
reset values onto the spares' types, is five OR2x2 (bits 4, 8, 12, 13 and
14), an AND2x2 and an INVx1 (bit 6). The stage put each on the nearest
free spare, tapped rst on the nearest leaf of the reset tree and rewired
21 nets.

========================================== ================ ================
Figure                                     1.0625 GHz grade 1.2 GHz grade
========================================== ================ ================
Spares used (groups)                       g31, g32, g40,   g30, g31, g40,
                                           g41, g42         g41, g42
Farthest spare from its register           23.3 um          28.5 um
Nets rewired / nets_rerouted (goal <= 60)  21 / 21          21 / 21
Cells added, removed, moved, resized       0                0
Router / antenna violations                0 / 0            0 / 0
Changed registers, setup SS, before/after  +95.5 / +36.2 ps +111.3 / +32.5 ps
Changed registers, hold FF, before/after   +48.0 / +71.9 ps +61.5 / +81.0 ps
Setup slack, func, SS (sign-off)           +22.5 ps         +29.3 ps
Hold slack, FF (sign-off)                  +6.9 ps          +6.8 ps
TT leakage                                 0.814 mW         0.843 mW
========================================== ================ ================

The changed registers' figures are the flow's (``make metal-start-timing``
and the stage's log). Their setup lost 59 and 79 ps, within the plan's
estimate of 60 ps for a spare 10 um away and 90 ps at 30 um, and the
worst is now the reset path into bit 14 (``u_reset_sync.stage2`` through
the tree to the OR2x2 28.5 um away on the 1.2 GHz grade). Hold at FF
gained.

Failed on the way:

* A first trial tapped rst on the nearest net of the reset tree, which
  could be the synchronizer's own output (review H5). The stage now taps
  leaf nets only.
* The first full sign-off of the 1.2 GHz grade's fix failed its frozen
  check on M1, with 21 changes such as ``metal_fix_next_new_12 (VIA12 new
  at 10.881 100.125)``: the router's vias onto the cells' M1 pins count as
  M1. The configurations now hold V7, M8, M9 and V8, and everything else
  in that run passed (setup +29.3 ps at SS, hold +6.8 ps at FF, the
  planted fault caught).
* Reading the spare base's parasitics before the edits, to report the
  changed registers' starting slack, changed the router's result (the
  same netlist gave another DEF). That report runs on its own now, and the
  stage's DEF is the same with or without the report after the routing.

After these runs, sign-off's mutant draw on the change's copy showed one
survivor more than the lock copy's: bit 3 of stream 1's run count register
inverted (control mutant 102), which the lock copy's cfg_sts run caught at
COUNT 8. The bench's cfg_sts run now writes 0x8040 first, and the
delay-step case moves one of stream 1's evaluations by a GAIN1 write at a
run count of 6. Neither caught it: sign-off ran the mutant on the
delay-step case, whose bench log was unchanged by it, so the survivor is
listed in the README.

Not run here: the own checks' planted faults on the 1.2 GHz grade's new
layouts (they run on the 1.0625 GHz grade's with the same scripts, and
``spare-tie-fails`` on both), and an IR analysis of the spares alone
(sign-off's IR check passed on all four layouts at the figures above).
