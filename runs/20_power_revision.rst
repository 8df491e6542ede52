Run 20: the power revision of the 1.0625 GHz grade
==================================================

Commits 13c8c66 to 9045676. The plan's power revision (the plan, under
Power revision) was built from release 1.5's RTL with ``eco/power/``,
synthesized and laid out anew under ``build/power`` at 941 ps, and signed
off in ``signoff/tru_power.toml`` (``7_final``) and
``signoff/tru_power_eco.toml`` (``8_eco``). The plan and its review were
committed before the revision's scripts. A trial synthesis and the first
layout of the working tree gave the review its figures, and the plan's
power estimate was written before any power run of the revision.

Two attempts
------------

The first attempt let synthesis put gates behind the RTL's stream and FFT
gates: 359 gates for 7,108 bits, 242 of them behind another gate. The
tree builder, given every gated net at once, left the sinks behind two
gates 113 ps late (``5_cts``: insertion 365.5 ps, skew 112.7 ps at SS, the
own clock check failing). Building the gated nets deepest first
(``flow/5_cts.tcl``) balanced them (342.1 ps and 40.5 ps), but every sink
then waited for the deepest branch::

    clock check 7_final ss: pass, insertion 321.6 ps (limit 350), skew 38.5 ps (limit 80)

Sign-off's power of that ``7_final`` was 17.751 mW of standard cells, with
the clock network at 5.207 mW. A power run of the same gates before the
tree was balanced had given 3.908 mW for the clock, so the second gate
level cost about 1.3 mW of clock power, more than the plan's 17.3 mW
estimate allowed.

The second attempt puts no gate behind another. The circular entries and
the even-bin stores are written on the free clock with their stream gate's
condition (its enable or ``rst``) in their enable, so that each entry's gate
hangs on the free clock beside the stream gate, and the register sets
behind the RTL gates that synthesis could gate keep their multiplexers
(``POWER_GATES_EXCEPT`` in ``flow/power.mk``). Synthesis gave 340 gates
for 6,676 bits and 48,801 cells, and the tree came back to one gate level::

    clock check 8_eco ss: pass, insertion 287.3 ps (limit 350), skew 39.6 ps (limit 80), 12598 sinks
    clock check 8_eco ff: pass, insertion 171.7 ps (limit 350), skew 25.1 ps (limit 80), 12598 sinks

No third attempt was needed.

=================================== ================= =================
Flow figure (SS setup, FF hold)     First attempt     Second attempt
=================================== ================= =================
Synthesized cells, gates            48,669, 359       48,801, 340
Placed (``4_dpl``), ideal clock     +39.0 ps          +29.8 ps
Clock tree (``5_cts``), SS          342.1 / 40.5 ps   309.6 / 42.2 ps
Routed (``7_final``)                +39.2 / +6.8 ps   +47.7 / +5.2 ps
Vt recovery ECO (``8_eco``)         +30.0 / +7.2 ps   +30.0 / +7.6 ps
Sign-off cell power, ``7_final``    17.751 mW         16.865 mW
=================================== ================= =================

Sign-off
--------

``signoff run signoff/tru_power_eco.toml --record`` on ``8_eco``::

    SIGNOFF PASS tru_power_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and ``signoff/tru_power.toml --record`` on ``7_final``: ``SIGNOFF PASS tru_power: 30 passed`` (the same items not applicable).
Both hold pins, pin order and outline to ``12_live``'s DEF. Power on the
workload at TT, and with ``-D workload="test=workload +idle_streams=1"``
and ``=2`` on ``8_eco``:

================================ ========== ========== ========== ==========
Figure (mW)                      12_live    8_eco      8_eco,     8_eco,
                                 (both)     (both)     stream 1   both idle
                                                       idle
================================ ========== ========== ========== ==========
Clock network                    4.519      4.078      3.229      1.658
Registers                        11.352     7.587      5.045      0.930
Logic                            4.885      5.043      2.954      0.084
Standard cells                   20.756     16.707     11.228     2.671
Standard cells, ``12_live``      --         20.756     13.917     2.805
Macros                           19.137     19.138     15.831     12.515
Total                            39.893     35.845     27.058     15.186
TT leakage                       0.817      0.831      0.836      0.844
================================ ========== ========== ========== ==========

The standard cells take 19.5% less on the workload, against the goal of
17.3 mW, and less with one or both streams idle. The registers save 3.77
mW, the clock network 0.44 mW, and the logic costs 0.16 mW more for the
read multiplexers. With both streams idle the clock network takes more
than ``12_live``'s, because the new gates' clock pins hang on the free
clock. Setup at SS is +33.9 ps and hold at FF +6.7 ps, against ``12_live``'s
+20.6 and +6.3 ps. The worst setup paths on the own report are into the
twiddle multipliers and the lock averages, not the circular lines.

Checks
------

Own checks on both layouts passed: scan shift on all eight chains (6 of
1,574 and 2 of 1,573, chains 6 and 7 inverting), the clock check, the loop
latency of 101 cycles on the netlist, the Vt shares (``8_eco``: RVT 92.17%,
LVT 5.79%, SLVT 2.04%), the floorplan and scan check (76 items) and the
timing paths. ``make power-check-vt-swap`` found 21,495 masters changed
in flavour only, and the planted move and resize failed it. The
four-state run of the copy passed and failed on the pointer without its
reset. ``make power-trace`` found no difference at any port in any cycle
of the twelve bench runs and both idle workloads (14 runs), and failed on
the planted one-cycle delay of ``spec_valid``. The placed netlist is
proved equal to the revision's RTL. The views of ``8_eco`` passed the
views check (+1.7 ps at SS, +0.7 ps at FF) and the two-instance top.

The equivalence checker could not relate release 1.5's RTL to the
revision's netlist (``make power-equiv-live``): INCONCLUSIVE, with 5,830
registers without a partner, far more than the circular lines' 2,848 bits
and pointers. On the first attempt's netlist it ended the same way after
870 s, in the default mode, with the reset named and without hints. The
trace compare stands in for it.

Sign-off's mutant draw on the copy caught 90% of all mutants and 85% of the
control ones. Of the six survivors, five are release 1.5's known ones
(``tb/README.rst``). The sixth, ``lane_busy0`` stuck at 1 in lane 0's gate
condition, keeps lane 0's gate and the enables of its lines and store open
whenever the stream runs, so every register still sees every edge it
needs and only the power changes; no port shows it, like the known
survivors that hold a gate open. ``tb/README.rst`` is locked, so the
reason stands here.
