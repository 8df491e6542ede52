Run 11: the lock-detect ECO
===========================

Release 1.2 adds a lock indicator per stream (LOCKCFG, LOCK, LOSS0 and
LOSS1, specified in the interface description under Lock detection) as a
functional ECO on the Vt-recovered database ``8_eco``. The frozen RTL,
model, testbench and flow stay as they are. ``eco/`` holds the change as
patches, ``make lock-copy`` applies them to a copy under ``build/lock/src``,
and the stages ``9_lock_place`` and ``9_lock`` put it into the layout.
This record covers the stage's development on the databases of run 10,
with sign-off runs of ``signoff/tru_lock.toml`` on the result.

The change area
---------------

The patch logic is the two detectors, LOCKCFG, the loss counters and the
answer multiplexers, 509 cells with 60 flip-flops, synthesized alone in
RVT from the same modules as the patched RTL. It lands west of the middle
of the die, between the control unit and the loop filters, where it takes
the free sites of the fillers (red in the picture, start cells grey). The
scattered red cells further out are the input buffers, each next to the
register or repeater that it taps.

.. image:: img/lock_area.png
   :width: 400

The estimate behind the goals
-----------------------------

The goals of ``signoff/tru_lock.toml`` are twice what the change was
estimated to need before it was built:

* Cells added: the patch's 509 cells, one input buffer for each of the 108
  register inputs that the patch reads, and a buffer at each end of the
  scan links that lie more than 10 um from the new flip-flops, at most 16,
  which is 633. The goal is 1,266 at most.
* Cells removed: none, since the patch only adds logic and takes over the
  D pins of 20 answer registers through multiplexers. The goal is 0.
* Nets rerouted: the patch's 489 internal nets, 108 buffer outputs and 20
  multiplexer outputs as new nets, and as changed start nets the 108 tapped
  nets, the 20 old D nets, 8 scan links and 16 scan buffer nets, about 15
  clock leaves and 10 scan enable nets, which is 794. The goal is 1,588 at
  most.
* Cells moved: 0.

Trials and fixes
----------------

Each trial ran both stages, under a minute together, and was judged on
the flow's extraction. The flow's worst setup slack at SS on ``8_eco`` is
+30.0 ps, which sign-off reads as +28.3 ps.

#. All 60 new clock pins went to the one leaf nearest the patch's centre.
   A leaf now takes at most 4.
#. The nearest leaves included some that also clock gates, which arrive
   early by design. Sign-off's skew rose to 91.4 ps at SS (limit 80), with
   a new loss counter flip-flop as the earliest sink. Only leaves that clock
   registers alone are candidates now, and insertion and skew came back to
   269.6 and 32.0 ps.
#. ``repair_design`` legalized around its buffers and moved 4,922 start
   cells. Start cells are now FIRM during repair, and none moves.
#. The link of chain 0 lies 70 um from the patch. Joining the new run
   directly put that wire on the functional net of
   ``u_fft.u_stage4.out_q_reg[8]``, whose slew rose to 217 ps, and an FFT
   path missed by 88 ps. A link farther than 10 um now gets a buffer at
   each end.
#. The detector's compare (``|e|`` by negation, then against THRESH) gave
   17 levels of logic and -30.5 ps after routing. The RTL now compares
   ``-THRESH <= e <= THRESH`` with two compares side by side, which is the
   same function (checked exhaustively on a grid of ``e`` and THRESH, and
   proved by sign-off's equivalence), and the patch is synthesized for a
   500 ps clock. The patch's own end points then had +57 ps after
   placement.
#. The input buffers on the gain registers' QN pins added load and wire to
   the start paths through the loop filter, which lost 36 ps
   (``u_ctrl.gain_kp0[4]`` to ``u_loop0.acc[18]``, +34.0 ps on ``8_eco``,
   -6.2 ps). A buffer now taps the most loaded net among the register's
   output and the repeaters behind it, with an inverter where that net has
   the other polarity. The flow's worst slack came to +6.4 ps.
#. Hold repair with a 10 ps margin padded 51 existing shift paths that
   sign-off passes between 0 and 10 ps. It now pads only paths that miss,
   and the patch's own end points keep +46 ps of hold.

Results
-------

Sign-off runs ``lock_try1`` (development, with the frozen testbench, so
its bench failed on the new addresses) and ``lock_try2`` (with the patched
testbench) on the final ``9_lock``, against run 10's figures for
``8_eco``:

========================================= ================ ================
Figure                                    8_eco (run 10)   9_lock
========================================= ================ ================
Setup slack, func, SS / FF                +28.3 / +205.3   +22.7 / +206.1
Hold slack, func and shift, FF / SS       +7.5 / +25.6     +6.9 / +25.6
Clock insertion / skew, SS (own check)    269.5 / 32.0 ps  269.6 / 32.0 ps
Static IR drop                            1.28%            1.28%
Power on the workload, TT                 40.11 mW         39.80 mW
TT leakage                                0.8135 mW        0.8136 mW
RVT / LVT / SLVT share                    92.09 / 6.45 /   92.17 / 6.38 /
                                          1.47%            1.45%
Placed cells (fillers out)                56,338           56,967
Registers                                 12,456           12,516
Scan chains                               1,556 to 1,557   1,564 to 1,565
Scan enable depth / latest SE, SS         18 / 1,263 ps    18 / 1,286 ps
Loop latency (netlist)                    101 cycles       101 cycles
Cells added / removed / moved / resized   --               629 / 0 / 0 / 0
Nets rerouted                             --               936
Router violations, DRC                    0, 0             0, 0
Coverage, lines / branches                99.0 / 98.6%     99.4 / 98.9%
Mutants caught, all / control             90 / 85%         90 / 85%
========================================= ================ ================

The patched testbench's workload reads the four new registers too, which
is why its power differs from run 10's bench on the same kind of traffic
(``lock_try1``, with the frozen bench on ``9_lock``, read 40.22 mW).

The worst setup path at SS is now ``u_ctrl.gain_ki0[4]`` into the loop
filter's integrator update, whose register feeds the patch's landing
strobe. The flow reads it at +6.4 ps and sign-off at +22.7 ps. The 30 ps
that the Vt recovery ECO kept on the flow's figures is not kept on the
start paths that the patch loads, and the goal that sign-off holds is
slack at or above 0. The patch's own end points keep +36 ps of setup after
placement. The router rerouted 936 nets, 142 more than estimated, which
are neighbours that it moved to reach the new pins.

Not checked or open
-------------------

* LOSS stopping at 0xFFFF needs over 65,535 losses of two windows each, so
  only the unit bench ``tru_lock`` checks it. The top-level bench does not
  reach ``e = -32768`` either.
* A window whose update GAIN writes hold off in every cycle is not tested.
* THRESH 64 suits the model's test signal but not the bench's delay-step
  data, whose settled ``|e|`` reaches about 120 (the plan, under Threshold
  and count).
