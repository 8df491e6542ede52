Run 1: first synthesis and placement of the whole RTL
======================================================

The first whole netlist came from the RTL of the working tree just before
commit 3631468 (the units of commits 392cfc6 to 22c45a9, with the earlier
pairing rule in the spectra buffer). Synthesis at the slow corner with RVT
and LVT gave 60,998 cells, 24% over the requirements' estimate of 49,000.

========== ====== =========== ======
Unit       Cells  Unit        Cells
========== ====== =========== ======
u_dec_fft  10,707 u_specbuf   4,249
u_fft      9,628  u_rotator   2,562
u_xspec0   8,714  u_ctrl      1,871
u_xspec1   8,685  u_ramp      1,256
u_vector0  5,074  u_loop0/1   809, 838
u_vector1  5,028  u_ingest0/1 515, 510
========== ====== =========== ======

The placed layout on the designed floorplan (core 162.7 x 116.1 um) had
+30.1 ps of setup slack at the slow corner with placed wires, ideal clocks,
scan flip-flops, 5% derates and 28 ps uncertainty, against the target of
no worse than -47 ps. SLVT was 2.9% of 62,757 cells.

Cause of the size. The vectoring stages were the CORDIC unrolled into
eight pipelined stages, although one C comes per window at most every 128
cycles, and every complex product took four real multipliers (52 in all).

Fix. Commit f63aeb3 runs the CORDIC on one datapath, two iterations a
cycle, eight times in a row (same latency, same angles), and commit
72c3d8b forms each complex product from three multiplications on
pre-added operands and the cross-spectrum neighbour terms from four in
place of eight. Both keep every result bit for bit; run 3 has the new
count.

BLOCK_LEN. Only 64 was synthesized. Scaling the units that depend on the
block length (both FFTs, the cross-spectrum's even-bin store) by half gives
about 42,000 cells for 32, against 51,756 for 64 after the two fixes, so
64 is nearer the estimate and stays.
