Run 2: trial back end, abutted spectra macros
=============================================

The first pass through the clock tree and routing (the flow of commit
24d458f without its floorplan change, on the netlist of run 1) stopped in
detailed routing with one violation on M4 near (130.1, 60.5) um. The
router's checker warned that the two 128x64 macros abut: the floorplan
stacked them at a pitch of ceil(21.6 / 2.16) x 2.16 = 21.6 um, their exact
height, so the lowest pin of the upper macro had no access from below.

Fix. The pitch became one grid step more than the height, which leaves a
2.16 um gap inside both halos and costs no row. On a copy of the
floorplan with that gap the same netlist routed with no violation.

============ ============= ============
Stage        Setup SS (ps) Hold FF (ps)
============ ============= ============
5_repair     +58.4         +5.0
6_grt        +26.6         +8.2
7_final      +33.7         +4.2
============ ============= ============

Insertion 304 ps at SS and 191 ps at FF, skew 30 ps. Sign-off's slack,
clocks, routing, DRC and LVS passed on that trial layout; electrical
failed on seven ports with no buffer, which commit 24d458f adds.
