Run 10: release 1.1
===================

Commit 82e198a, cloned afresh and built from an empty build folder with
``make signoff``. The layouts came out identical to those of release 1.0:
the rebuilt ``7_final`` and ``8_eco`` DEFs and netlists equal, byte for
byte, the ones that run 9 built from 8de61d7. What changed is how the
block is timed in shift mode, the scan view, the abstract and the checks
around them. ``runs/signoff.csv`` was recorded by ``make signoff-record``
on commit 5b204e6, from the same databases, because timing ``scan_en``
moved two of its figures (timed end points 50,744 to 63,286, exceptions 5
to 4).

Scan enable timing
------------------

Until release 1.0, func mode held ``scan_en`` at 0 and shift mode at 1,
so no mode timed the enable itself. Shift mode now leaves it free with an
input budget of 2 ns from the mean clock arrival (minimum 0), an entry in
both sign-off configurations, so the path from the port through its
buffer tree to the SE pin of every scan flip-flop and to the test enable
of every clock gate is timed at the 10 ns shift period, setup and hold,
at SS and FF. The D paths are now timed in shift mode as well, at the
longer period. The worst ``scan_en`` slacks from sign-off's shift-mode
reports, and the tree from ``make timing-paths`` on the flow's
parasitics:

=============================== ================== ==================
Figure                          Closed (7_final)   ECO (8_eco)
=============================== ================== ==================
Setup slack, SS                 +6,618.3 ps        +6,618.3 ps
Hold slack, SS                  +72.8 ps           +72.2 ps
Setup slack, FF                 +7,330.9 ps        +7,331.3 ps
Hold slack, FF                  +18.3 ps           +18.3 ps
SE pins                         12,454 flip-flops, 88 clock gates
Repeater depth                  18                 18
Latest SE arrival, SS           3,515.5 ps         3,515.2 ps
(after the port)                (1,263.4 ps)       (1,262.8 ps)
Latest SE arrival, FF           2,742.0 ps         2,741.9 ps
(after the port)                (588.5 ps)         (588.2 ps)
=============================== ================== ==================

The worst setup end point is ``u_fft_sched.fft_i[3]$_DFF_P_/SE`` and the
worst hold end point ``u_xspec1.imag_by_q[0]$_DFF_P_/SE`` at both corners.
The tree is the string of buffers and inverters that the flow's repair
built against slew, 1.26 ns long at SS, which leaves more than 6 ns of
the shift period. Shift mode's overall worst slacks are still the D and SI
paths for hold (+7.5 ps at FF, as in func) and now ``scan_en`` for setup.
No layout change was needed.

Scan chains as a view
---------------------

``make views`` traces the chains in the layout and writes
``tru.scandef`` and ``tru_scan_chains.tsv``. ``make scan-shift`` reads
that view on ``8_eco`` and one written by the same generator on
``7_final``, checks the table against the SCANDEF and the order against
the netlist, and flushes every chain::

    scan shift: pass, 8 chains of build/pnr/8_eco.v as build/views/tru.scandef gives them

Chains 0 to 5 hold 1,557 flip-flops and invert, chains 6 and 7 hold 1,556
and do not. The traced order equals the stitch list of the flow on every
chain.

Two instances from the views
----------------------------

With the abstract of release 1.0, the two-instance top routed every signal
net, but each top M9 strap over a supply pin was a short against the
block's M9 blockage (56 shorts, 28 straps on two instances), so the check
failed. The block's only M9 metal is its supply straps, which are the
pins, so the abstract now blocks M1 to M8 alone. The block's layout did
not move. On the release views the check read::

    pair: die 159.678 x 231.120 um
    pair: u_pol0 at (2.160, 2.160) R0
    pair: u_pol1 at (2.160, 116.640) R0
    pair: 14 straps each of VDD and VSS on M9, 1.6 um wide
    pair check: router violations: pass, 0 in build/pair/drc.rpt
    pair check: signal connectivity: pass, 437 nets with 877 pins, 0 open
    pair check: VDD grid: pass, check_power_grid -net VDD returned 1
    pair check: VSS grid: pass, check_power_grid -net VSS returned 1
    pair check: VDD pins under straps: pass, 28 of 28 pins covered (expected 28), 14 top pins
    pair check: VSS pins under straps: pass, 28 of 28 pins covered (expected 28), 14 top pins
    pair check: verdict pass

.. image:: img/pair_top.png
   :width: 300

The picture (``make check-pair``, drawn by ``tests/pair/pair_picture.tcl``)
shows the two instances, the top's 28 M9 straps over their pin columns,
and the top pins on the die's edges. Each planted fault failed the check
for its reason::

    pair check: router violations: FAIL, 6 in build/pair/faults/pin_moved/drc.rpt, first: Short
    net:pol0_dec_valid inst:u_pol0, (137.4340, 84.4800) - (156.8030, 84.5040) on Layer M4
    pair check: VDD pins under straps: FAIL, 0 of 28 pins covered (expected 28), 14 top pins, first:
    u_pol0/VDD pin at x 150.720 to 152.320 um
    pair check: router violations: FAIL, 2 in build/pair/faults/supply_blocked/drc.rpt, first: Short
    net:VDD inst:u_pol0, (149.1200, 2.1600) - (150.7200, 114.4800) on Layer M9
    pair check: signal connectivity: FAIL, 437 nets with 877 pins, 156 open, first: u_pol1/clk is
    not reached by net clk

The scan view's generator stopped as it must on a layout with one scan
input cut::

    scan view: FAIL, chain 3 runs into a dead end after u_dec_fft.u_lane0.u_stage1.line\[31\]\[2\]$_DFF_P_
    scan view: FAIL, 757 of 12454 scan flops are on no chain, the first being u_dec_fft.port_pair\[0\]$_DFF_P_

Sign-off
--------

The sign-off command gave, for the closed database::

    PASS  slack        39 of 39 items passed, 136 s
    PASS  sdc          20 of 20 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for the ECO'd database::

    PASS  slack        39 of 39 items passed, 146 s
    PASS  frozen       23 of 23 items passed, 155 s
    PASS  power        3 of 3 items passed, 497 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports have ``release`` true and nothing left unrun. ``make
signoff`` closed with ``20 passed, 0 failed`` in 57 minutes (lines
shortened; a CI run shared the machine for nine minutes of the first
quarter hour)::

    signoff-command                pass   752 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna
    signoff-eco                    pass   709 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, re
    scan-shift@7_final             pass    67 s  scan shift: pass, 8 chains of build/pnr/7_final.v as build/o
    check-clocks@7_final           pass    12 s  clock check 7_final ff: pass, insertion 162.9 ps (limit 350)
    loop-latency-netlist@7_final   pass   220 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@7_final         pass     7 s  vt share of build/pnr/7_final.def: RVT 83.34%, LVT 13.14%, S
    check-floorplan@7_final        pass    26 s  check floorplan: 75 passed, 0 failed
    timing-paths@7_final           pass    10 s  timing paths 7_final shift ff scan_en latest SE arrival: 274
    scan-shift@8_eco               pass    57 s  scan shift: pass, 8 chains of build/pnr/8_eco.v as build/vie
    check-clocks@8_eco             pass    11 s  clock check 8_eco ff: pass, insertion 162.9 ps (limit 350), 
    loop-latency-netlist@8_eco     pass   195 s  loop latency netlist: pass, 101 cycles (limit 110)
    vt-share-final@8_eco           pass     6 s  vt share of build/pnr/8_eco.def: RVT 92.09%, LVT 6.45%, SLVT
    check-floorplan@8_eco          pass    23 s  check floorplan: 75 passed, 0 failed
    timing-paths@8_eco             pass     7 s  timing paths 8_eco shift ff scan_en latest SE arrival: 2741.
    bench4                         pass     1 s  bench4 four-state pass
    loop-latency-rtl               pass    89 s  loop latency RTL: pass, 101 cycles (limit 110)
    views                          pass   640 s  views: loop latency in 313 s
    check-views                    pass    99 s  check views ff: top level in 6 s
    check-pair                     pass     2 s  pair check: verdict pass
    own-check-faults               pass   287 s  9 faults caught
    20 passed, 0 failed (logs in build/own/signoff)

Every figure of release 1.0 stands: setup +48.2 / +28.3 ps at SS, hold
+7.4 / +7.5 ps at FF, IR drop 1.28%, power 40.22 / 40.11 mW, RVT 83.34% /
92.09%, SLVT 3.52% / 1.47%, loop latency 101 cycles, 500 pairs per 1,000
cycles, clock insertion 269.5 / 162.9 ps and skew 32.0 / 19.5 ps at SS /
FF. The view check read a worst difference of +1.7 ps at SS and +0.7 ps at
FF over 221 ports.

What was not checked: ``scan_en`` is timed at the shift period only, so
capture pulses at the func period are not signed off. The two-instance
top does not check antennas, timing or its grid's IR drop, and its straps
are drawn directly in the database. Sign-off's DRC reads 39 of the die's
192 windows, the SRAMs have typical-only views, the kit has no antenna
rules, and ASAP7 has no LVS deck.
