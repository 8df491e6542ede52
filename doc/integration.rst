=================
Integration notes
=================

Tringa-TRU is one flat block, ``tru``, with a single core clock. The modem
top level carries two instances, one per polarization. These notes say
what the top level must provide and what it can rely on. Port meanings
are in the interface description, and the figures come from run 7 in
``runs/``.

Outline and pins
================

================ ========================================================
Item             Value
================ ========================================================
Die              155.358 x 112.320 um, fixed at RTL freeze
Core             151.038 x 108.000 um, 2.160 um in from each die edge
Signal layers    M1 to M7; nothing of the block's signals above M7
Supply           VDD and VSS on M9, 14 pin shapes each, and an M8/M9 mesh
Clock and reset  ``clk`` and ``rst_n`` on the west edge, within 10 um of the
                 south end, next to the converter PLL
Samples          ``smp*`` on the west edge
Spectra          ``spec*`` and ``dec*`` on the east edge, facing the equalizer
Control          ``cfg*`` and ``sts*`` on the north edge
Scan             ``scan_*`` on the south edge
================ ========================================================

The top level feeds VDD and VSS on M9. The static drop
inside the block was 1.28% with the pins as the feed points, so the top
level's grid gets the rest of the 2% budget (0.7%).

Timing at the boundary
======================

Port budgets count from the mean clock arrival at the block's registers,
which was 232 ps at SS after the clock tree (sign-off's figure). Every
input goes into a register at its edge and every output comes from a
register, so the budgets below leave the rest of the 941 ps period to the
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
that each output drives 4 fF. Minimum delays are 0, and hold was met with
that assumption (+7.4 ps worst at FF).

Reset, scan and modes
=====================

``rst_n`` is asynchronous, active low, and must be low for at least four
clock edges; the block synchronizes its release. In shift mode the top
level holds ``rst_n`` high, raises ``scan_en`` and runs ``clk`` at up to
100 MHz. The eight chains hold 1,556 or 1,557 flip-flops each, in the
order listed in ``build/pnr/scan_chains.txt`` of the build, and six of
them invert the shifted data, because ASAP7's scan flip-flop has only an
inverted output. ``make scan-shift`` computes the inversion from the
netlist.

Views
=====

The build gives the GDS (``build/pnr/7_final.gds``), the final netlist
(``build/pnr/7_final.v``), its parasitics (``build/pnr/7_final.spef``)
and the DEF. The LEF and the Liberty timing views at both corners are not
built yet, so the block cannot yet be timed as a black box at the top
level.
