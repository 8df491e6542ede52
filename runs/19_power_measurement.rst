Run 19: where the power of 12_live goes
=======================================

Commit cb61e18's ``12_live`` of the 1.0625 GHz grade, measured by
sign-off's power check on the workload at TT with both streams (run 17's
record run), with stream 1 idle and with both idle (``signoff run
signoff/tru_live.toml --only power -D workload="test=workload
+idle_streams=1"``, and ``=2``). ``scripts/power_groups.py`` sums sign-off's
power of each instance (``power/instances.tsv``) by unit, cell class,
register group and clock gate, with the activity of each pin from the same
run, and wrote ``runs/data/19_power_12_live.rst``::

    python3 scripts/power_groups.py --layout build/pnr/12_live.def \
        --macro-mw fakeram7_64x21=0.6 --macro-mw fakeram7_128x64=1.8 \
        live=build/signoff_runs/record_live \
        idle1=build/signoff_runs/power_live_idle1 \
        idle2=build/signoff_runs/power_live_idle2 \
        --out runs/data/19_power_12_live.rst

Its classes (the clock network traced from ``clk`` through buffers,
inverters and gates, the flip-flops, the macros and the rest) agree with
sign-off's clock, sequential, macro and combinational figures to the
microwatt in all three runs, once the 6.0 mW that sign-off adds to the
macros as their stated power is left out. The script stops on a missing
file, an unparsed line, an instance it cannot classify or a class that
does not add up to sign-off's figure; a truncated ``instances.tsv`` and a
wrong macro power were seen to fail it.

============================= ========== ============== ==========
Sign-off figure (mW)          Both       Stream 1 idle  Both idle
============================= ========== ============== ==========
Clock network                 4.519      3.433          1.194
Registers                     11.352     7.650          1.529
Logic                         4.885      2.834          0.082
Standard cells                20.756     13.917         2.805
Macros                        19.137     15.832         12.515
Total                         39.893     29.749         15.319
TT leakage (in the total)     0.817      0.822          0.832
============================= ========== ============== ==========

What it shows
-------------

A flip-flop's power is set by its clock far more than by its data. An
ungated bit that never changes takes 1.29 uW, a bit of an FFT delay line
1.2 to 1.35 uW, and a bit behind a closed gate about 0.12 uW. The 9,251
bits behind the five RTL gates take 9.31 mW, the 1,147 ungated bits 1.68
mW and the 2,158 bits behind synthesis' 83 gates 0.37 mW. As arrays, the
main FFT's stage 1 line (896 bits) takes 1.05 mW, stage 2 0.54 mW and each
cross-spectrum's even-bin store 0.46 mW.

With stream 1 idle the shared FFT falls only from 4.35 to 3.30 mW: its gate
is open in 54% of the cycles against 55% with both streams, and what halves
is the data activity of its lines (0.49 to 0.25). With both streams idle
the spectra macros, on the free clock, take 5.98 mW of Liberty power, the
ungated registers 1.49 mW (mostly ``u_ctrl``, ``u_specbuf`` and the loops,
with almost no data activity) and the tree to the first gate 1.12 mW. The
macros' model charges 1.345 pJ on every clock edge whatever the chip
enable, so a real memory would take much less of that.

The choice
----------

The plan's section on the power revision takes its candidates and
estimates from these tables: circular delay lines of 8 words or more in both
FFTs, and gates on the circular entries and the even-bin stores, which save
an estimated 3.5 mW (2.9 to 4.1) of the 20.756 mW. The others (gates for
sets under eight, holding data while ``valid`` is low, short lines, the
tree's buffers, the counters, the spectra macros' clock) are each below
0.35 mW or rest on the macros' model, and the plan gives the reasons. The
estimate was written before any power run of the revision.
