====
Runs
====

One row per run that decided something. Setup is the worst slack at the
slow corner (SS) and hold at the fast corner (FF), in ps; a run that did
not reach the clock tree has ideal clocks. Overflow is global routing's,
DRC counts router violations and sign-off's DRC markers beyond the stock
ones. Area is the placed standard-cell area without fill.

===== ======== ================ ========== ========= ======== ======== ======= =========== ===============================
Run   Commit   Stage reached    WNS (ps)   TNS (ps)  Hold     Overflow DRC     Area (um2)  Record
===== ======== ================ ========== ========= ======== ======== ======= =========== ===============================
1     3631468  4_dpl            +30.1      0         ideal    --       --      10,134 (1)  ``01_first_synthesis.rst``
      (before)
2     24d458f  7_final          +33.7      0         +4.2     0        0       --          ``02_abutted_macros.rst``
      (trial)
3     72c3d8b  sign-off         +41.8      0         +7.8     0        0 / 0   9,183       ``03_first_signoff.rst``
4     45556fd  sign-off         +45.4      0         +7.7     0        0 / 0   9,163       ``04_slew_and_scan_enable.rst``
5     6b54a58  sign-off         +45.4      0         +8.0     0        0 / 0   9,143       ``04_slew_and_scan_enable.rst``
6     94e3b2f  sign-off (PASS)  +48.2      0         +7.4     0        0 / 0   9,117       ``05_broken_chains.rst``
7     b71a115  sign-off (PASS)  +48.2      0         +7.4     0        0 / 0   9,117       ``06_release_signoff.rst``
8     4850eca  ECO, sign-off    +28.3      0         +7.5     0        0 / 0   9,117       ``08_vt_recovery_eco.rst``
      (trials)
9     73a42df  sign-off (PASS)  +48.2 /    0         +7.4 /   0        0 / 0   9,117       ``09_release_1_0.rst``
               both, release    +28.3                +7.5
10    82e198a  sign-off (PASS)  +48.2 /    0         +7.4 /   0        0 / 0   9,117       ``10_release_1_1.rst``
               both, release    +28.3                +7.5
11    5d5b108  lock ECO,        +22.7      0         +6.9     0        0 / 0   9,193       ``11_lock_eco.rst``
               sign-off
12    d0627f8  sign-off (PASS)  +48.2 /    0         +7.4 /   0        0 / 0   9,117 /     ``12_release_1_2.rst``
               all three,       +28.3 /              +7.5 /                    9,193
               release          +22.7                +6.9
13    4234020  1.2 GHz grade,   +39.8 /    0         +5.4 /   0        0 / 0   9,279       ``13_fast_grade.rst``
               sign-off         +28.5                +6.8
14    52c4248  sign-off (PASS)  +48.2 /    0         +7.4 /   0        0 / 0   9,117 /     ``14_release_1_3.rst``
               all five,        +28.3 /              +7.5 /                    9,193 /
               release          +22.7 /              +6.9 /                    9,279
                                +39.8 /              +5.4 /
                                +28.5                +6.8
15    e258c9f  spares, metal    +22.6 /    0         +6.9 /   0        0 / 0   9,275 /     ``15_spares_and_metal_fix.rst``
               fix, sign-off    +22.5 /              +6.9 /                    9,275 /
               (PASS, four)     +29.6 /              +6.8 /                    9,361 /
                                +29.3                +6.8                      9,361
16    7a6e045  sign-off (PASS)  +48.2 /    0         +7.4 /   0        0 / 0   9,117 /     ``16_release_1_4.rst``
               all nine,        +28.3 /              +7.5 /                    9,193 /
               release          +22.7 /              +6.9 /                    9,275 /
                                +22.6 /              +6.9 /                    9,275 /
                                +22.5 /              +6.9 /                    9,279 /
                                +39.8 /              +5.4 /                    9,361 /
                                +28.5 /              +6.8 /                    9,361
                                +29.6 /              +6.8 /
                                +29.3                +6.8
17    993588e  averaged lock    +20.6 /    0         +6.3 /   0        0 / 0   9,431 /     ``17_live_eco.rst``
               ECO, sign-off    +29.3                +6.8                      9,524
               (layout items)
18    78848b6  sign-off (PASS)  as runs    0         as runs  0        0 / 0   as runs     ``18_release_1_5.rst``
               all eleven,      16, 17               16, 17                    16, 17
               release
19    cb61e18  power of         --         --        --       --       --      --          ``19_power_measurement.rst``
               12_live
20    9045676  power revision,  +52.2 /    0         +5.0 /   0        0 / 0   9,407 /     ``20_power_revision.rst``
               sign-off (PASS,  +33.9                +6.7                      9,407
               both)
21    0ece695  sign-off (PASS)  as runs    0         as runs  0        0 / 0   as runs     ``21_release_1_6.rst``
               all thirteen,    16, 17,              16, 17,                   16, 17,
               release          20                   20                        20
22    141e3f3  timing models    as runs    0         as runs  0        0 / 0   as runs     ``22_timing_models.rst``
               and pair top's   16, 17,              16, 17,                   16, 17,
               timing (no       20                   20                        20
               layout)
23    7237ea1  sign-off (PASS)  as runs    0         as runs  0        0 / 0   as runs     ``23_release_1_7.rst``
               all thirteen,    16, 17,              16, 17,                   16, 17,
               release          20                   20                        20
24    a24347e  mend layouts of  +44.8 /    0         +4.6 /   0        0 / 0   9,611 /     ``24_port_mend.rst``
               both grades,     +23.4 /              +4.2 /                    9,611 /
               sign-off (all    +36.3 /              +5.5 /                    9,363 /
               items but one    +33.0                +5.2                      9,363
               goal), release
               run
===== ======== ================ ========== ========= ======== ======== ======= =========== ===============================

(1) synthesized area, before placement.

Run 8 was the ECO's development on the closed database of run 7, with
sign-off's timing, power, frozen and DRC checks. Run 9 is release 1.0: the
closed database and the ECO'd one, each signed off at the release bars,
with the figures of the closed database first. Run 10 is release 1.1 on
the same databases, with the scan enable timed in shift mode, the scan
view and the two-instance top. The ECO moves no cell, so
the area is the same. Run 11 developed the lock-detect ECO on run 10's
``8_eco``, and its figures are sign-off's on ``9_lock``. Run 12 is
release 1.2, the three configurations at the release bars. Run 13 built
the 1.2 GHz grade at 833 ps, whose figures are its closed database's and
its Vt recovery ECO's. Run 14 is release 1.3, both grades and all five
configurations at the release bars. ``07_fixed_outline.rst`` records the outline, the
own checks' planted faults, the survivors and the margins of the closed
database.

Run 17 made release 1.5's averaged lock detector as an ECO on both
grades' metal fixes; its sign-off runs passed every layout item and failed
the change's bench in the coverage and gate-level items, which 73acdde
fixed. Run 18 is release 1.5, all eleven configurations at the release
bars, with every DEF equal to the development build's. Run 19 measured
where ``12_live``'s power goes, for the power revision's plan, and run 20
built the revision and signed off its ``7_final`` and ``8_eco``. Run 21 is
release 1.6, all thirteen configurations at the release bars. Run 22 made
the timing models of release 1.7 and timed the two-instance top on them
and flat; no layout changed. Run 23 is release 1.7, all thirteen
configurations at the release bars with the models' checks, every DEF and
model equal to the development build's. Run 24 laid both grades out anew from the mended
copies of release 1.8 and signed off their ``7_final`` and ``8_eco``; its
rows give the 1.0625 GHz grade's two layouts first.

Run 2 ran the flow of commit 24d458f without its floorplan change first,
which stopped in detailed routing with one violation; the table gives the
repeat with the gap between the spectra macros.
