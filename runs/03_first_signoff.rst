Run 3: first full pass and sign-off run
=======================================

Commit 72c3d8b, built from a clean build folder with ``make gds`` (2 min 24
s on four threads) and judged with ``signoff run signoff/tru.toml -j 8``
(about 15 minutes). The verdict was SIGNOFF FAIL.

Synthesis gave 51,756 cells (12,456 registers, 8,672 um2), 0% SLVT. The
floorplan script made a core of 151.0 x 108.0 um at 53.95%.

============ ========= ========= ======== ======== ========== =====
Stage        Setup SS  Setup FF  Hold SS  Hold FF  Insertion  Skew
             (ps)      (ps)      (ps)     (ps)     SS (ps)    (ps)
============ ========= ========= ======== ======== ========== =====
4_dpl        +36.4                                 ideal
5_cts        -201.3    +95.7     -293.6   -189.6   300.3      33.0
5_repair     +22.1     +207.3    +11.1    +5.2     300.8      33.6
6_drt        +35.4     +204.8    +24.0    +8.4     280.6      32.1
============ ========= ========= ======== ======== ========== =====

The 5_cts row is timed before the SDC is read again with the tree built.
Global routing had no overflow, detailed routing no violation.

Sign-off's figures: setup slack +41.8 ps (func, SS), hold +7.8 ps (func,
FF), clock latency 243 ps, skew 26.4 ps, clock slew 26.3 ps, utilization
62.7%, 56,916 placed cells, power 43.2 mW on the workload (19.6 mW of it
the macros' stated powers), static IR drop 1.29%, DRC 0 (on 39 of 192
windows), RTL coverage 99.0% of lines and 98.6% of branches.

Misses, from the report::

    OPEN  electrical   10 of 13 items passed
        fail slew/func/SS: 12 pins over; worst rebuffer494/A 0.3527 ns (at most 0.32),
             u_ramp.data_line[2][8]$_DFF_P_/SE 0.3527 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught

Every other FAIL was a pending row under which nothing failed any more
(lvs, drc, routing, slack, clocks, gatesim, equiv, rtl, ir and the rest),
so those rows were removed.

Diagnosis and fixes.

* Slew: the twelve pins are leaves of the scan enable tree, which repair
  sized on placed wire estimates; the routed wires came out longer. Repair
  now keeps 15% of slew and capacitance in hand at every stage.
* rst_n: ``buffer_ports`` leaves out an input that reaches only clear
  pins, so the placement stage inserts the buffer itself.
* Mutants: of the six survivors, two were reachable by short tests. A
  clear decoded at an address off by eight survived because the bench
  cleared all counters together, and a slope write missed by stream 1's
  update survived because the collision was tested on stream 0 only. Both
  are now tested (commit 3ca2c41). The others are a counter's saturation
  compare (needs 65,535 events), a scheduler grant phase that only moves
  latency by one cycle, the lane gate's hold count, and the gate's force
  input under reset, which change no output that a short test sees.
