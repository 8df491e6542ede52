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

1.2 GHz speed grade
===================

The plan's section on the 1.2 GHz speed grade was reviewed on its own
against the runs, constraints and limits that it cites. The worst paths,
hold at FF, the port budgets at the east edge, the IR drop and the Vt
shares were worked through it with numbers, and its faults are G1 to G10.
Library figures are read from the kit's SS and FF Liberty at the point
given. The plan was fixed after the review, and the grade's figures in
the last column are run 13's (``runs/13_fast_grade.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The budget closes the worst paths at zero slack. Run 7's worst path (``u_ctrl.gain_ki1[1]`` to ``u_loop1.update_integ[17]``) has 820 ps from clock to data and +48.2 ps at SS, so its required time is 868.2 ps, and 760.2 ps at 833 ps. The section's 108 ps less 48.2 ps (59.8 ps to find) and its budget of about 760 ps are right, and the 28 ps of setup uncertainty is already inside the 48.2 ps, but the path then ends at +0.2 ps and the CORDIC paths, with 59 ps found, at +0.4 to +1.5 ps. The flow read this path 7.8 ps below sign-off in run 7 and 16.3 ps below in run 11, so at 760 ps the flow reads about -7.6 ps, its setup repair is still short of its 20 ps margin, and the Vt recovery ECO, which keeps 30 ps on the flow's figures, can swap no cell on any path within 30 ps of the worst.
     - serious
     - The plan now starts from release 1.2's layout timed at 833 ps (-101.6 ps at SS on the flow's figures) and sets the targets on the flow's figures: +20 ps of setup at SS and +5 ps of hold at FF, with the Vt recovery ECO keeping 30 and 10 ps where it swaps. The worst class must gain about 122 ps.
     - Run 13: +34.1 ps at SS on the flow's figures and +39.8 ps in sign-off of ``signoff/tru_fast.toml`` (``7_final``), +30.0 and +28.5 ps on ``8_eco`` (``signoff/tru_fast_eco.toml``); ``make fast-timing-paths``
   * - G2
     - Of the means that must find the 108 ps, only the gain drivers have a figure (30 to 40 ps of the worst path's 60 ps). The gated branch's 23 ps of skew and derate lies in the required time and not in the 820 ps, so it cannot bring the path to 760 ps from clock to data, and only its skew part can come back, because the derate on the unshared clock path stays while the launch in ``u_ctrl`` and the capture in ``u_loop1`` sit on different branches. SLVT, placement and the tree get no figure. The CORDIC paths, four of run 7's five worst and logic only, need 57.5 to 58.6 ps from cells alone. A NAND2x1 falls in 37.2 ps as RVT, 27.9 ps as LVT and 22.5 ps as SLVT at SS (20 ps slew, 5.76 fF), so SLVT takes about 19% off an LVT stage and 39% off an RVT one, and 58.6 ps needs about 310 ps of LVT cell delay, or 150 ps of RVT cell delay, on each path turned SLVT. The section does not say which flavours these paths have today. The macro paths get 'at most 58 ps' with no source either.
     - serious
     - The budget table gives each class its starting figure on ``9_lock`` at 833 ps, its target and means, with SLVT's gain per stage, and says that the gated branch's skew sits in the required time and can only come back as skew.
     - Run 13: ``make timing-paths TIMING_STAGE=9_lock`` with the grade's constraints (before) and ``make fast-timing-paths`` (after). The loop filter's worst path went from -101.6 to +52.9 ps on the flow's figures with SLVT from synthesis at 833 ps (708 ps from clock to data), so the gain drivers were not needed; the CORDIC paths lead at +34.1 ps. No per-class sum of gains was measured.
   * - G3
     - Every starting figure of the section is run 7's, on the frozen RTL, but the grade implements release 1.2, whose lock detector loads the gain registers and the register of the integrator update. On the handed-over layout those loads cost the loop filter's start paths 5.6 ps in sign-off (+28.3 to +22.7 ps) and 23.6 ps on the flow's figures (+30.0 to +6.4 ps), and the worst path moved to ``u_ctrl.gain_ki0[4]`` (run 11). The grade's netlist carries the detector's loads on the same nets, so the worst class starts with more than run 7's 25 and 23 loads and needs more than the 60 ps counted. Hold at FF on that layout is +6.9 ps (run 12), not the +7.4 ps of the table.
     - serious
     - Starting figures are taken from ``9_lock``, release 1.2's layout, timed with the grade's constraints, which carries the lock detector's loads; its FF hold there is +7.3 ps.
     - Run 13, ``make timing-paths TIMING_STAGE=9_lock`` with ``constraints/tru_fast_func.sdc``
   * - G4
     - The hold row asks for 'at least 0' with hold buffers, gives no margin and names only ``cfg_data``. Scan hops are a second class, and SLVT hits them directly, because a hop is one QN wire to the next SI with no logic. An SDFHx1 has 45.0 ps from clock to QN as RVT and 32.3 ps as SLVT at FF (10 ps clock slew, 2.88 fF), and its SI hold requirement rises from -6.4 to -1.0 ps, so a hop between two SLVT flip-flops loses about 18 ps of hold against an RVT pair. Run 7's tightest hold at FF was +7.4 ps and run 11 found 51 shift paths between 0 and 10 ps, so such hops fail unless repaired. The ``cfg_data`` inputs into ``u_ctrl.command`` (+7.4 ps, minimum input delay 0 from the mean arrival) lose whatever faster input cells take, and whatever the new tree moves ``u_ctrl.command``'s clock later against the mean.
     - serious
     - The plan names the scan hops and the ``cfg_data`` inputs as the two hold classes at FF, with hold repair's 5 ps margin. Scan flip-flops are not kept RVT, and the ``cfg_data`` registers' offset from the mean is not bounded: both rest on hold repair and sign-off.
     - Run 13: the eight worst hold paths at FF are scan hops, six of them into SLVT flip-flops, at +5.7 ps on the flow's figures; sign-off reads +5.4 ps (``7_final``) and +6.8 ps (``8_eco``) over both modes. ``cfg_data`` is not among the eight.
   * - G5
     - 'Port budgets count from the mean clock arrival, so the tree's latency cancels' holds only for a register that clocks at the mean. The budgets are set against the register nearest the mean (``at_mean_arrival``), and every other port register keeps its own offset d. A spectra output register at the east edge that clocks d ps after the mean has 345 - d ps inside the block, and one that clocks early loses d of hold against the minimum output delay of 0. A decision input register that clocks early loses d of setup, and one that clocks late loses d of hold at FF against the minimum input delay of 0. The clock enters at the southwest corner and the tree spreads from the centre tap, so the east and west strips are its far ends. A register at one end of run 7's spread of 32.0 ps at SS sits 16 to 32 ps from the mean (up to 80 ps under the clock check's limit), which turns 345 ps into 313 to 329 ps. The table's 'register at the edge' is already the 1.0625 GHz grade's rule and gains nothing. ``sts_ready`` is captured at the status queue's clock gate, which the mean leaves out and which clocks early by design.
     - serious
     - The plan says that a port register d ps off the mean loses d of setup or hold, that the tree's skew bounds d, and that sign-off times every port path with its own register's arrival. No tighter bound on d is set, and ``sts_ready``'s clock gate gets no figure of its own.
     - Run 13, sign-off slack at SS and FF; worst port setup at SS on the flow's figures: ``spec_*`` +158.2 ps, ``dec_*`` +160.8 ps, ``smp*`` +237.7 ps. ``make fast-check-views`` at the grade's budgets: worst difference +1.7 ps (SS).
   * - G6
     - The section caps SLVT at 28% but never counts the cells that need it, so the cap cannot be checked. 28% of run 11's 56,967 placed cells is about 15,950, and the tree's SLVT leaves (455 in run 8) count in the share and stay through the ECO. Synthesis gets all three flavours at 833 ps with no rule that keeps SLVT to the paths that miss without it, where the 1.0625 GHz grade took SLVT only if RVT and LVT missed the clock. The 30% RVT floor is checked only after the Vt recovery ECO, which keeps a swap only where the flow's setup slack stays at 30 ps. At the section's budget (worst paths at 0) no cell on a path within 30 ps of the worst can move, and the ECO has no step that drives the RVT share up to a floor, so 'the ECO may have to reach it' has nothing behind it.
     - serious
     - A section on Vt shares states the room under the cap (about 16,000 cells, tree included), that every stage's share is checked, and that the closed database must keep 30% RVT before the ECO.
     - Run 13: SLVT 12.60% after synthesis, 14.00% on ``7_final`` (RVT 69.57%), 5.64% on ``8_eco`` (RVT 86.34%); ``make fast-vt-share``, the share after every stage, ``make fast-vt-share-final`` on both layouts
   * - G7
     - The IR arithmetic is right. 1.28% x 941/833 is 1.45%, and 0.68 and 2.04 mW are 0.6 and 1.8 mW x 1.2/1.0625 rounded up. But the integration notes give the top level's grid 0.7% on top of the block's 1.28%, so a top built to them reaches 1.45 + 0.7 = 2.15% with this grade, over the specification's 2%. The neighbours' port budgets change too (samples 425 to 377 ps, decisions and spectra 470 to 417 ps, configuration and status 515 to 456 ps). The grade thus drops into the modem top unchanged only in its outline and pins, against the section's first paragraph.
     - serious
     - The plan and the integration notes limit the drop-in to the outline and the signal and supply pins, and give the top level 0.55% of IR drop with this grade, against 0.7% with the 1.0625 GHz grade, with the grade's port budgets.
     - Run 13: sign-off's ``ir`` check on ``7_final``, 1.451%; ``make fast-check-views``; ``make fast-check-pair``
   * - G8
     - The section contradicts itself on the macros. What stays says that they keep their places, and the Macros subsection lets one move when a path needs it. Nothing holds either, because the grade's frozen check keeps pins, pin order and outline only, and the places come from ``flow/settings.tcl`` (``ingest_ram_west`` 20.0 um, ``specbuf_ram_east`` 18.0 um), which ``flow/settings_fast.tcl`` leaves alone. The reason given (the data flow and pins are unchanged) has no timing figure, although a 128x64 read now takes 240 of the 805 ps left after the uncertainty (30%, against 26% at 941 ps). A moved macro would also move the IR estimate and the east strip of R14.
     - minor
     - The macros stay at the places of ``flow/settings.tcl``, which the floorplan check holds, and a move is a change to ``flow/settings_fast.tcl`` with its reason, followed by the taps, IR and macro path checks.
     - Run 13: ``make fast-check-floorplan`` on both layouts (75 passed); sign-off ``placement`` and ``ir``
   * - G9
     - What changes lists the clock, the port budgets, the macro power and synthesis, but not the flow's margins for the grade (setup repair 20 ps, hold repair 5 ps, Vt recovery 30 ps and 10 ps), which database is handed over (``8_eco``, in ``flow/fast.mk``), the power workload run at 833 ps (``+period_ns=0.833`` in ``signoff/tru_fast.toml``), or the Vt recovery ECO's configuration, whose TT leakage goal in ``signoff/tru_fast_eco.toml`` is a placeholder until the grade's closed database is signed off.
     - minor
     - A closing paragraph lists the margins as kept, ``8_eco`` as the database handed over and the workload at 833 ps. The ECO's leakage goal is the closed database's sign-off figure, 0.9012 mW from run 13.
     - Run 13, sign-off of ``signoff/tru_fast_eco.toml`` (goals)
   * - G10
     - The CORDIC row names ``u_vector0/1``, but run 7's four CORDIC paths are all ``u_vector0``. The macro paths had at least 50.5 ps, not more. The share column's 49.9% of 833 ps gives 416 ps, not the table's 417 ps, which follows the exact ratio 470/941.
     - editorial
     - Applied: ``u_vector0``, 'at least 50.5 ps', and shares to two decimals.
     - -

Spare cells and the LOCKCFG reset value (release 1.4)
=====================================================

The plan's sections on spare cells, metal fixes and the LOCKCFG fix, and
the subsection on release 1.4's reset values, were reviewed before the
first script, against the two start databases (``9_lock`` and the 1.2 GHz
grade's ``8_eco``), the kit's Liberty and the change's model. The review
worked the fix's gates against the nearest spares at 833 ps, hold at FF,
an east-edge group against the taps, false locks at the new value, a reset
in mid-traffic and the Vt shares through it, and its faults are H1 to H10.
The plan then proposed 0xC110 (THRESH 272, COUNT 12). After H1 it was
fixed at 0xF110 (THRESH 272, COUNT 15), and the last column names the
model run or stage that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The new values do not meet the section's rule once more symbol sets are run. ``lock-traffic --periodic`` gives the plan's figures for seeds 1 to 4, but with seeds 5 to 44 at 272 and 12, three of 40 runs at a 0.5-sample step lock falsely (seed 21 locks at window 18, loses at 28 with ``|e|`` 276, and locks again at 40). The 41% overshoot of a 0.5-sample step is about 210, and the noise puts its peaks at 276 to 292. Over seeds 1 to 44, THRESH 136 to 592 in steps of 8 and every COUNT, no pair meets the rule of no false lock.
     - serious
     - The rule is read over 40 symbol sets a step (``lock-seeds``) as a rate: LOCK rises in every run, and at most one run in a hundred locks falsely or misses a step of 0.3 sample or more. 272 and 12 give 5 false locks in 240 runs and fail. 272 and 15 give one false lock and one unseen 0.3-sample step, and rise within 45 windows, so the reset value is 0xF110.
     - ``python3 loop_gains.py lock-seeds`` in the change's copy (``LOCK SEEDS thresh=272 count=15 ok``, and ``FAILED`` at 272/12 and at 64/8)
   * - H2
     - 'Nothing else changes' leaves the register specification and the bench wrong. The interface still gives 0x8040 and its example 'THRESH 64, COUNT 8', and release 1.2's bench, unchanged, fails on the new database: its register model has ``LOCKCFG_RESET = 16'h8040`` and its resets run reads LOCKCFG back after each reset. Its delay-step case also writes 128 and 8 itself.
     - serious
     - The plan lists the interface's reset value per release, the README and integration notes, and a bench patch that sets ``LOCKCFG_RESET`` to 0xF110, drops the delay-step case's write and checks its windows.
     - ``eco/metal/03_tb.patch`` and ``04_unit.patch``; ``signoff run signoff/tru_metal.toml --only lock,design,bench`` (bench 15 of 15); the planted fault ``tests/faults/lockcfg_reset_old.patch``
   * - H3
     - On live traffic the new default is worse than the old one, and the plan did not say so. Plain ``lock-traffic`` (new symbols in every block) at 0xC110 gives a rise in 21 of 24 runs, 72 losses and 8 of 8 false locks after small steps, against one run with a rise and one loss at 0x8040, so a top that keeps the reset value sees LOCK chatter and LOSS count on its real traffic, where 0x8040 fails safe.
     - serious
     - The plan and the integration notes state it with the 240-run figures (at 0xF110, 167 runs with a rise and 402 losses, against 14 and 18 at 0x8040) and require a top with live traffic to write LOCKCFG itself, as before. The default serves the one traffic on which the detector works at all, a periodic signal, where 0x8040 loses lock in 239 of 240 runs.
     - ``lock-seeds``; integration notes, Lock detection
   * - H4
     - The fix costs about twice the timing that the plan stated, though slack stays positive. At 833 ps on the start database the setup slack at the D pins falls from 119.8 to 69.4 ps (bit 4, spare 2.6 um away), 113.2 to 30.3 ps (bit 8, 16.9 um) and 133.6 to 55.0 ps (bit 14, 19.0 um), and from 117.3 to 74.0 ps for bit 6's AND2x2. An OR2x2 alone takes 40 to 57 ps at SS, its AO32 driver slows by 20.5 ps on 2.9 fF, and 20 um of wire costs about 20 ps, not 10.
     - minor
     - The plan budgets about 60 ps for a spare 10 um away and 90 ps at 30 um, against 110 to 135 ps of start slack, and has the stage report the changed registers' slack.
     - Stage ``11_metal`` (worst changed register +36.2 ps at 941 ps and +32.5 ps at 833 ps, flow's figures); sign-off's slack check of ``signoff/tru_metal.toml`` and ``signoff/tru_fast_metal.toml``
   * - H5
     - The reset tap rule could pick the synchronizer's own output, and the hold claim was wrong. For bit 8's OR2x2 on the grade's ``8_eco``, the nearest reset net is the output of ``u_reset_sync.stage2`` (fanout 1), 2.19 um away. Tapping it slows every reset path by about 7 ps, which makes ``u_ctrl.u_lock_regs.u_loss0.value[14]`` the design's worst path (34.5 to 27.3 ps), and cuts the reset-path hold into bit 8 from 132.1 to 44.4 ps, so 'hold at FF gains' is false.
     - minor
     - Only leaf nets of the reset tree, which drive logic alone, are tapped, never its source or a trunk, and hold at the changed registers is reported rather than assumed.
     - Stage ``11_metal`` (taps on leaves only; hold at the changed D pins +71.9 ps at 941 ps and +81.0 ps at 833 ps at FF, flow's figures); sign-off's slack check
   * - H6
     - The table's row for the 48-block traffic was labelled as the case files. The bit-exact model on the case files themselves gives a settled ``|e|`` of 108 to 210 over the six streams, and changes of period at most 378 (base stream 0, window 48), about 0.37 sample, where the row said 726 and 0.7 sample.
     - minor
     - The row is the model's 48-block traffic, which starts each step from slope 0 at a change of period. The plan states what the bench shows at the new value instead (stream 0 never loses lock in the delay-step case), and the correction of release 1.2 no longer blames the changes of period.
     - The change's bench, delay-step case (stream 0: LOCK at window 15, no loss)
   * - H7
     - The metal fix's layers were misstated as M1 to M7 (V0 to V7). V0 lies inside the cells, signal routes use only V1 to V6, and V7 carries only supply vias, so holding only M8, M9 and V8 left V7 unheld.
     - minor
     - The fix changes M2 to M7 and the vias V1 to V6, and its configurations hold V7, M8, M9 and V8. M1 cannot be held: sign-off counts the new V1 vias onto the cells' M1 pins as changes of M1 (21 in the first run on the 1.2 GHz grade).
     - ``[frozen]`` of ``signoff/tru_metal.toml`` and ``signoff/tru_fast_metal.toml``
   * - H8
     - The halo rule did not give the stated result. Moved to the nearest edge of the halo, the points at (124.88, 34.56) and (124.88, 77.76) go south and north by 4.16 and 2.00 um, and only the middle one goes west, because the two spectra buffers' halos overlap.
     - editorial
     - A point moves in x to the nearer side of the halos around it, merged where they touch, so all three go west to x = 116.48 um.
     - Stage ``10_spare`` (prints each group's point)
   * - H9
     - Two model figures were misquoted. At 272 and 8 there are three early locks (0.4 sample seed 2, 0.5 seed 2 and 0.8 seed 3), not one, and ``lock`` prints rises from window 11, not 14, because at 0.3 sample seed 3 the error never exceeds 272.
     - editorial
     - The section now quotes ``lock-seeds`` and gives the clean signal's rises from window 11 on.
     - ``lock-seeds``, ``lock``
   * - H10
     - The Vt shift was overstated. The spares move RVT from 92.17% to 92.26% on ``9_lock`` and from 86.34% to 86.49% on ``8_eco``, and SLVT from 1.45% to 1.43% and 5.64% to 5.58%, about 0.1 point, not 0.2.
     - editorial
     - 'About 0.1 point'.
     - ``make vt-share-final`` and ``make fast-vt-share-final`` on both spare bases

Checked without a fault: both databases store the true next state on D,
so OR2 terms set and AND2 with an inverted rst clears; the grid's pitch
(18.88 x 21.60 um), half-diagonal (14.34 um) and the sample rings' clearance;
the standard-cell counts (56,967 and 57,809), the spare share (1.12% and
1.11%), the free sites (376,703 and 370,801, with 3,226 and 3,176 runs of 25
sites or more, and at least four such runs within 5 um of every grid point);
the estimate of 440 nets rerouted by the spare stage (at most 652 M2 nets
cross the groups' cells); the east groups against the taps (every spare
within 24.7 um of a tap in its row, against 24.9 um for start cells and a
limit of 30 um; IR not run); a reset in mid-traffic (rst clears LOCK and
the run count without a loss and clears LOSS, and LOCKCFG returns to its
reset value, so a top must write its own value again after every
``rst_n``); and the Vt limits with the spares in.

Averaged lock detection (release 1.5)
=====================================

The plan's section on the averaged lock detector and the interface's
Lock detection were reviewed before the change's first script, by working
the cases of the section through it and through the change's model
(bounds of the sum, clears at both edges, GAIN and FREEZE, traffic that
switches between periodic and live, EN on one stream, a delay step after
lock, the new paths at 833 ps, the scan hops and chain balance, the spares
and every table). Its faults are L1 to L12.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - L1
     - A delay step after LOCK has risen is rarely seen. With the runs settled and locked at window 100 and a step there, LOCK fell in none of 120 live runs at 0.1 to 0.8 sample (seeds 1 to 20), and on the periodic signal in 16 of 20 at 0.8 sample and 0 to 2 of 20 at 0.3 to 0.5, 29 to 37 windows late. From a settled average the error must sit at the limit for 18 windows before the average passes 2 THRESH, and the loop removes a step in about 10. The rule only steps from reset.
     - serious
     - No fix. A second way to fall, on N judgements in a row above THRESH, catches the periodic steps but makes 111 (N 10) to 32 (N 15) of 480 live runs lose lock falsely, because the settled live average stays above THRESH for long stretches. The plan, the integration notes and the README state the limit with the figures, and a top that must know of a step learns of it elsewhere or clears the detector with a SLOPE write.
     - ``loop_gains.py lock-after`` in the change's copy (40 symbol sets a step)
   * - L2
     - The longest new path was misnamed, and no budget was given at 833 ps. The adder of 3 THRESH from LOCKCFG lies ahead of the limit compares, so that path is longer than the one from ``ERROR``, and 20 gates at 37 ps exceed the about 685 ps that 833 ps leaves.
     - serious
     - The plan names both paths and requires the stage's repair to size or lower the Vt of new cells on them, within the SLVT cap. A registered 3 THRESH was not taken, because it would add 14 flip-flops for a path that repair can close.
     - Stage ``12_live`` on both grades (worst new endpoints reported); sign-off's slack check of ``signoff/tru_live.toml`` and ``signoff/tru_fast_live.toml``
   * - L3
     - The settle value was wrong. With ``e = -32768`` at THRESH 4095 the sum settles at -196,545, not -196,560, because for a negative constant ``x`` the fixed points are ``16 x`` to ``16 x + 15``.
     - minor
     - The plan and the interface give the range and -196,545; 196,560 is reached from ``e = 32767``.
     - The change's unit bench (longest run at both extremes)
   * - L4
     - The weakest large step's peak average was quoted as 19; it is 29 (live, seed 37, 0.3 sample).
     - editorial
     - Corrected.
     - ``lock-seeds``
   * - L5
     - The live slope's wander was understated as 0.14 sample; it reaches 0.22 sample rms from window 100 in 25 of 240 runs above 0.14, with excursions of 0.5 sample.
     - editorial
     - The plan gives 0.22 rms and half-sample excursions.
     - The change's model (slope of every live run)
   * - L6
     - The metal fix used seven spares on LOCKCFG, not five, and only four LOCKCFG bits change their reset value, yet all 16 D pins move.
     - minor
     - Seven. The 16 moves are kept: the 12 unchanged bits get logic of the same function for about 30 cells and 12 nets, and the wrapper needs no per-bit list of reset values. Equivalence proves all 16.
     - Equivalence in sign-off of both ``12_live`` configurations
   * - L7
     - COUNT 13, 14 and 15 tie at THRESH 32 by the stated criterion, so the rule did not single out 14.
     - editorial
     - The plan gives the tie and takes the middle value.
     - ``lock-seeds``
   * - L8
     - The plan's list of cleared state left out the judge strobe. A SLOPE write at the averaging edge with the strobe kept would judge the cleared sum and raise LOCK one judgement early.
     - minor
     - The strobe is cleared with the sum, as the interface already said.
     - The change's unit bench (clear at the averaging edge)
   * - L9
     - The plan said a GAIN write does not touch the average because the window still lands, while the interface has a GAIN write move the landing by an edge.
     - editorial
     - The plan says a GAIN write does not clear the average and refers to the interface for the edge.
     - The change's bench, GAIN writes next to an update
   * - L10
     - The scan split and the chains' inversion were not stated. With five new flip-flops a chain, chains 0 and 1 (1,570) stop inverting and chains 2 to 7 (1,569) start to.
     - minor
     - The plan and the integration notes give the split and the inversion.
     - ``make scan-shift`` on both ``12_live`` layouts (chain view traced from the layout)
   * - L11
     - 'One window moves A by at most about L/16' is false near the extremes: at THRESH 32 with A = 96, one window of ``e = -32768`` moves A by 12.
     - editorial
     - 'A window's own pull on A is at most L/16'.
     - None needed
   * - L12
     - The cost's arithmetic did not add up: 38 full adders and 66 majority gates are 104 adder cells, not 130, and 967 cells and 130 taps are 1,097, not 1,150.
     - editorial
     - The plan uses the synthesized counts and shows the estimate as 967 + 130 taps + 50 scan and repair cells.
     - Stage ``12_live`` (cells added by type)

Checked without a fault: the sum's bounds at THRESH 0, 1, 32 and 4095 with
constant and alternating extreme errors (within 19 bits, ``A`` within 15);
clears at the averaging and the judging edge (the clear wins, the window
is not judged, no loss); FREEZE under a sustained error (LOCK falls after
18 windows at the limit); traffic switching between periodic and live at
window 100 (no fall in 80 runs, peak ``|A|`` 63 and 55); EN on one stream
(the clears are per stream, and at most about four zero windows after a
restart count); relock after a fall (within 70 windows); the judge path
(about 15 gates); hold on the new scan hops (an RVT hop has about 45 ps
against a -6.4 ps hold requirement at FF); the spares' counts and reach
(80 flip-flops, 40 XOR2 and no adder cell over the core, at most four
groups within 20 um of a point); and every table of the section, which
reproduces from the change's model at its pairs.

Power revision (release 1.6)
============================

The plan's section on the power revision was reviewed before the
revision's first script was committed, by working its cases through the
section, the patched RTL, the synthesized netlist and the first layout
(the gate's enable at the first valid after idle, a stream switched off in
mid-block, reset and the cycles after it, scan shift and capture through
gates behind gates, the enable path of a gate behind a stream gate at SS,
hold on a gate's enable at FF, a circular line's read at its wrap, LOCKCFG
and GAIN writes into a gated group, and the loop latency). Its faults are
P1 to P9. The first layout had gates behind the stream gates, which the
second attempt moved beside them (``runs/20_power_revision.rst``), and
the figures below are the first layout's.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - Synthesis without the restriction on gates behind gates also gated 34 register sets on the free clock that have a synchronous reset (550 bits: the event and loss counters, GAIN, LOCKCFG, the lock averages, the loops' accumulators and error registers, the status word, step counters), which the plan credited to nothing and whose event counters it listed as not gated. No write is missed: GAIN's gate enables keep +282 ps at SS and +130 ps at FF, LOCKCFG's +202 and +117 ps, the worst new gate +66 ps (``u_ingest1``'s idle count).
     - minor
     - The plan states the free-clock gates and their saving. They stay, because they save about 0.6 mW and sign-off's equivalence and gate-level runs judge them.
     - Sign-off's equiv, rtl and gatesim on both layouts; the bench's cfg_sts and resets runs
   * - P2
     - After a reset a stage's output differs from the shifting line's for up to 2 DELAY edges, not DELAY, because a word read in the first DELAY edges goes back into the line with the butterfly's difference. Only positions with ``valid`` low differ.
     - minor
     - The plan says 2 DELAY, at positions that are not valid.
     - The trace compare of both RTL copies (ports equal in every cycle)
   * - P3
     - Only a four-state run sees the pointer's reset. In two states the line equals the shifting one from any pointer, so the bench and the trace compare pass without the reset, and the four-state corner run fails at cycle 424.
     - minor
     - The four-state run of the revision's copy is an own check, with the pointer's reset taken away as its planted fault.
     - ``make power-bench4``, ``make power-bench4-fails``
   * - P4
     - The read multiplexer's path was about three times the plan's 200 ps: 588 ps of logic after the pointer's 122 ps, +158 ps at SS, and the enable decode five cells, not three levels (+262 ps). At the 1.2 GHz grade's period the same path would keep about 50 ps.
     - minor
     - The plan gives the measured paths and says the structure is not for the 833 ps grade as it stands.
     - The own timing path report of each layout (``timing-paths``)
   * - P5
     - Clock insertion at hand-off rose by 52 ps at SS (269.7 to 321.6 ps) and 36 ps at FF, 8 ps under the limit at ``5_cts``, while the integration notes said the insertion was unchanged.
     - minor
     - The second attempt put no gate behind another (287.3 ps at SS). The integration notes give the revision's insertion and skew, and the top reads it from the timing models.
     - The own clock check on both layouts; ``check-views`` and ``check-pair`` on the revision's views
   * - P6
     - The estimate left out what the layout adds (about 800 more hold buffers, twice the clock buffers, the new gates) and the free-clock gates of P1. The first layout's 7_final gave 16.51 mW with an unbalanced tree, below the estimate's range, so the goal of 17.9 mW no longer tested it.
     - minor
     - The goal is the estimate itself, 17.3 mW, and the plan names what the estimate leaves out.
     - The power goal of both configurations
   * - P7
     - The clock figure's parts added to 4.44 mW, not 4.519 mW, and the lanes' row left out stage 6 where the main FFT's included it.
     - editorial
     - The plan names the rest (0.08 mW in the gates and the buffers' leakage) and both rows cover stages 4 to 6.
     - None needed
   * - P8
     - Not every gate has its test enable on ``scan_en``: the 40 spare gates have every input tied low.
     - editorial
     - The plan excepts the spares and says a metal fix that uses one must move its test enable.
     - The floorplan and scan check on both layouts (tied spares)
   * - P9
     - The plan's verification named neither the equivalence checker nor the gate-level runs, and three synthesis warnings on reads past the end of the circular entries (the all-ones pointer code, which no state after a reset reaches) need the equivalence job to accept them.
     - minor
     - The plan lists the equivalence proof of the placed netlist, sign-off's equiv, rtl and gatesim, the scan shift run and the loop latency on the final netlist. The placed netlist's proof passes with the warnings.
     - ``make power-equiv``; sign-off on both layouts

Checked without a fault: the gate's first edge after idle comes four edges
before beat 0 is written, and the line does not depend on where the pointer
stands; a stream switched off in mid-block (the FFT gate follows the
scheduler, the lane gate its hold, the pointers stand, and the ports do not
differ); reset (both gate levels open at the first reset edge, the pointer
takes 0 at every reset edge); scan (every design gate's test enable on
``scan_en``, chains of 1,573 and 1,574, hold in shift mode +7.2 ps at FF);
the enable paths at SS (gates behind a stream gate 55 to 102 ps ahead of
their registers, entries' enables at least +262 ps); hold on the enables at
FF (at least +64 ps); the wrap at DELAY 8, edge by edge against the shifting
line from edge 8 after a reset; the loop latency (101 cycles on the RTL and
on the ``8_eco`` netlist); and the plan's synthesis counts and arithmetic.

Timing models (release 1.7)
===========================

The plan's section on the timing models was reviewed before the model
generator was committed, by working cases through the section with the
power revision's ``8_eco`` views, models from the generator as it then
stood, and top sessions of one and two instances (an output's hold at FF
with the top's register next to the pin, the scan hop between two
instances at FF in shift mode, an input at its budget at SS, the top's own
derates over the model's, slews and loads between and beyond the tables'
points, the clock's slew at the pin, and the reference register at each
corner). Its faults are T1 to T13.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - T1
     - The plan did not say that the budgets count from the reference register's derated arrivals, and the views check recorded them without derates. With the new models that moves every port by 7 to 14 ps, outside the bounds.
     - major
     - The block session records the derated early and late arrivals, which are the ones the block's constraints count from, and the plan says so.
     - ``check-views`` at both corners and modes on every database
   * - T2
     - The arcs count from the ``clk`` pin, but nothing told the top's tree to reach the pin early by the block's insertion. A tree that balanced the pin with the top's registers fails hold on about a hundred inputs by some 80 ps.
     - major
     - The models carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (the reference register's arrivals over the clock slew), and the plan and integration notes say how the top uses them, and that a top with ideal clocks needs a negative latency on the pin.
     - Not run: no top builds a clock tree with the arcs. Listed as open.
   * - T3
     - The residual of +1.7 ps at SS on every port comes from the clock pin's lumped capacitance, not from interpolation, which leaves 0.3 ps of the 2 ps optimism bound.
     - major
     - The block session stays the one whose slacks are sign-off's, with the BUFx4 on ``clk``, as the bound is defined against it. The cause was the pin's capacitance: the block's early timing sees its clock net at 1.89 fF and its late timing at 2.42 fF, and the models gave the larger to both. Each library now carries its own side's capacitance, and every port lies within -0.3 and +0.1 ps.
     - ``check-views``; the pair top's timing on the models and flat
   * - T4
     - The plan did not say that the check's BUFx4 drives ``clk`` too, and an ideal clock edge at the top reads input hold 11 ps better at SS. The insertion also moves with the clock's slew.
     - minor
     - Stated in the plan; the clock's slew is an axis of every table.
     - ``check-views``
   * - T5
     - A derate of 1.0 on the early library's cell alone does nothing, and a top that derates its checks without the override reads input hold up to 8 ps better.
     - minor
     - The plan gives the commands on ``*/tru`` with ``-cell_delay`` and ``-cell_check``, as the check sets them.
     - ``check-views`` (its top derates its own cells and sets 1.0 on both libraries' cells)
   * - T6
     - Beyond the tables' ends the models read optimistic (up to 7 ps at 240 ps of data slew), and an output's slew can exceed the 160 ps input limit of a second instance.
     - minor
     - The data inputs' tables reach the cells' own slew limit (320 ps) and the clock's 160 ps, with the limits at their ends. The outputs' tables reach 64 fF and their limit is 24 fF, where the pair top's timing showed the lumped load starting to read optimistic. The plan and integration notes say that a limit violation at a model pin is a timing failure.
     - The pair top's timing reports every model pin beyond its limits as a finding and compares no path through one.
   * - T7
     - The plan did not say which modes and corners the pair top is timed in.
     - minor
     - Both modes at both corners.
     - The pair top's timing (``check-pair-timing``)
   * - T8
     - SS and FF pick different reference registers, and the integration notes named registers of another database.
     - minor
     - The integration notes give the register and its derated arrivals for each database, corner and mode.
     - The block sessions' logs of ``check-views``
   * - T9
     - The library comment gives ``rst_n``'s slack, not its wire's delay, and no timer reads it. ``scan_en`` has no arcs in func mode.
     - minor
     - The plan says the top holds its own ``rst_n`` wire within that slack with a ``set_max_delay`` of its own, and that ``scan_en`` is a constant in func mode and is timed in shift mode.
     - Not run at a top. Listed as open.
   * - T10
     - Nothing in the models protects the block's internal timing from a faster clock.
     - minor
     - The clock pin carries ``min_period``, the mode's period.
     - Not run: no top session with a shorter period. Listed as open.
   * - T11
     - A path that leaves an instance and comes back through top logic loses the block trunk's reconvergence credit on the models (about 11 ps at SS).
     - minor
     - Stated in the plan as pessimism. The pair top has no such path.
     - None
   * - T12
     - Comparing only the worse of rise and fall hides an error in the other edge's table, and the pair's top nets could lose their parasitics when drivers and loads are set.
     - minor
     - The views check compares the four edges apart. The pair timing's sessions check the top nets' annotation.
     - ``check-views``; the pair top's timing
   * - T13
     - The plan's figure for output hold with the late library alone (15 to 32 ps) was the old models'.
     - editorial
     - Replaced with the new models' gap between early and late (32 to 47 ps at FF, 59 to 92 ps at SS).
     - None needed
