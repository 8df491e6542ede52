Run 13: the 1.2 GHz grade
=========================

Commits 55603e9 to 4234020. The grade implements release 1.2's function,
the patched copy that ``make lock-copy`` builds, at 833 ps under
``build/fast`` (``make fast-TARGET``). Its flow is the 1.0625 GHz grade's
scripts with the grade's constraints, SLVT allowed to synthesis and the
pins taken from ``flow/pins.tsv``. Every stage of the first full run met
its targets, so no second attempt at the clock was needed. The three
trials below decided the settings.

Trials
------

Synthesis at 833 ps with RVT and LVT only, as the 1.0625 GHz grade is
synthesized, missed the clock by its own layout estimate::

    the clock of 833 ps is missed by 17 ps, by an estimate of the layout
    Path from u_vector0/round[2]$_DFFE_PP_/QN to u_vector0/y[12]$_DFFE_PP_/D: ... slack -12.572

Every cell on that CORDIC path was already LVT. With SLVT given as well,
synthesis met the clock with 2 ps to spare by the same estimate, with
fewer cells (52,513 against 54,155) and 12.60% SLVT, so the grade
synthesizes with all three flavours.

The pin placer, run on the grade's netlist, put the pins elsewhere than
on ``9_lock`` (``cfg_data[0]`` at x = 38.508 um instead of 30.060 um),
although the ports and constraints are the same. The floorplan therefore
places each pin from a table that ``flow/pin_table.py`` writes from
``9_lock``'s DEF. The grade's pins then equalled ``9_lock``'s shape for
shape, and sign-off's frozen check holds pins, pin order and outline to
that DEF.

The first sign-off of ``7_final`` failed its power check, because the
bench's workload ran its clock at 941 ps. The bench takes the period as
``+period_ns``, and both configurations now run it at 833 ps. The first
views check failed too, by up to +60.7 ps, because it held the grade's
views to the 1.0625 GHz grade's period and port budgets. It now takes
both from make.

Worst paths
-----------

Before, ``9_lock`` (release 1.2's layout, RVT and LVT) timed with the
grade's constraints on the flow's parasitics, from
``make timing-paths TIMING_STAGE=9_lock``::

    timing paths 9_lock func ss: setup WNS -101.6 ps, hold WNS 25.6 ps
    timing paths 9_lock func ss setup 1: -101.6 ps, u_ctrl.gain_ki0[4]$_DFFE_PP_/QN to u_loop0.update_integ[6]$_DFFE_PP_/D
    timing paths 9_lock func ss setup 2: -96.9 ps, u_ctrl.gain_kp0[4]$_DFFE_PP_/QN to u_loop0.acc[11]$_DFFE_PP_/D
    timing paths 9_lock func ff: setup WNS 155.2 ps, hold WNS 7.3 ps

After, the grade's ``7_final`` (``make fast-timing-paths``)::

    timing paths 7_final func ss: setup WNS 34.1 ps, hold WNS 20.4 ps
    timing paths 7_final func ss setup 1: 34.1 ps, u_vector1.round[1]$_DFFE_PP_/QN to u_vector1.y[9]$_DFFE_PP_/D
    timing paths 7_final func ss setup 2: 34.4 ps, u_vector0.round[2]$_DFFE_PP_/QN to u_vector0.x[14]$_DFFE_PP_/D
    timing paths 7_final func ff: setup WNS 176.2 ps, hold WNS 5.7 ps

The loop filter's gain path is no longer among the worst: from
``u_ctrl.gain_ki0[1]`` to ``u_loop0.update_integ[7]`` it has 708 ps from
clock to data and +52.9 ps, with the gain register and its first two
inverters SLVT. Own drivers for the gain bits were not needed. The
CORDIC paths now lead, logic only and mostly SLVT, and the first macro
path, the address of ``u_specbuf.u_ram1``, follows at +37.6 ps. At FF
the eight worst hold paths are scan hops from a QN to the next SI, six of
them into SLVT flip-flops (+5.7 to +7.6 ps). The port paths keep at least
+158.2 ps of setup at SS (``spec_s0_q[7]``).

Placement and routing
---------------------

The whole flow, floorplan to GDS, took about three minutes at four
threads. The figures are the flow's own, at SS for setup and FF for hold.

=================================== ===============
Stage                               Figure
=================================== ===============
Synthesized cells                   52,513
Placed (``4_dpl``), ideal clock     +25.4 ps, 60.75% utilization
Clock tree (``5_cts``), SS          insertion 297.9 ps, skew 31.6 ps
Repair (``5_repair``)               +10.8 ps setup, +6.0 ps hold
Global route (``6_grt``)            no overflow, +31.1 ps, +6.5 ps
Detailed route (``6_drt``)          0 violations, +34.1 ps, +5.7 ps
Vt recovery ECO (``8_eco``)         +30.0 ps, +6.9 ps
=================================== ===============

Sign-off
--------

Both configurations passed every check in their first runs but the
record, which had no row for them yet (``signoff/tru_fast.toml``: 27
passed, then power and IR in a run of their own once the workload ran at
833 ps; ``signoff/tru_fast_eco.toml``: 29 passed). The own checks
passed on both layouts.

=================================== ================ ================
Figure                              7_final          8_eco
=================================== ================ ================
Setup slack, func, SS / FF          +39.8 / +176.4   +28.5 / +172.0
Hold slack, func and shift, FF / SS +5.4 / +20.3     +6.8 / +20.9
Clock insertion, own, SS / FF       281.1 / 172.7 ps 281.1 / 172.7 ps
Clock skew, own, SS / FF            32.2 / 24.4 ps   32.2 / 24.3 ps
Static IR drop                      1.45%            1.45%
RVT / LVT / SLVT share              69.57 / 16.42 /  86.34 / 8.02 /
                                    14.00%           5.64%
TT leakage                          0.9012 mW        0.8429 mW
Power on the workload (TT)          45.67 mW         45.35 mW
Placed cells                        57,809           57,809
Loop latency, netlist               101 cycles       101 cycles
Scan chains                         1,564 to 1,565   1,564 to 1,565
Scan enable, latest SE after port   1,625.5 ps (SS)  1,651.0 ps (SS)
Scan enable slack, SS setup / FF    +6,242 / +12.0   +6,216 / +18.7
hold
Views check, worst difference       --               +1.7 ps (SS)
Two-instance top                    --               pass
=================================== ================ ================

The Vt recovery ECO swapped 10,761 cells in place and kept the grade's
setup and hold above 0. Its leakage saving (6.5%) is larger than release
1.0's, because the grade starts with more LVT and SLVT cells, but the
macros still leak most of it.

Not checked or open
-------------------

The grade has no planted fault of sign-off's own; the own checks' faults
run on the 1.0625 GHz grade's layouts, with the same scripts. The hold
classes at FF rest on hold repair and sign-off, with no bound on a port
register's clock offset from the mean. The release run of both grades is
run 14.
