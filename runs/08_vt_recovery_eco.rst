Vt recovery ECO
===============

The ECO (``make eco``, ``flow/8_eco.tcl``) runs on the closed database
``7_final`` and writes ``8_eco``. The closed database already meets the
RVT floor, so the ECO recovers leakage only. Its rules are in the plan,
section Vt recovery ECO: SLVT cells first, then LVT, most setup slack
first, a swap kept only where the worst slack through the cell stays at 30
ps setup and 10 ps hold at SS and FF, and clock tree cells left alone.

Rounds
------

The stage log of the build, with the flow's own timing on the closed
layout's extraction::

    8_eco_before ss: setup WNS 40.4 ps, TNS 0.0 ps, hold WNS 25.5 ps, TNS 0.0 ps
    8_eco_before ff: setup WNS 221.6 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
    8_eco_round1: SL cells tried 1529, below the setup margin 0, swapped to R 932, L 244
    8_eco_round1 ss: setup WNS 27.8 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
    8_eco_round2: L cells tried 7561, below the setup margin 9, swapped to R 4012
    8_eco_round2 ss: setup WNS 29.0 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
    8_eco_restore: 24 cells restored to keep the setup margin
    8_eco_restore ss: setup WNS 30.0 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
    8_eco: 17810 fillers take their neighbour's flavour
    8_eco ss: setup WNS 30.0 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
    8_eco ff: setup WNS 208.3 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

Three trials decided the stage's form. The first kept a swap at 25 ps of
setup slack. Sign-off then read +23.4 ps at SS, on the ``sts_ready`` input
into the status queue's clock gate, where its timing of the port budget
reads about 2 ps below the flow's. A margin of 30 ps followed. Round 1
then still ended 2.2 ps below the margin: a swap changes the load that its
input pins put on their drivers, which moves paths through the drivers'
other loads that the cell's own pins do not show. The restore pass puts
the swapped cells on the worst path back until no path is below the
margin, which took 24 cells. The stage takes about 70 seconds.

The ECO's 455 SLVT clock tree cells (the tree's BUFx12f leaves) stay as
they are. They leak 24 uW at TT, more than all other standard cells
together after the ECO, but the tree's insertion and skew were balanced
with them and the frozen clock tree must not change.

Before and after
----------------

Sign-off's figures on ``7_final`` (the closed database, run 7) and on
``8_eco``, both on the workload at TT. Cell counts leave out taps, fillers
and macros.

========================================= ================== ==================
Figure                                    Closed (7_final)   ECO (8_eco)
========================================= ================== ==================
RVT cells                                 46,954 (83.34%)    51,881 (92.09%)
LVT cells                                 7,400 (13.14%)     3,631 (6.45%)
SLVT cells                                1,984 (3.52%)      826 (1.47%)
TT leakage                                0.8288 mW          0.8135 mW
Standard cells' share of that leakage     55.4 uW            40.1 uW
Total power on the workload               40.22 mW           40.11 mW
Setup slack, func, SS / TT / FF           +48.2 / +164.9 /   +28.3 / +142.9 /
                                          +217.9 ps          +205.3 ps
Hold slack, func, SS / TT / FF            +24.9 / +14.2 /    +25.6 / +13.8 /
                                          +7.4 ps            +7.5 ps
Setup slack, shift, SS / FF               +7,727.9 /         +7,630.2 /
                                          +7,848.1 ps        +7,814.8 ps
Hold slack, shift, SS / FF                +24.9 / +7.4 ps    +25.6 / +7.5 ps
Clock insertion, SS / FF (own check)      269.5 / 162.9 ps   269.5 / 162.9 ps
Clock skew, SS / FF (own check)           32.0 / 19.5 ps     32.0 / 19.5 ps
========================================= ================== ==================

The ECO swapped 5,162 cells: 923 SLVT to RVT, 235 SLVT to LVT and 4,004
LVT to RVT. Their leakage at TT fell from 16.05 to 0.80 uW, a saving of
15.25 uW. The macros leak 0.773 mW of the 0.814 mW, so the block's
leakage falls by only 1.8%. Sign-off's ``frozen`` check found no cell
added, removed or moved and no net rerouted (``cells_resized`` 5,162), and
no new setup or hold violation appeared at any corner. The hold figures
moved by a few tenths of a ps only, because a slower cell on a data path
can only add delay.

Clock gates on idle streams
---------------------------

Power of the ECO'd layout on the workload run with both streams active,
with stream 1 idle, and with both idle (``+idle_streams=1`` and ``2``: the
stream disabled after reset and its buses held quiet, the same 6,585
cycles and 6,196 ns). Each is sign-off's power check, ``signoff run
signoff/tru_eco.toml --only power -D workload=...``, at TT:

============================= ========== ============== ==========
Figure (mW)                   Both       Stream 1 idle  Both idle
============================= ========== ============== ==========
Total                         40.11      29.79          15.12
Clock network                 4.51       3.40           1.12
Registers                     11.39      7.63           1.40
Logic                         4.95       2.87           0.08
Macros                        19.26      15.89          12.52
============================= ========== ============== ==========

By unit, from sign-off's power of each instance, stream 1 going idle
saves 3.53 mW on the sample side (``u_ingest1`` and its two ring macros,
which fall to their leakage) and 3.60 mW on the decision side
(``u_dec_fft``'s lane 1, ``u_xspec1`` and ``u_vector1``, which fall to 12
uW). The FFT, ramp and rotator then run half as often, and their gate
closes when both streams are idle (``u_fft`` 9 uW). Every gate closes as
the plan says it does, so there is no finding. What remains with both
streams idle is the ungated part that the plan puts on the free clock:
the two spectra macros (6.0 mW), ``u_specbuf`` (0.43 mW), ``u_ctrl`` (0.43
mW), the loop filters, and the clock tree down to the gates (1.12 mW).

The idle buses are held at zero while the normal workload drives random
values between samples, so the saving also holds the input ports' toggling.
The macros' power rests on the typical-only Liberty and the stated 0.6 and
1.8 mW, so the macro figures are estimates.
