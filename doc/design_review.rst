=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers with no part in it, who worked concrete cases through it and
kept only faults they could show. A second review of the plan added cases
S1 to S4. Each row gives the failing case, its severity, the fix that the
plan now carries and the test or run that covers it. Bench runs are named
as in ``tb/README.rst``. A run that does not exist yet says so.

========= ============================================================ ======== ================================================================ ==========================================
Case      Failing case                                                 Severity Fix in the plan                                                  Test or run
========= ============================================================ ======== ================================================================ ==========================================
R1        Decisions at the spectra rate make a 127-cycle window, and   serious  A window is 64 pairs on 64 consecutive cycles, windows start at  bench ``workload`` (at least 20 windows
          with its 64-cycle flush every second window breaks the                least 128 cycles apart, the flush fits in the gap. Gapped and     128 cycles apart, none dropped);
          start rule and is dropped.                                            early windows are dropped and counted.                           bench ``windows`` (gapped and early)
R2        A slope update in mid-block rotates part of a block with     minor    The ramp takes each stream's slope at the first bin of a block.  bench ``delay_step``
          the old slope and part with the new.
R3        A stream stops right after a block. Its lane gate closes     serious  Separate sample-side and decision-side gates. The decision side  bench ``restart``
          while windows are still due, and on restart a partial                 closes only when nothing awaits decisions and no window is in
          window pairs later decisions with a rewritten slot.                   flight, and the lane waits for ``dec_first`` when it reopens.
R4        Stream 1 pauses 200 cycles. Pair j waits for it, every       serious  A pair leaves when both blocks are in, or 128 cycles after the   bench ``pause``
          later pair inherits the lag and stream 0's windows miss               first. A missing lane carries zeros and is counted.
          their deadlines.
R5        A window over 512 cycles late matches slot j+4 with a 2-bit  serious  3-bit ``spec_blk`` and ``dec_blk``, a window is checked against   bench ``windows`` (four pairs late, and
          tag and pairs block j+4's bins with block j's decisions.              the last pair sent, its deadline and whether the lane already    sent twice)
                                                                                used a window for it.
R6        Block 0 after reset reads 16 never-written ring words, so    serious  The first block after reset or restart has 16 zero overlap      bench ``corner`` (block 0 bit-exact, no
          its spectra, C, angle and slope are unknown in four-state             samples, in the RTL and the model.                               unknown outputs); four-state run
          simulation.                                                                                                                            ``make bench4``
R7        Reset with stream 1 disabled: its closed gate hides the      minor    The synchronized reset forces every clock gate open, and the     bench ``restart`` (reset with a stream
          synchronous reset from its registers.                                 minimum reset length counts the synchronizer and gate latency.  disabled), bench ``resets``
R8        A cross-spectrum burst aligned with a write burst and the    minor    A write queue whose depth is derived from every phase of the     ``model/queue_depth.py``; bench ``corner``
          output reads leaves 17 words waiting, so a 16-word queue              three kinds of access, with an overflow assertion in the RTL.    (worst alignment)
          loses a write.
R9        Decision levels of 7 whose signs follow an odd bin's cosine  minor    The decision FFT is 11 bits wide.                                ``model/test_model.py``; bench ``corner``
          and sine give a bin of 570, over 10 bits.
R10       Two neighbour products per odd bin at one bin a cycle make   serious  P is rounded to 10 bits before the store. The first synthesis   first synthesis, cells by unit, in
          the cross-spectrum about 10,000 cells a lane, and the plan            sets the block length and corrects the planned size.             ``runs/``
          about 60,000 cells.
R11       M6 and M8 are both horizontal, so without M7 the M8 and M9   serious  Vertical M7 straps between M6 and M8, via cut pitches that keep  power grid stage (``check_power_grid``);
          mesh never reaches the lower grid.                                    the deck's spacing, ``set_layer_rc`` on M8 and M9.               sign-off ``grid`` and ``ir`` at 2% on the
                                                                                                                                                 routed layout (not yet run)
R12       A trunk of our own built down to the leaves leaves gated     serious  The trunk ends at one centre tap and the tree builder balances   own insertion and skew measurement after
          branches unbalanced, and about 80 gates exceed the 80 ps              everything below it. An inferred gate drives at least eight      the clock tree and on the final layout, at
          skew limit.                                                           registers.                                                       both corners (the clock tree is not built
                                                                                                                                                 yet)
R13       An outline of 150 x 107 um holds only about 5,260 flops at   minor    The core is derived from about 8,500 flops and fixed from the    floorplan stage's utilization figure and
          54%, below the 5,600 of named storage.                                synthesized area at RTL freeze.                                  ``scripts/check_floorplan.tcl``
R14       A 14 um strip east of the spectra macros leaves 12 um rows   minor    The east strip is at least 16 um wide.                           sign-off ``placement`` (taps) and
          after the halo, over 30 um from a tap.                                                                                                 ``--early`` in CI
S1        A stream that starts 200 cycles after the other is always    serious  A block joins the oldest incomplete pair without a block of its  bench ``pause`` (stream 1 pairs again
          more than 128 cycles late, so with a fixed block count it             stream, so a late stream loses one pair and then pairs again.    after one lost pair)
          is dropped in every frame.
S2        With one stream missing the pairs leave after the timeout,   serious  The deadline counts from the last beat of the pair (the first    bench ``missing``
          and a deadline counted from the write leaves the other                decision within 96 cycles, the last within 160).
          stream's equalizer 32 cycles, so its loop stops.
S3        A slope override written to an idle stream reaches a loop    serious  The loop filter is on the free clock.                            bench ``idle``
          filter whose gate is closed, so block 0 leaves with the old
          slope.
S4        The sample-side gate closes with a block waiting, and the    serious  The sample port registers are on the free clock and a captured   bench ``idle``
          port register behind it misses the sample that should wake            sample opens the gate. A disable withdraws a waiting request
          it.                                                                   and finishes a read-out.
========= ============================================================ ======== ================================================================ ==========================================

R1 has an alternative that was not taken: a 64-entry queue ahead of the
decision FFT accepts any arrival pattern, at about 2,500 cells. The
equalizer buffers its slicer output instead.
