Run 22: timing models and the two-instance top's timing
=======================================================

The plan's section on the timing models (under Timing models (release
1.7)) and its review T1 to T13 were committed before the first script.
Each handed-over database now gets eight Liberty models from our own
generator, ``flow/views_model.tcl``: early and late, SS and FF, func and
shift, with the block's derates in, data-slew, clock-slew and load axes
and clock-tree-path arcs. ``make check-views`` times them against the
block's own sessions at every corner and mode, and ``make
check-pair-timing`` times the two-instance top on the models and flat.
No netlist, layout or sign-off figure changed. The figures below are from
the development build of commits 8eef518 to 141e3f3, on the power
revision's ``8_eco``, the 1.2 GHz grade's ``12_live`` and release 1.5's
``12_live``.

How the models are measured
---------------------------

The generator reads the block's netlist and SPEF with the mode's
constraints, less the neighbours' drivers and loads, the port delays and
the uncertainty. Every data input gets a delay of 0 and every output a
delay of 0 against the clock at the ``clk`` pin, and the session is timed
at every point of the tables: 5 clock slews times 7 data slews and loads,
35 updates in 7 to 8 minutes a session. A setup constraint is the period
less the port's setup slack, a hold constraint the negated hold slack, and
the clock-to-output times come from the output slacks the same way, each
for rising and falling data.

Two traps showed on the way. The timer drops a port net's wire once that
port's slew or load is set after a timing update: ``spec_s0_i[6]`` read
2.9 ps early at SS until the port nets' part of the SPEF was read again
after every change. And the timer gives a port without any path a slack
of about 0, not an infinite one, so the generator at first wrote a model
for a netlist whose ``dec_valid`` drove nothing, with a setup constraint
of a whole period. Its own planted fault (``make views-model-fails``)
found that, and the generator now asks for a path from or to every port
first.

The views check
---------------

The block session reads the views' netlist and SPEF with the mode's
constraints, whose worst slacks equal sign-off's, and the top session
reads the models as a top does, with a BUFx4 on every input, ``clk``
included, and 4 fF on every output. Every port's setup and hold, rising
and falling apart, must lie within 5 ps below the block's and 2 ps above.

====================== ====== ====== ================ ==========================
Database               Mode   Corner Model - block    Widest at
====================== ====== ====== ================ ==========================
``8_eco`` (power)      func   SS     -0.2 to +0.1 ps  ``scan_out[5]`` setup
``8_eco`` (power)      func   FF     -0.1 to +0.1 ps  ``scan_out[0]`` setup
``8_eco`` (power)      shift  SS     -0.2 to +0.1 ps  ``spec_s0_i[1]`` setup
``8_eco`` (power)      shift  FF     -0.1 to +0.1 ps  ``sts_valid`` setup
``12_live`` (1.2 GHz)  func   SS     -0.3 to +0.1 ps  ``sts_ready`` hold
``12_live`` (1.2 GHz)  func   FF     -0.2 to +0.1 ps  ``scan_in[4]`` hold
``12_live`` (1.2 GHz)  shift  SS     -0.3 to +0.1 ps  ``sts_ready`` hold
``12_live`` (1.2 GHz)  shift  FF     -0.2 to +0.1 ps  ``scan_in[4]`` hold
``12_live`` (rel. 1.5) func   SS     -0.2 to +0.1 ps  ``sts_ready`` hold
``12_live`` (rel. 1.5) func   FF     -0.1 to +0.1 ps  ``spec_s0_i[4]`` setup
``12_live`` (rel. 1.5) shift  SS     -0.2 to +0.1 ps  ``sts_ready`` hold
``12_live`` (rel. 1.5) shift  FF     -0.1 to +0.1 ps  ``sts_data[16]`` setup
====================== ====== ====== ================ ==========================

Every port passed, and the timer and Yosys read all 24 models without a
warning. The first models gave every port's hold at SS up to 1.7 ps
better than the block, the review's T3: the neighbour's BUFx4 on ``clk``
sees the block's clock net at 1.89 fF in early timing and 2.42 fF in late
timing, and the models gave the larger to both libraries, so the top's
early clock came late. Each library now carries its own side's
capacitance of every input, which took the views check from +1.7 to
+0.1 ps (a trial with only ``clk``'s early capacitance changed gave
+0.4 ps). ``make check-views-fails`` planted six faults and the check
failed on each with its own message::

    check views func ss: FAIL, sts_ready setup_rise slack 8.6 ps against the block's 38.6 ps (-30.0 ps, bounds -5 and +2 ps)
    check views func ss: FAIL, dec_valid is missing from the LEF
    check views func ss: FAIL, cfg_ready setup_rise slack 263.0 ps against the block's 243.6 ps (+19.4 ps, bounds -5 and +2 ps)
    check views func ff: FAIL, spec_valid hold_rise slack 99.6 ps against the block's 66.5 ps (+33.1 ps, bounds -5 and +2 ps)
    check views shift ss: FAIL, scan_in[0] has no setup arc in the model (setup_rise)
    check views func ss: FAIL, Yosys could not read the late model

(the late model with ``sts_ready``'s setup 30 ps later, the LEF without
``dec_valid``, models written without the derates, the FF early model
with ``spec_valid``'s late arc, the shift model without ``scan_in[0]``'s
setup arc, and a late model cut short, which the timer warned on too).
The generator's own fault, a netlist whose ``dec_valid`` drives nothing,
stopped it::

    views model: FAIL, dec_valid has no path (max) in func mode

The two-instance top
--------------------

The top of ``make check-pair`` was timed at both corners in both modes on
the models and flat, under one generated SDC, and every path that both
time was compared with the same bounds. It took four attempts to get a
comparison that tells the models' error from everything else.

The first flat session ran in the router's timer, which joins each
instance's SPEF to the top's wires (``read_spef -path``); OpenROAD links
the hierarchy flat and does not. It read ``pol0_sts_ready``'s hold on the
1.2 GHz grade 20.5 ps worse than the models, and the path showed why: an
AO32x1's A2 to Y arc took 15.4 ps there and 34.9 ps in OpenROAD and in
OpenSTA, the timers of the block's sign-off. The flat session now runs in
OpenROAD on the top written out flat by ``tests/pair/pair_flatten.py``,
with each port net's wire joined to the top's at the instance pin, and
reads the same path within 0.4 ps of the models. It also showed that the
top drove pins far beyond the first tables: 53 to 151 ps of clock slew at
the instances' pins (a BUFx4 into 28 fF of top wire) and up to 444 ps of
data slew. The tables now reach 320 ps of data slew (the cells' own
limit), 160 ps of clock slew and 64 fF, and the top's clock enters
through a BUFx24, as from the last stage of a tree. Pins beyond a limit
are findings and not compared.

The second attempt showed the outputs' lumped load: output hold at SS
read better on the models the heavier the top wire, up to +3.4 ps above
24 fF (``sts_data`` bits at 41 fF on release 1.5's ``12_live``), so the
outputs' limit became 24 fF. The third added ``u_pol1``'s items (88 ps
of clock slew at its pin) with the clock-slew axis to 160 ps, and left
scan hops at +2.1 ps (1.2 GHz grade, FF setup) and +2.8 ps (release 1.5,
SS hold), which a hop collects from two models. The fourth gave each
library its own side's pin capacitance (above), and every database
passed::

    pair timing func ss: pass, 738 paths compared (65 items beyond the models' limits left out), model against flat from -1.5 ps (u_pol0/scan_out[4] -> u_pol1/scan_in[4] hold) to +0.7 ps (pol1_sts_data[21] hold), bounds -5 and +2 ps, worst setup model/flat -80.7/-80.6 ps, worst hold model/flat 44.5/44.4 ps, clock at u_pol0/clk and u_pol1/clk 9.8/32.4 ps
    pair timing func ff: pass, 756 paths compared (56 items beyond the models' limits left out), model against flat from -1.9 ps (u_pol0/scan_out[4] -> u_pol1/scan_in[4] hold) to +1.1 ps (u_pol0/scan_out[4] -> u_pol1/scan_in[4] setup), bounds -5 and +2 ps, worst setup model/flat 144.3/144.4 ps, worst hold model/flat 8.7/8.7 ps, clock at u_pol0/clk and u_pol1/clk 6.8/29.0 ps

================== ====== ================ ================ =================
Database           Corner Paths compared   Model - flat     Worst setup,
                          (beyond limits)                   models / flat
================== ====== ================ ================ =================
``8_eco`` (power)  SS     738 (65)         -1.5 to +0.7 ps  -80.7 / -80.6 ps
``8_eco`` (power)  FF     756 (56)         -1.9 to +1.1 ps  +144.3 / +144.4
``12_live`` (fast) SS     738 (65)         -1.6 to +0.7 ps  -55.9 / -55.8 ps
``12_live`` (fast) FF     756 (56)         -2.0 to +1.2 ps  +98.7 / +98.8
``12_live`` (1.5)  SS     738 (65)         -2.3 to +1.1 ps  -60.6 / -60.6 ps
``12_live`` (1.5)  FF     756 (56)         -1.8 to +0.6 ps  +153.5 / +153.6
================== ====== ================ ================ =================

Shift mode compares the same paths and two more with the same ranges.
With the final models the outputs up to 24 fF read at most 0.7 ps better
on the models, and those above it still up to 2.7 ps (release 1.5's
``12_live``, 32 to 40 fF), so the limit stays.

The clock reaches ``u_pol0`` 9.8 ps and ``u_pol1`` 32.4 ps after the
top's port at SS (6.8 and 29.0 ps at FF): the top has one unbuffered
wire to both, under the same uncertainty. The negative setup slacks are
the top's own, on unbuffered wires across the die, down to -82.3 ps at
``scan_out[5]`` and -80.6 ps at ``pol0_sts_ready`` on the power revision
and -83.8 ps at ``pol0_cfg_data[27]`` on the 1.2 GHz grade, flat. The
planted fault of the comparison, ``u_pol0``'s early model with the late
arcs of ``scan_out``, failed the hold of every hop within the models'
limits as optimistic (5 of 8 on each database at FF), where the good
models fail none.

A clean clone of afb257b with an empty build folder then built the power
revision's ``8_eco`` (its DEF equal to the development build's byte for
byte), its views in 21 minutes (the models equal byte for byte), and ran
``power-check-views``, ``power-check-pair``, ``power-check-pair-timing``,
their planted faults, ``power-unit`` and ``power-unit-fails``, all
passing, in 43 minutes.

What failed or was left out
---------------------------

* No top builds a clock tree with the clock-tree-path arcs (review T2),
  times ``rst_n`` with its own max delay (T9) or runs a shorter clock
  against ``min_period`` (T10).
* The release run of these scripts has not been made: ``make signoff``
  on a clean clone is release 1.7's last step.
