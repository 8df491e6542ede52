=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers with no part in it, who worked concrete cases through it and
kept only faults they could show. A second review of the plan added cases
S1 to S4, and S5 came from the spectra buffer's unit bench in random legal
traffic. The lock-detect change of release 1.2 had one review of its own,
by a reviewer with no part in it who was given the specification and the
change, and its faults are L1 to L14. Each row gives the failing case, its severity, the fix that the
plan now carries and the test or run that covers it. Bench runs are named
as in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run
   * - R1
     - Decisions at the spectra rate make a 127-cycle window, and with its 64-cycle flush every second window breaks the start rule and is dropped.
     - serious
     - A window is 64 pairs on 64 consecutive cycles, windows start at least 128 cycles apart, and the flush fits in the gap. Gapped and early windows are dropped and counted.
     - bench ``workload`` (at least 20 windows 128 cycles apart, none dropped); bench ``windows`` (gapped and early)
   * - R2
     - A slope update in mid-block rotates part of a block with the old slope and part with the new.
     - minor
     - The ramp takes each stream's slope at the first bin of a block.
     - bench ``delay_step`` (slope writes at 16 points of the frame)
   * - R3
     - A stream stops right after a block. Its lane gate closes while windows are still due, and on restart a partial window pairs later decisions with a rewritten slot.
     - serious
     - Separate sample-side and decision-side gates. The decision side closes only when nothing awaits decisions and no window is in flight, and the lane waits for ``dec_first`` when it reopens.
     - bench ``restart``
   * - R4
     - Stream 1 pauses 200 cycles. Pair j waits for it, every later pair inherits the lag and stream 0's windows miss their deadlines.
     - serious
     - A block joins a pair only in the FFT slot after the pair's first block, otherwise the pair leaves with the lane missing. A missing lane carries zeros and is counted.
     - bench ``pause``; unit bench of the spectra buffer (lags of 129, 192 and 200 cycles)
   * - R5
     - A window over 512 cycles late matches slot j+4 with a 2-bit tag and pairs block j+4's bins with block j's decisions.
     - serious
     - 3-bit ``spec_blk`` and ``dec_blk``. A window is checked against the last pair sent, its deadline and whether the lane already used a window for it.
     - bench ``windows`` (four pairs late, and sent twice)
   * - R6
     - Block 0 after reset reads 16 never-written ring words, so its spectra, C, angle and slope are unknown in four-state simulation.
     - serious
     - The first block after reset or restart has 16 zero overlap samples, in the RTL and the model.
     - bench ``corner`` (block 0 bit-exact, no unknown outputs); four-state run ``make bench4``
   * - R7
     - Reset with stream 1 disabled: its closed gate hides the synchronous reset from its registers.
     - minor
     - The synchronized reset forces every clock gate open, and the minimum reset length counts the synchronizer and gate latency.
     - bench ``restart`` (reset with a stream disabled), bench ``resets``
   * - R8
     - A cross-spectrum burst aligned with a write burst and the output reads leaves 17 words waiting, so a 16-word queue loses a write.
     - minor
     - A 20-word write queue. ``model/queue_depth.py`` finds 18 words at worst over every phase and scheduler order, and the RTL asserts that the queue never overflows.
     - ``model/queue_depth.py``; bench ``corner`` (worst alignment; a 17-word queue fires the assertion)
   * - R9
     - Decision levels of 7 whose signs follow an odd bin's cosine and sine give a bin of 570, over 10 bits.
     - minor
     - The decision FFT is 11 bits wide.
     - ``model/test_model.py``; bench ``corner``
   * - R10
     - Two neighbour products per odd bin at one bin a cycle make the cross-spectrum about 10,000 cells a lane, and the plan about 60,000 cells.
     - serious
     - P is rounded to 10 bits before the store. The first synthesis sets the block length and corrects the planned size.
     - first synthesis, cells by unit (``runs/01_first_synthesis.rst``)
   * - R11
     - M6 and M8 are both horizontal, so without M7 the M8 and M9 mesh never reaches the lower grid.
     - serious
     - Vertical M7 straps between M6 and M8, via cut pitches that keep the deck's spacing, ``set_layer_rc`` on M8 and M9.
     - sign-off ``grid`` and ``ir`` on the routed layout: grid passes, drop 1.29% (run 3)
   * - R12
     - A trunk of our own built down to the leaves leaves gated branches unbalanced, and about 80 gates exceed the 80 ps skew limit.
     - serious
     - The trunk ends at one centre tap and the tree builder balances everything below it, gated nets first. An inferred gate drives at least eight registers (``scripts/check_netlist.tcl``).
     - ``scripts/clock_check.tcl`` after every back-end stage at SS and FF (run 3: skew 32 ps, insertion 281 ps on the final layout)
   * - R13
     - An outline of 150 x 107 um holds only about 5,260 flops at 54%, below the 5,600 of named storage.
     - minor
     - The core is computed from the synthesized area at the floorplan stage and fixed at RTL freeze.
     - floorplan stage's utilization figure and ``scripts/check_floorplan.tcl``
   * - R14
     - A 14 um strip east of the spectra macros leaves 12 um rows after the halo, over 30 um from a tap.
     - minor
     - The east strip is 18 um wide, 16 um after the halo.
     - sign-off ``placement`` (taps) and ``--early`` in CI
   * - S1
     - A stream that starts 200 cycles after the other is always more than 128 cycles late, so with a fixed block count it is dropped in every frame.
     - serious
     - Pairing by FFT slot: a late block pairs with the other stream's block of the slot before its own, so a late stream loses at most one pair. The first fix, a 128-cycle timeout with the oldest incomplete pair, still failed at lags of 129 to 193 cycles.
     - bench ``pause`` (stream 1 pairs again after one lost pair); unit bench of the spectra buffer
   * - S2
     - With one stream missing the pairs leave late, and a deadline counted from the write leaves the other stream's equalizer 32 cycles, so its loop stops.
     - serious
     - The deadline counts from the last beat of the pair (the first decision within 96 cycles, the last within 160).
     - bench ``missing``
   * - S3
     - A slope override written to an idle stream reaches a loop filter whose gate is closed, so block 0 leaves with the old slope.
     - serious
     - The loop filter is on the free clock.
     - bench ``idle``
   * - S4
     - The sample-side gate closes with a block waiting, and the port register behind it misses the sample that should wake it.
     - serious
     - The sample port registers are on the free clock and a captured sample opens the gate. A disable withdraws a waiting request and finishes a read-out.
     - bench ``idle``
   * - S5
     - A lane's cross-spectrum reads of slot j come after pair j+4 starts to overwrite it, once pairs complete less than 128 cycles apart and the output falls behind.
     - serious
     - The spectra buffer compares reads with reuse writes word by word and spoils such a window: its error is dropped and counted in ``WIN_SPOIL``.
     - unit bench of the spectra buffer (forced spoils); loop unit bench (a spoiled error changes nothing)

   * - L1
     - LOCK set, then COUNT written to 0 and back to 8 with no window between: the change did not say whether LOCK was cleared or only hidden, so a verifier could not tell whether LOCK returns at once or a later window above THRESH counts a loss.
     - serious
     - A write of COUNT 0 clears LOCK without a loss. LOCK stays 0 and rises again only with a later window after which the run count is at least COUNT.
     - bench ``cfg_sts`` (COUNT 0 and back); unit bench ``tru_lock``
   * - L2
     - EN written 0 and then 1 on consecutive cycles while a window of an earlier pair is in flight: one sentence evaluated it, another ignored it.
     - serious
     - A window is ignored only if its evaluation edge comes while EN is 0, whatever pair it belongs to.
     - bench ``restart`` (disable and restart one edge before, at and after an evaluation)
   * - L3
     - The ECO joined new clock pins to the nearest leaf, which next to the loop filter can be a gated leaf of the vectoring stage, so the detector would miss clears and evaluations while the lane is idle.
     - serious
     - Only leaves of the ungated tree that clock registers alone are candidates, with at most four new pins each.
     - run 11 (clock check: insertion and skew as before the ECO)
   * - L4
     - The ECO had no timing step. New loads on start nets and leaves move existing paths, and hold on new scan links was not checked.
     - serious
     - Timing at SS and FF after placement and after routing, with repair on new cells only. Register inputs are tapped through one buffer each, at a repeater's output where there is one, and scan links farther than 10 um get a buffer at each end.
     - run 11; sign-off of ``9_lock``
   * - L5
     - 60 new flip-flops over eight chains: 'the chains next to them' did not keep the chains within one flip-flop, and odd shares flip a chain's polarity.
     - minor
     - Shares of 8, 8, 7, 7, 7, 7, 8 and 8, so chains 0 and 1 have 1,565 flip-flops and invert and chains 2 to 7 have 1,564 and do not. The chain view is written again from the layout.
     - ``make scan-shift`` on ``9_lock`` from its own view
   * - L6
     - The load edge of the 20 answer registers was not stated, and a write to a new address could have returned 0 through the old read-back path.
     - minor
     - They load at the end of the decode cycle as before. ``answer_write`` stays 0 for the new addresses, so the answer comes from ``answer_read``.
     - bench ``cfg_sts`` (writes to LOCKCFG and LOSS return their values)
   * - L7
     - The THRESH and COUNT argument put LOCK both before and after the settling figure for the same step.
     - minor
     - Per-step windows of the last error above THRESH and of LOCK, and LOCK stated as 8 windows within 1/16 sample.
     - ``python3 loop_gains.py lock`` in the patched model
   * - L8
     - GAIN writes in every cycle also hold off a window's update, and a single GAIN write one edge early moves the evaluation edge.
     - minor
     - The interface says so, and that GAIN writes leave the detector as it is.
     - not tested, because the bench writes no register in every cycle
   * - L9
     - A SLOPE write clears the detector, but up to four windows in flight were measured with the old slope, so a COUNT below 5 can give a false LOCK and then a loss.
     - minor
     - Stated, with COUNT 5 or more for LOCK to describe the written slope.
     - bench ``cfg_sts`` (SLOPE writes around an evaluation); a false LOCK at COUNT 3 is not tested
   * - L10
     - LOCK holds while every window is refused or spoiled, and it can rise while the stream is frozen.
     - minor
     - Stated in the interface, and the integration notes tell the top to qualify LOCK with ``WIN_OK`` and FREEZE.
     - bench ``windows`` (refused), ``pause`` (spoiled), ``cfg_sts`` (FREEZE)
   * - L11
     - The plan tied the evaluation to the loop update landing, which a frozen stream never does.
     - minor
     - The evaluation is the load of ``ERROR``, frozen or not.
     - bench ``cfg_sts`` (FREEZE)
   * - L12
     - The step sizes of the 24 model runs were not listed.
     - editorial
     - Listed.
     - -
   * - L13
     - The plan's Reset section and its statement that the model follows the page were not updated.
     - editorial
     - Reset section updated. The frozen model has no detector, and the patched copy has it.
     - -
   * - L14
     - 'RVT, ASAP7's highest threshold' overlooks the kit's SRAM flavour.
     - editorial
     - RVT, the highest of the three flavours that the flow uses.
     - -

R1 has an alternative that was not taken: a 64-entry queue ahead of the
decision FFT accepts any arrival pattern, at about 2,500 cells. The
equalizer buffers its slicer output instead.
