=================
Integration notes
=================

Tringa-TRU is one flat block, ``tru``, with a single core clock. The modem
top level carries two instances, one per polarization. These notes say
what the top level must provide and what it can rely on. Port meanings
are in the interface description. The block comes in two speed grades
with one footprint. From release 1.8 each grade's database handed over is
its Vt recovery ECO ``8_eco``, laid out anew from RTL in which four faults
at the ports are mended: ``build/mend_power/pnr/8_eco`` for the
1.0625 GHz grade and ``build/mend_fast/pnr/8_eco`` for the 1.2 GHz grade
(section Speed grades). Both keep the outline and the signal and supply
pins of the earlier hand-offs. A figure below is that of the two
``8_eco`` databases unless another database is named with it.

Outline and pins
================

================ ========================================================
Item             Value
================ ========================================================
Die              155.358 x 112.320 um, fixed at RTL freeze
Core             151.038 x 108.000 um, 2.160 um in from each die edge
Signal layers    M1 to M7, and nothing of the block's signals above M7
Blockages        M1 to M8 over the whole outline in the LEF. M9 holds
                 only the supply pins and is not blocked.
Signal pins      M4 on the west and east edges, M5 on the north and south
                 edges
Supply pins      VDD and VSS on M9, 14 straps each, 1.6 um wide over the
                 core's full height, alternating at 3.2 um and repeating
                 every 10.8 um (VDD at x = 7.36 + 10.8 k um, VSS at x =
                 4.16 + 10.8 k um, k = 0 to 13)
================ ========================================================

Pins by edge, in order from the south end (west and east) or the west end
(north and south). Bus bits run from bit 0 upward. Positions are the pin
centres in um from the die's lower left corner.

====== ================================================================
Edge   Pins, in order (position)
====== ================================================================
West   ``rst_n`` (11.6), ``clk`` (12.1), ``smp1_i`` (38.5 to 43.3),
       ``smp1_q`` (43.8 to 48.5), ``smp1_valid`` (49.1), ``smp0_valid``
       (64.4), ``smp0_i`` (64.9 to 69.7), ``smp0_q`` (70.2 to 74.9)
East   ``dec_s1_q`` (21.1 to 22.7), ``dec_s1_i`` (23.2 to 24.8),
       ``spec_s1_q`` (25.3 to 33.2), ``spec_s1_i`` (33.8 to 41.7),
       ``dec_s0_q`` (47.0 to 48.5), ``dec_s0_i`` (49.1 to 50.7),
       ``spec_bin`` (51.2 to 53.8), ``spec_s0_q`` (54.3 to 62.3),
       ``spec_s0_i`` (62.8 to 70.7), ``spec_valid`` (71.2), ``spec_blk``
       (75.5 to 76.5), ``dec_blk`` (79.7 to 80.7), ``dec_first`` (81.8),
       ``dec_valid`` (82.3)
North  ``sts_valid`` (11.1), ``sts_ready`` (11.6), ``cfg_valid`` (12.1),
       ``cfg_ready`` (12.6), ``sts_data`` (13.2 to 29.5), ``cfg_data``
       (30.1 to 46.4)
South  ``scan_in`` (1.0 to 4.7), ``scan_out`` (55.4 to 59.1), ``scan_en``
       (66.0)
====== ================================================================

The clock pin sits at the southwest corner, next to the converter PLL.
The samples enter on the west edge, the spectra and decisions face the
equalizer on the east edge, and configuration and status use the north
edge. The views' LEF gives the exact shapes.

Supply and IR drop
==================

The top level feeds VDD and VSS on the M9 straps. Inside, the grid runs
from the M1 rails over straps on M5, M6 and M7 to an M8 and M9 mesh. With
the straps as the feed points, the static drop inside the 1.0625 GHz
grade's ``8_eco`` is 1.27% at the workload's power (36.2 mW at TT,
sign-off's figures), so the top level's grid may add 0.7% to stay within
the 2% budget.

The top level's grid meets the pins on M9 itself, with one strap at least
1.6 um wide over each of the 28 pin columns, joined by overlap. R0 and MX
keep the columns where the table above puts them, and MY moves them to
x = 155.358 um minus the listed position. The section Two instances at
the top shows such a grid connected to both instances.

Timing at the boundary
======================

Port budgets count from the mean clock arrival at the block's registers.
Every input goes into a register at its edge and every output comes from
a register, ``cfg_ready`` through one gate with the reset (Reset and scan
test), so the budgets below leave the rest of the 941 ps period to the
top level.

============================= ========== =============
Ports                         Direction  Budget (SS)
============================= ========== =============
``smp*``                      in         425 ps
``dec*``                      in         470 ps
``cfg_valid``, ``cfg_data``,  in         515 ps
``sts_ready``
``spec*``                     out        470 ps
``cfg_ready``, ``sts_*``      out        515 ps
============================= ========== =============

The constraints assume that a BUFx4 of the neighbour drives each input and
that each output drives 4 fF. Minimum delays are 0. With those
assumptions the hand-offs give the figures below. The slacks are
sign-off's (``signoff/tru_mend_power_eco.toml`` and
``signoff/tru_mend_fast_eco.toml``), the clock insertion and skew are
those of our clock check, and the mean clock arrival is the midpoint of
the reference register's early and late arrival (section Timing models),
which the views check records in the last two columns of
``block_func_ss.tsv`` and ``block_func_ff.tsv``.

=============================== ====================== ======================
Figure                          1.0625 GHz, ``8_eco``  1.2 GHz, ``8_eco``
=============================== ====================== ======================
Mean clock arrival, SS / FF     246.2 / 152.2 ps       not measured
Setup slack, func, SS           +23.4 ps               +33.0 ps
Hold slack, func and shift, FF  +4.2 ps                +5.2 ps
Clock insertion, SS / FF        286.8 / 174.2 ps       291.2 / 178.7 ps
Clock skew, SS / FF             38.6 / 25.1 ps         34.6 / 22.7 ps
=============================== ====================== ======================

Speed grades
============

The block comes in two speed grades of the same function. The 1.0625 GHz
grade is built from the power revision's RTL (release 1.6, with circular
delay lines and more clock gates) and the 1.2 GHz grade from release 1.5's
RTL, each with release 1.8's mend. A compare of the two RTLs at the ports
in every cycle of every bench run finds no difference (``make
mend-trace``). Each grade is synthesized and laid out in its own build
folder, with its own constraints and flow settings, and ``make
mend-power-TARGET`` and ``make mend-fast-TARGET`` run any make target for
a grade.

======================= ========================================= =========================================
Item                    1.0625 GHz grade                          1.2 GHz grade
======================= ========================================= =========================================
Clock period            941 ps                                    833 ps
Database handed over    ``8_eco`` in ``build/mend_power/pnr``     ``8_eco`` in ``build/mend_fast/pnr``
Closed database         ``7_final`` in the same folder            ``7_final`` in the same folder
Views built by          ``make mend-power-views``                 ``make mend-fast-views``
Folder of the views     ``build/mend_power/views``                ``build/mend_fast/views``
Checks of the views     ``make mend-power-check-views``,          ``make mend-fast-check-views``,
                        ``make mend-power-check-pair``,           ``make mend-fast-check-pair``,
                        ``make mend-power-check-pair-timing``     ``make mend-fast-check-pair-timing``
Sign-off configurations ``signoff/tru_mend_power.toml``           ``signoff/tru_mend_fast.toml``
                        (``7_final``),                            (``7_final``),
                        ``signoff/tru_mend_power_eco.toml``       ``signoff/tru_mend_fast_eco.toml``
                        (``8_eco``)                               (``8_eco``)
======================= ========================================= =========================================

The build folders of the earlier releases use the same stage names, so a
stage should always be named together with its folder.

Both grades have the same outline, signal pins and supply pins, and the
pin and supply tables of these notes hold for both. Each grade's floorplan
places every signal pin from ``flow/pins.tsv``. Sign-off's frozen check
holds the pins, their order and the outline to the DEF of the 1.0625 GHz
grade's earlier hand-off (the 1.2 GHz grade's ``8_eco`` through its
``7_final``), and it passed on all four layouts. The two grades'
``tru.lef`` files are identical. Either grade therefore drops into the
modem top without a change to its floorplan, signal routing or supply
straps. That is all that "drop-in" means here. The clock, the port budgets
and the IR share belong to the grade, and the top must set them for the
grade it carries.

Each interface keeps its share of the period in the 1.2 GHz grade. Its
budgets are those of the 1.0625 GHz grade scaled by 833/941 and rounded
up to the picosecond, as ``constraints/tru_fast_common.sdc`` and
``constraints/tru_fast_func.sdc`` set them.

============================================ ========== ================ ================
Ports                                        Direction  Budget at 941 ps Budget at 833 ps
============================================ ========== ================ ================
``smp*``                                     in         425 ps           377 ps
``dec*``                                     in         470 ps           417 ps
``cfg_valid``, ``cfg_data``, ``sts_ready``   in         515 ps           456 ps
``spec*``                                    out        470 ps           417 ps
``cfg_ready``, ``sts_*``                     out        515 ps           456 ps
``scan_in``, ``scan_out`` (func mode)        in, out    470 ps           417 ps
============================================ ========== ================ ================

The 1.2 GHz grade also leaves the top level less of the IR budget. Its
static drop inside the block is 1.45% at the workload's power (45.4 mW at
TT, with the clock at 833 ps) on its ``8_eco``, so a top that carries
this grade may add only 0.55% to stay within 2%, against 0.7% for
the 1.0625 GHz grade. These figures are sign-off's of
``signoff/tru_mend_fast_eco.toml``, and the grade's ``7_final`` reads the
same 1.45%. Like the 1.0625 GHz grade's, they rest on the SRAMs'
typical-only models.

Reset and scan test
===================

``rst_n`` is asynchronous, active low, and must be low for at least four
clock edges. The block synchronizes its release. ``cfg_ready`` falls with
``rst_n`` without a clock edge, within the block's max delay from
``rst_n`` (the constraints hold every path from ``rst_n`` to one period),
so the top sees it low at the second rising edge after ``rst_n`` falls at
the pin at the latest. The path runs through the reset synchronizer's
clear, which sign-off's timing leaves out, and the timing models carry no
arc for it. ``make mend-power-reset-ready`` and ``make
mend-fast-reset-ready`` (``OWN_STAGE=8_eco``) time it on the flow's
parasitics against the max delay less the status port's budget: at SS
``rst_n`` reaches ``cfg_ready`` in 395.5 ps with 30.5 ps of slack on the
1.0625 GHz grade, and in 264.4 ps with 112.6 ps of slack on the 1.2 GHz
grade. The spectra and status outputs are low from the first rising edge
after the fall. The block takes no configuration word once ``rst_n`` is
low, so the top must not rely on a transfer in the cycle in which
``rst_n`` falls.

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
``make mend-power-views`` and ``make mend-fast-views`` trace them in the
layout and write them as ``tru.scandef`` (DEF SCANCHAINS syntax, each
chain ordered with its flip-flops' ``SI`` and ``QN`` pins) and as the
table ``tru_scan_chains.tsv``, which gives each chain's ports, length,
polarity and flip-flops in shift order. ASAP7's scan flip-flop has only
an inverted output, so a chain with an odd number of flip-flops inverts
the shifted data. The spares are on no chain. The chains run through the
flip-flops in a different order in each grade, so the top's test patterns
must come from the ``tru.scandef`` of the grade it carries.

======== ========================== ==========================
Chains   1.0625 GHz, ``8_eco``      1.2 GHz, ``8_eco``
======== ========================== ==========================
0 to 3   1,574 each, not inverting  1,570 each, not inverting
4 to 7   1,574 each, not inverting  1,569 each, inverting
======== ========================== ==========================

A test of the block runs as follows. ``rst_n`` stays high throughout.

============ ========= ============================================================
Phase        scan_en   clk and data
============ ========= ============================================================
Shift        high      at most 100 MHz; ``scan_in`` at most 2 ns after the mean
                       clock arrival, ``scan_out`` valid 2 ns before the next edge
Capture      low       one pulse at the shift period
============ ========= ============================================================

``scan_en`` must reach the port at most 2 ns after the block's mean clock
arrival, launched on a clock edge by a register of the top level, and no
earlier than that edge (minimum 0). Every clock gate's test enable is
tied to ``scan_en``, so every gated clock runs while it is high. The
first clock edge after a change of ``scan_en`` must come at least one
shift period (10 ns) after the edge that launched the change, because
shift mode times ``scan_en`` at the 10 ns period for both edges and
nothing times it at the functional period.

The timing supports these test protocols:

========================== ========= ==============================================================
Protocol                   Supported Condition
========================== ========= ==============================================================
Slow shift, slow capture   yes       the table above: every pulse at the shift period
Launch-on-capture at speed yes       ``scan_en`` falls at least one shift period before the launch
                                     pulse and stays low for both the launch and the capture pulse,
                                     which may then be one functional period apart (941 or
                                     833 ps). With ``scan_en`` low every path from launch to
                                     capture is a func mode path, and sign-off times those at the
                                     grade's period at SS and FF. The clock gates then follow their
                                     functional enables, as in func mode.
Launch-on-shift at speed   no        the launch would be the last shift pulse, with ``scan_en``
                                     falling between it and a capture pulse one functional period
                                     later. The ``scan_en`` tree is a string of up to 17 buffers
                                     and inverters (1,290 ps from the port to its latest SE pin at
                                     SS on the 1.0625 GHz grade, 1,298 ps on the 1.2 GHz grade),
                                     timed at 10 ns only.
========================== ========= ==============================================================

On the 1.0625 GHz grade the tree from ``scan_en`` reaches the SE pins of
12,592 flip-flops and 345 clock gates through at most 17 buffers and
inverters, and on the 1.2 GHz grade those of 12,556 flip-flops and 87
clock gates through at most 16. These and the figures below are ``make
mend-power-timing-paths`` and ``make mend-fast-timing-paths``
(``TIMING_STAGE=8_eco``) on the flow's parasitics. Sign-off's worst shift
setup slack at SS, which is a ``scan_en`` path, is +6,561 ps on the
1.0625 GHz grade's ``8_eco`` (the views check's block session, whose worst
slacks are sign-off's), and was not measured on the 1.2 GHz grade's.

=========== ====== =============== ============= ===========================
Grade       Corner Setup slack     Hold slack    Latest SE arrival after the
                                                 port
=========== ====== =============== ============= ===========================
1.0625 GHz  SS     +6,545 ps       +73.4 ps      1,290 ps
1.0625 GHz  FF     +7,264 ps       +24.9 ps      627 ps
1.2 GHz     SS     +6,555 ps       +90.0 ps      1,298 ps
1.2 GHz     FF     +7,279 ps       +30.4 ps      634 ps
=========== ====== =============== ============= ===========================

Lock indicator
==============

Release 1.2 adds LOCKCFG (0x0A), LOCK (0x0B), LOSS0 (0x1D) and LOSS1
(0x1E), specified in the interface description under Lock detection.
From release 1.5 the detector judges a leaky average of each stream's
window errors over about 16 windows, each error limited to 3 THRESH. Bit
s of LOCK is set once COUNT averages in a row of stream s were within
THRESH, and it clears when the average leaves 2 THRESH. A top can use it
as follows.

* Read LOCK instead of judging ``ERROR`` itself, on live traffic and on a
  periodic training signal alike. With the reset values (THRESH 32, COUNT
  14, LOCKCFG 0xE020) LOCK rises in the model within 80 windows of reset
  or of a delay step of up to 0.8 sample on live traffic (about 10,200
  cycles at the sustained rate) and within 70 windows on the periodic
  signal, at the testbench's level and noise and the default gains. It
  then stays set: over 240 runs of each traffic one live run lost lock
  after it first rose, and on live traffic without a step every run rose
  once and stayed.
* On live traffic the loop's own slope wanders by up to 0.17 sample (rms),
  so LOCK there means that the loop is as settled as the traffic allows,
  not that it holds within 1/32 sample. In the model's periodic runs LOCK
  was never set more than a quarter sample from the final slope, but on
  other periodic signals it can rise during the loop's overshoot, about
  0.3 sample from it.
* A top needs no LOCKCFG write of its own. THRESH scales with the error's
  level, so a top whose traffic has a level far from the testbench's
  (amplitude 24, noise within 4) may set THRESH in proportion. Release
  1.4's 0xF110 does not work with the averaged detector (it misses most
  large steps), so a top that wrote it must stop. THRESH 0 has no meaning
  (LOCK then rises COUNT windows after a clear and stays).
* With gains of kp 2 and ki 8 the loop removes most of a step within a few
  windows, and LOCK rises by window 30 in the model without falling, but
  a step may then not lift the average above THRESH at all.
* Qualify LOCK with ``WIN_OK`` of that lane advancing, and with FREEZE.
  LOCK holds its last value while no window is used (decisions stopped,
  windows refused or spoiled), and it can rise while the stream is frozen.
* A SLOPE write or a restart clears the detector and its average. The
  windows still in flight then carry errors of the old slope into the
  fresh average, so keep COUNT at 5 or more.
* LOCK changes one clock edge after ``ERROR`` takes a window's error, and
  LOSS counts one edge after that.
* Count LOSS, not LOCK edges, for statistics. Steady counting means that
  the average keeps leaving 2 THRESH, which a settled loop does not do.
* rst and ``rst_n`` put LOCKCFG back to its reset value, so a top with its
  own value writes it again after every reset.
* A top that must work with earlier releases can tell them apart by a read
  of LOCKCFG after reset: releases 1.5 to 1.8 answer 0xE020, release 1.4
  0xF110, releases 1.2 and 1.3 answer 0x8040, and 1.0 and 1.1 answer with
  an error status word. Releases 1.2 to 1.4 judge each window's error
  alone, which says nothing on live traffic.

Spare cells and metal fixes
===========================

Both grades carry 640 spare cells in 40 groups of 16, placed with the
design: each group starts on a point of a grid of 8 columns and 5 rows
over the core (every register is within about 15 um of a group's point),
and detailed placement legalizes its cells near that point. Each group
holds two INVx1, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an
XOR2x1, an AO22x1 (a 2:1 mux with one of the inverters), two SDFHx1, an
ICGx1, a TIEHIx1 and a TIELOx1, all RVT. The TIELOx1 holds every input of
its group, clock and scan enable pins included, so the spares load neither
the clock tree nor ``scan_en`` and are on no scan chain. A metal fix that
uses a spare ICG must therefore move its test enable to ``scan_en``.
``tru_spares.tsv`` among the views lists every spare with its group,
place and whether a fix uses it. On both grades' ``8_eco`` all 640 are
free.

A later fix in metal alone is made as release 1.4's LOCKCFG fix was
(``flow/11_metal.tcl``): the new RTL goes into ``eco/metal/`` as a patch,
the change's logic is written as a small patch between existing nets and
the changed registers and synthesized onto the spares' types, each gate
takes the nearest free spare of its type, and only the touched nets are
routed again on M2 to M7. The base layers, V7 and the M8 and M9 grid
stay.

Loop latency
============

The decision-to-ramp loop latency is 101 cycles, against a limit of 110,
from the cycle in which the last decision of a window is at the ports to
the first cycle in which the new slope is in the loop filter's slope
register (plan, section Loop latency). The testbench measures it on the
RTL and on the final netlist of the ECO'd layout, and the views targets
write both figures into ``loop_latency.txt``. On the 1.0625 GHz grade's
``8_eco`` both are 101 cycles, and so are both on the 1.2 GHz grade's
(run 24's release run).

Vt mix and leakage
==================

On the 1.0625 GHz grade's ``8_eco`` the block has 53,681 RVT cells
(93.78%), 1,779 LVT (3.11%) and 1,781 SLVT (3.11%), taps, fillers and
macros left out, and on the 1.2 GHz grade's 49,785 RVT (84.67%), 5,856 LVT
(9.96%) and 3,160 SLVT (5.37%). Their leakage at TT is 0.840 and 0.842 mW,
0.773 mW of each in the six macros, and the Vt recovery ECO brought it
down from ``7_final``'s 0.938 and 0.880 mW.

Estimates
=========

The SRAM macros have a typical Liberty view only, which serves both
corners, and no power model beyond the stated 0.6 mW per 64x21 and 1.8 mW
per 128x64. The following therefore rest on typical-only SRAM models and
are estimates: the timing of every path to or from a macro (in the
block's sign-off and in the Liberty models), the latest clock arrival
where that is a macro's clock pin (on the 1.2 GHz grade), the power, and
the IR drop.

Views
=====

``make mend-power-views`` and ``make mend-fast-views`` build a grade's
hand-off views, with the spare table, from the stage named by
``VIEWS_STAGE`` (``8_eco`` for both) into ``build/mend_power/views/`` or
``build/mend_fast/views/``. Make compares the dates of the stage's DEF,
netlist and GDS but never reruns the layout for a view, and it builds
every view again when ``VIEWS_STAGE`` changes. The views are built, not
committed, and ``manifest.txt`` lists each file with its checksum. A top
takes every view of its grade from one folder, as a set.

======================== ================================================
File                     Content and how it is built
======================== ================================================
``tru.gds``, ``tru.v``   Copies of the stage's GDS and netlist (no
                         fillers or taps in the netlist)
``tru.lef``              Abstract from the stage's DEF
                         (``write_abstract_lef -bloat_occupied_layers``).
                         The pins are as placed, and M1 to M8 are blocked
                         over the whole outline. M9 is left unblocked,
                         since the block's only M9 metal is its supply
                         pins.
``tru.scandef``,         The scan chains traced in the stage's layout,
``tru_scan_chains.tsv``  as SCANDEF and as a table. ``make scan-shift``
                         reads them and flushes every chain of the
                         stage's netlist.
``tru_ss.spef``,         Extraction of the stage's DEF with the platform's
``tru_ff.spef``          rules and via resistances. ASAP7 has one set of
                         rules, so the FF file is a copy of the SS one.
                         On both grades' ``8_eco`` the extraction equals
                         sign-off's.
``tru_MODE_CORNER_``      Timing models of func and shift mode at SS and
``early.lib``,           FF, from ``flow/views_model.tcl``, one OpenROAD
``tru_MODE_CORNER_``     session each with only that corner's libraries
``late.lib``             (see Timing models)
``tru_func_ss.sdc``,     Both modes as signed off, written out flat by
``tru_shift_ss.sdc``,    ``write_sdc`` at each corner
and the ``_ff`` files
``loop_latency.txt``     Loop latency on the RTL and on ``tru.v``
                         (``make loop-latency-rtl`` and
                         ``loop-latency-netlist``, with their logs)
``tru_spares.tsv``       The stage's spare cells: instance, cell, group,
                         place and whether a fix uses them
                         (``flow/spare_table.py``)
======================== ================================================

Timing models
-------------

Each handed-over database has eight Liberty models, two for each corner
and mode, with the cell ``tru``. The late library
(``tru_MODE_CORNER_late.lib``) holds the late clock-to-output times and
the early one (``tru_MODE_CORNER_early.lib``) the early times, and both
hold the same setup and hold constraints. Each value is the worst over
the block's paths through the pin with the block's derates in, measured
from the ``clk`` pin in the block's own timing session with its netlist,
SPEF and the mode's constraints. The models hold no uncertainty and no
delay before the ``clk`` pin.

================= ==============================================================
Pin               What the model carries
================= ==============================================================
Data inputs       Setup and hold constraints to the rising ``clk``, rising and
                  falling data apart, over the data slew at the pin (5 to
                  320 ps) and the clock slew at ``clk`` (10 to 160 ps). The
                  pin's capacitance is its port net's in the block, the
                  least in the early library and the most in the late one,
                  and its limit 320 ps, the cells' own.
Outputs           Clock-to-output times and output slews, over the clock slew
                  and the load beyond the pin (1 to 64 fF). The tables hold
                  the block's own wire, so the pin's capacitance is 0, and
                  the limit is 24 fF.
``clk``           Capacitance, a slew limit of 160 ps, ``min_period`` (the
                  mode's period), and
                  ``min_clock_tree_path`` and ``max_clock_tree_path``: both
                  clock edges' early and late arrival at the reference
                  register below, over the clock slew
``rst_n``         No arc in func mode. A comment in the cell gives its path's
                  slack against the block's one-period max delay.
``scan_en``       No arc in func mode, where it is held at 0. Timed in shift
                  mode like every other port.
================= ==============================================================

A top reads, at each corner and mode it times::

    read_liberty <the corner's cell libraries>
    read_liberty -max tru_func_ss_late.lib
    read_liberty -min tru_func_ss_early.lib
    ...
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach kind {-cell_delay -cell_check} {
        set_timing_derate $kind -early 1.0 [get_lib_cells */tru]
        set_timing_derate $kind -late 1.0 [get_lib_cells */tru]
    }

The top's own derates stay on its cells and wires, and the models, which
hold the block's derates already, get 1.0. The timer looks up a model's
derate on the late library's cell, so the override must name that cell
(``*/tru`` does). Forgetting it reads the outputs worse at SS, but where
the top derates its checks too, input hold reads better (neither was
measured on these databases). The two libraries must be read together,
because the late one alone times output hold at the late clock-to-output
time. At 4 fF and a clock slew of 10 ps that lies 64 to 94 ps after the
early time at SS and 34 to 55 ps at FF on the 1.0625 GHz grade's models,
and 58 to 81 and 32 to 55 ps on the 1.2 GHz grade's.

The top supplies the clock up to the ``clk`` pin and its uncertainty
(28 ps setup and 8 ps hold for the block's own figures), which applies to
the models' checks like to any other. Its tree must reach the block's pin
earlier than its own registers by the block's insertion, which the
clock-tree-path arcs give, or inputs fail hold at the top (how many and
by how much was not measured on these databases). A top timed with ideal
clocks sets a negative ``set_clock_latency`` of that size on the pin.

A slew or load beyond a model pin's limit is a timing failure at the top,
because the timer extrapolates there and the models read optimistic. The
outputs' limit of 24 fF lies inside their tables: each table takes its
load as lumped at the pin, and behind a longer top wire, which the real
driver sees partly shielded, output hold at SS reads better on the models
than flat (by an amount not measured on these databases). A top buffers
such wires.

The top holds its own ``rst_n`` wire to the pin with a ``set_max_delay``
of its own, since no timer reads the models' comment. The synchronizer
leaves the wire the slack that the comment gives (867.8 ps at SS on the
1.0625 GHz grade, 800.7 ps on the 1.2 GHz grade), but ``cfg_ready``'s fall
leaves only its own slack (30.5 ps and 112.6 ps, above), so a top that
needs ``cfg_ready`` low by the second edge holds the wire to that. In shift mode the tester holds ``rst_n`` high. A path
that leaves an instance and comes back into it through top logic reads
pessimistic on the models by the block trunk's reconvergence credit,
which was not measured on these databases.

The budgets above count from the reference register, the register
nearest the mean clock arrival, at its derated late arrival for setup and
its derated early arrival for hold, measured from the ``clk`` port with a
BUFx4 driving it. The arrivals move with the clock's slew (on the
1.0625 GHz grade's models at SS, 6.8 ps early and 7.5 ps late from 10 to
40 ps of slew), and both modes share the register of a corner. The top
signs off on the models and uses the budgets for planning.

=================== ====== ============================================================ ===============
Grade               Corner Reference register                                           Early / late
=================== ====== ============================================================ ===============
1.0625 GHz          SS     ``u_fft.u_stage1.circular.entry[8][27]``                     224.0 / 268.4 ps
1.0625 GHz          FF     ``u_specbuf.lane1_word0[37]``                                140.2 / 164.1 ps
1.2 GHz             SS     ``u_dec_fft.u_lane1.u_stage2.line[13][7]``                   not measured
1.2 GHz             FF     ``u_dec_fft.u_lane1.valid_line[37]``                         not measured
=================== ====== ============================================================ ===============

The SRAM macros have a typical Liberty view only (``fakeram7_*.lib``),
which serves both corners. Every figure that involves a macro is
therefore an estimate at both corners, in the models as in the block's
sign-off.

Check of the views
------------------

``make mend-power-check-views`` and ``make mend-fast-check-views`` read a
grade's views as the modem top does and time every port against its
budget, at each corner and mode. Each takes two sessions.

* The block session reads ``tru.v``, the corner's SPEF and the mode's
  constraints, the session whose worst slacks are sign-off's, and records
  each port's setup and hold slack, rising and falling, and the reference
  register's derated clock arrivals.
* The top session reads the technology and cell LEFs, ``tru.lef``, the
  corner's libraries, both models as above, and
  ``tests/views/modem_top.v``, which instantiates ``tru`` once with every
  port wired out. It sets the mode's clock with the uncertainties, a BUFx4
  at every input, ``clk`` included, 4 fF on every output, the mode's case
  analysis, its own derates with 1.0 on the model, and each budget from
  the reference register's arrival.

The check fails when a port of the block is missing from the LEF or a
model, when a view has a port that the block lacks, when a port has no
budget, when any slack of the block or of the top level is negative, when
a port's slack at the top level lies more than 5 ps below the block's or
more than 2 ps above it (each edge of setup and hold apart), or when the
timer or Yosys warns on a model. ``clk``, ``rst_n`` and, in func mode,
``scan_en`` are checked for presence only.

On the 1.0625 GHz grade's ``8_eco`` every port lay within -0.2 and +0.1 ps
of the block's own timing, at both corners and in both modes, and on the
1.2 GHz grade's within -0.2 and +0.1 ps (run 24's release run). ``make
mend-power-check-views-fails`` plants six faults and passes only if the
check fails on each with its own message: the late model with
``sts_ready``'s setup 30 ps later, the LEF without ``dec_valid``, models
written without the block's derates, the FF early model with
``spec_valid``'s late arc, the shift model without ``scan_in[0]``'s setup
arc, and a late model cut short. ``make mend-power-views-model-fails`` has
the generator stop on a netlist whose ``dec_valid`` drives nothing.

Two instances at the top
========================

``make mend-power-check-pair`` and ``make mend-fast-check-pair`` build a
small top level in the router from a grade's views alone, the technology
and cell LEFs and ``tru.lef``. It holds two instances, ``u_pol0`` and
``u_pol1``, stacked north to south at the same x in R0 with 2.16 um
channels, on a die of 159.678 x 231.120 um. The samples enter from the
west, the spectra and decisions leave east, and the M9 supply pins of both
instances form one set of columns. One ``clk``, ``rst_n`` and ``scan_en``
feed both instances. The chains run from the top's ``scan_in`` through
``u_pol0`` and ``u_pol1`` to the top's ``scan_out``, and every other port
has a top pin on the edge that its block pin faces, 437 nets and 429 top
pins in all. The top's own M9 straps, one 1.6 um wide over each of the 28
supply columns and as high as the die, lie on the instances' supply pins.
Global and detailed routing use M2 to M7.

The check passes only when the router's DRC report holds no violation,
when the wiring of each signal net reaches every instance pin and top pin
(a geometric test of our own on the routed database), when
``check_power_grid`` passes on VDD and VSS, and when every supply pin of
both instances lies inside a strap of its net. On the views of the
1.0625 GHz grade's ``8_eco`` it read as follows. The 1.2 GHz grade's pair
was not built from its ``8_eco`` views.

::

    pair check: router violations: pass, 0 in build/mend_power/pair/drc.rpt
    pair check: signal connectivity: pass, 437 nets with 877 pins, 0 open
    pair check: VDD grid: pass, check_power_grid -net VDD returned 1
    pair check: VSS grid: pass, check_power_grid -net VSS returned 1
    pair check: VDD pins under straps: pass, 28 of 28 pins covered (expected 28), 14 top pins
    pair check: VSS pins under straps: pass, 28 of 28 pins covered (expected 28), 14 top pins
    pair check: verdict pass

The trial settles the following for the modem's top level.

* Nothing of the top may be routed over the block on M1 to M8. Every net
  of the trial was routed in the channels, and 2.16 um channels sufficed.
  At 1.44 um, global routing overflowed where the lower instance's north
  edge nets turn into the west channel.
* M9 over the block carries the top's supply straps on the pin columns
  and nothing else. The abstract does not block M9, so other M9 metal
  there would be kept off the pins by spacing rules alone. An abstract
  that blocks M9 as well makes every top strap over a pin a short for the
  router.
* OpenROAD's grid generator joins a strap to other metal only through
  vias. It removed straps that meet the pins on their own layer as
  floating, and as a core grid it kept its M9 clear of the pins. The
  trial therefore draws the straps directly in the database. A grid fed
  from above M9 was not tried.
* ``check_power_grid`` counts a strap that only touches a pin's edge as
  joined, so the coverage of each pin is checked separately.

``make mend-power-check-pair-fails`` plants four faults in the 1.0625 GHz
grade's views and passes only if the check fails on each for the planted
reason. On the views of its ``8_eco`` the faults gave these messages.

================================================== ==========================================================
Fault                                              Message
================================================== ==========================================================
``dec_valid`` moved 20 um into the block           ``router violations: FAIL, 6 in ..., first: Short
                                                   net:pol0_dec_valid inst:u_pol0 ... on Layer M4``
VDD pins moved 1.6 um off the straps               ``VDD pins under straps: FAIL, 0 of 28 pins covered``
East VDD column blocked over the block             ``router violations: FAIL, 2 in ..., first: Short net:VDD
                                                   inst:u_pol0 ... on Layer M9``
``u_pol1`` moved one M4 pitch north after routing  ``signal connectivity: FAIL, 437 nets with 877 pins, 156
                                                   open, first: u_pol1/clk is not reached by net clk``
================================================== ==========================================================

Timing at the top
-----------------

``make mend-power-check-pair-timing`` and ``make
mend-fast-check-pair-timing`` time the routed pair at SS and FF in both
modes twice, on the models and flat, under one generated SDC, and compares
every path that both time: each top input into an instance, each instance
output to a top port, and the eight scan hops from ``u_pol0`` to
``u_pol1``. The top's wires come from an extraction of its routed layout.
The flat session reads the top written out flat
(``tests/pair/pair_flatten.py``), with each instance's SPEF joined to the
top's wires at the instance pins, since OpenROAD's timer, the one whose
block slacks are sign-off's, does not join SPEF across a hierarchy. Both
sessions run in it. The top has no clock tree and no buffers: its clock
enters through a BUFx24, standing for the last stage of a tree, and takes
one wire to both instances, so on the 1.0625 GHz grade's pair ``u_pol0``
sees it 9.8 ps and ``u_pol1`` 32.4 ps after the top's port at SS (6.8 and
29.0 ps at FF), under the same uncertainty of 28 ps setup and 8 ps hold.
Each port's delay counts from its instance's reference register, that is
its budget plus the register's derated arrival plus the top's clock
arrival at the instance.

================== ====== ================ ================ ==================== =====================
Grade              Corner Paths compared   Model against    Worst setup, models  Worst hold, models
                          (beyond limits)  flat             / flat               / flat
================== ====== ================ ================ ==================== =====================
1.0625 GHz         SS     738 (65)         -2.6 to +1.3 ps  -86.1 / -86.1 ps     +17.0 / +17.0 ps
1.0625 GHz         FF     756 (56)         -2.2 to +1.0 ps  +131.0 / +131.1 ps   -3.4 / -3.5 ps
1.2 GHz            SS     not measured
1.2 GHz            FF     not measured
================== ====== ================ ================ ==================== =====================

These are func mode's figures. Shift mode's compare the same paths and two
more and give the same ranges. The widest differences are on the scan
hops, which cross two models. The 1.0625 GHz grade's pair passes at both
corners and in both modes.

The negative slacks are the top's own, on unbuffered wires across the die
and findings of that top, not of the block. At SS on the 1.0625 GHz grade
they are at ``pol0_sts_ready`` (-86.1 ps), ``pol0_cfg_valid`` (-17.4 ps),
16 ``pol0_cfg_data`` bits (down to -40.6 ps at ``pol0_cfg_data[27]``) and
11 ``pol0_sts_data`` bits (down to -32.7 ps at ``pol0_sts_data[25]``), all
flat. The input wires reach 444 ps of slew, beyond the models' 320 ps, and
a top buffers them. At FF the 1.0625 GHz grade's pair fails hold at seven
decision inputs of ``u_pol1`` (``pol1_dec_s0_i[0]`` to ``[3]``,
``pol1_dec_s0_q[2]`` and ``[3]``, and ``pol1_dec_blk[1]``), by up to
3.5 ps flat and 3.4 ps on the models. There the block's own hold slack is
its smallest (+4.2 ps at ``dec_s0_q[2]``), and a top's hold repair must
cover them. Every model pin beyond its limits (the long configuration
inputs and the 45 outputs above 24 fF) is reported as a finding, with any
negative slack through it, and no path through one is compared.

The trial does not check antennas or the top grid's IR drop.
