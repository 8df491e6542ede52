======================
Tringa-TRU: interface
======================

This is what Tringa-TRU shows at its ports and registers. The number
formats and the rules that decide which pair, window and slope a transfer
belongs to are in the plan. A cycle is one period of ``clk``, and "the
transfer in cycle c" means that the signals were sampled at the rising edge
that ends cycle c.

Ports
=====

========================= ===== ====== ==========================================
Port                      Dir   Edge   Meaning
========================= ===== ====== ==========================================
clk                       in    west   core clock, at the southwest corner
rst_n                     in    west   asynchronous reset, active low
smp0_valid, smp1_valid    in    west   a sample of stream 0 or 1 in this cycle
smp0_i, smp0_q [9:0]      in    west   stream 0 sample, I and Q
smp1_i, smp1_q [9:0]      in    west   stream 1 sample, I and Q
spec_valid                out   east   a bin pair in this cycle
spec_bin [5:0]            out   east   bin index k
spec_blk [2:0]            out   east   pair number mod 8
spec_s0_i, spec_s0_q      out   east   stream 0 bin, 16-bit I and Q
spec_s1_i, spec_s1_q      out   east   stream 1 bin, 16-bit I and Q
dec_valid                 in    east   a decision pair in this cycle
dec_first                 in    east   first pair of a window
dec_blk [2:0]             in    east   pair number of the window, read with dec_first
dec_s0_i, dec_s0_q [3:0]  in    east   stream 0 decision
dec_s1_i, dec_s1_q [3:0]  in    east   stream 1 decision
cfg_valid                 in    north  a configuration word is offered
cfg_data [31:0]           in    north  configuration word
cfg_ready                 out   north  a configuration word can be taken
sts_valid                 out   north  a status word is offered
sts_data [31:0]           out   north  status word
sts_ready                 in    north  the status word can be taken
scan_en                   in    south  scan shift enable, 0 in func mode
scan_in [7:0]             in    south  scan chain inputs
scan_out [7:0]            out   south  scan chain outputs
========================= ===== ====== ==========================================

Every input is captured by a register at its edge, apart from
``sts_ready``, which feeds the status register's next state through one
multiplexer, and ``cfg_valid``, which feeds the command register's enable.
Every output comes from a register, apart from ``cfg_ready``, which is a
register's output gated by the reset, so that it falls with ``rst_n``
without a clock (Resets).

Samples
-------

A sample is taken in each cycle in which ``smpN_valid`` is high, the block
is out of reset and the stream is enabled in that cycle and the next. The
sample buses must carry at most 48 samples in any 128 consecutive cycles
per stream. There is no back-pressure.

Spectra
-------

A pair leaves as 64 beats on every second cycle (cycles c, c+2, ..., c+126)
in bit-reversed bin order (``spec_bin`` is ``bitrev6(t)`` for beat t). The
next pair starts at c+128 at the earliest. ``spec_blk`` is the same for all
64 beats. While ``spec_valid`` is low, ``spec_bin``, ``spec_blk`` and the four
lanes are zero. A lane of a stream that was disabled when its pair
completed, or of a stream whose block missed the pair, is zero. A pair
completes at least 8 cycles before its first beat, in a cycle that
otherwise depends on the schedule. A CTRL write transferred 9 cycles or
less before the first beat therefore does not change the pair's lanes,
while for an earlier one that changes EN after the stream's block is
complete the outcome is free.

The delay from a block's last sample to its pair is not fixed. The FFT
takes a block only at the start of one of its 64-cycle slots, which run
free from the reset, with stream 0's block first when both wait, and a pair
then waits for its second block and for the pair before it. The delay
therefore depends on where the samples fall against the slots, and a
testbench can rely neither on its value nor on which stream's block the FFT
took first. What is fixed is the order. Each stream's blocks leave in the
order in which they were completed and none twice, each in a pair that
starts after the block is complete, rotated with a slope that the stream
had between the block's completion and the pair's first beat.

Decisions
---------

A window is 64 pairs with ``dec_valid`` high on 64 consecutive cycles and
``dec_first`` high on the first. ``dec_first`` without ``dec_valid`` is
ignored. The plan gives the rules by which a window is used, dropped as
early, gapped or late, and counted. ``dec_valid`` outside a window is
ignored.

Configuration and status
========================

Both streams are valid/ready: a word is transferred in a cycle in which
valid and ready are both high. ``sts_valid`` and ``sts_data`` stay unchanged
until the word is taken. ``sts_data`` is zero while ``sts_valid`` is low.

A command is one 32-bit word:

======== ===========================================
Bits     Field
======== ===========================================
31:28    operation: 1 write, 2 read
27:24    tag, returned in the status word
23:16    register address
15:0     data (ignored by a read)
======== ===========================================

Between resets, every command gets exactly one status word, in command
order, with the same layout: the operation (1 or 2, or 15 for an error),
the tag, the address and the register's value. A write returns the value
that the register holds after it. An unknown operation, an unknown address
or a write to a read-only register is an error: it changes nothing and
returns value 0.

For a command transferred in cycle c, a read returns the value that the
register holds in cycle c+1, and a write changes the register at the end of
cycle c+1, so that it holds the new value from cycle c+2. Its status word is
offered from cycle c+3 when no earlier word waits. Up to four status words
wait inside the block, and ``cfg_ready`` is low while the answers of the
commands already taken would fill them. So with ``sts_ready`` held high,
one command can be transferred in every cycle.

Registers
---------

========= ============ ==== ======== ==================================================
Address   Name         Acc  Reset    Contents
========= ============ ==== ======== ==================================================
0x00      ID           R    0x5452   block identifier
0x01      CTRL         RW   0x0003   bit 0 EN0, bit 1 EN1 (stream enable), bit 2 FREEZE0, bit 3 FREEZE1
0x02      GAIN0        RW   0x0703   bits 4:0 KP, bits 12:8 KI of stream 0
0x03      GAIN1        RW   0x0703   the same for stream 1
0x04      SLOPE0       RW   0x0000   slope of stream 0; a write overrides it
0x05      SLOPE1       RW   0x0000   slope of stream 1
0x06      INTEG0       R    0x0000   integrator of stream 0, bits 23:8
0x07      INTEG1       R    0x0000   integrator of stream 1, bits 23:8
0x08      ERROR0       R    0x0000   last error e of stream 0
0x09      ERROR1       R    0x0000   last error e of stream 1
0x0A      LOCKCFG      RW   0xE020   bits 11:0 THRESH, bits 15:12 COUNT (lock detection)
0x0B      LOCK         R    0x0000   bit 0 LOCK0, bit 1 LOCK1
0x10      MISS0        C    0x0000   pairs completed with stream 0 enabled and its block missing
0x11      MISS1        C    0x0000   the same for stream 1
0x12      OVERRUN0     C    0x0000   stream 0 blocks dropped because their slot was held
0x13      OVERRUN1     C    0x0000   the same for stream 1
0x14      WIN_OK0      C    0x0000   windows whose error lane 0 took
0x15      WIN_OK1      C    0x0000   windows used by lane 1
0x16      WIN_LATE0    C    0x0000   windows refused by lane 0 (tag, deadline or repeat)
0x17      WIN_LATE1    C    0x0000   the same for lane 1
0x18      WIN_GAP      C    0x0000   gapped windows
0x19      WIN_EARLY    C    0x0000   windows that started early
0x1A      PAIRS        C    0x0000   pairs sent
0x1B      WIN_SPOIL0   C    0x0000   windows of lane 0 dropped because their slot was reused first
0x1C      WIN_SPOIL1   C    0x0000   the same for lane 1
0x1D      LOSS0        C    0x0000   times LOCK0 fell because the average error was above 2 THRESH
0x1E      LOSS1        C    0x0000   the same for stream 1
========= ============ ==== ======== ==================================================

R is read-only, RW read and write, and C a counter. Unused bits read as 0
and are ignored by a write. Counters are 16 bits
and stop at 0xFFFF. A write of any value clears a counter.

A counter counts at the end of a cycle that a port event fixes:

====================== ================================================================
Counter                Counts at the end of cycle
====================== ================================================================
PAIRS, MISS0, MISS1    L+1, for a pair whose last beat is in cycle L
WIN_EARLY              F+3, for a window whose ``dec_first`` is in cycle F
WIN_LATE0, WIN_LATE1   F+4
WIN_GAP                G+3, where G is the window's first cycle without ``dec_valid``
WIN_OK0, WIN_OK1       Z+99, for a window whose last decision is in cycle Z
WIN_SPOIL0, WIN_SPOIL1 Z+100
LOSS0, LOSS1           one edge after LOCK falls (Lock detection)
====================== ================================================================

Unless a SLOPE write or a gain change moves the update, ``ERROR`` takes
the error of a window that is used at the end of cycle Z+100. OVERRUN counts
when the dropped block reaches the spectra buffer, which depends on the
schedule, so a read of OVERRUN while blocks are dropped may return the
count from before or after a drop.

LOCKCFG, LOCK, LOSS0 and LOSS1 are the lock-detect change of release 1.2
(database ``9_lock``). Releases 1.0 and 1.1 answer their addresses as
unknown addresses, with an error. LOCKCFG resets to 0xE020 (THRESH 32,
COUNT 14) from release 1.5 on, to 0xF110 (THRESH 272, COUNT 15) in release
1.4, and to 0x8040 (THRESH 64, COUNT 8) in releases 1.2 and 1.3. Release
1.5 also changes what THRESH and COUNT are compared with (Lock detection).

Lock detection
--------------

Each stream has a lock detector, so that the modem's top can see when the
stream's loop has settled without polling ``ERROR``. It takes the error of
every window that the stream's loop takes, which are the windows that
``WIN_OK`` counts, at the clock edge at which ``ERROR`` takes that error, and
keeps a leaky average of it over about 16 windows. One window's error says
little on live traffic, where every block holds the edges of symbols outside
its own window, but its average does. The average is judged at the next edge.

Averaging works in the units of ``e``. The error is first limited to
``L = 3 THRESH``, so that ``x`` is ``e`` within -L to L and -L or L beyond. The
detector's sum ``S``, which is 0 after a clear, then becomes
``S - floor(S / 16) + x``, and the average is ``A = floor(S / 16)``. A
constant ``x`` brings ``S`` to ``16 x``, or for a negative ``x`` to a value from
``16 x`` to ``16 x + 15``, and ``|A|`` never exceeds L, so the sum needs no
saturation: with THRESH 4095 and ``e = -32768`` in every window, ``S``
settles at -196,545. A window's own pull on ``A`` is at most L/16.

At the edge after each averaged window the detector compares ``|A|`` with
THRESH and with 2 THRESH, and keeps a run count from 0 to 15:

* ``|A|`` at or below THRESH: the run count goes up by one and stops at 15.
  If it is then at least COUNT, and COUNT is not 0, LOCK is set.
* ``|A|`` above THRESH: the run count goes to 0, and LOCK stays as it is.
* ``|A|`` above 2 THRESH as well: LOCK is cleared too, and if it was set the
  stream's LOSS counter counts.

For example, with the reset values (THRESH 32, COUNT 14) each window's error
counts as at most 96, and LOCK rises at the fourteenth judgement in a row
with ``|A|`` at or below 32. After that the average may wander up to 64
without clearing LOCK, and LOCK falls at the first judgement above 64.

The average is taken with THRESH as it was before its edge, and the
judgement with THRESH and COUNT as they were before the judging edge. So a
COUNT written below the present run count takes effect at the next
judgement at or below THRESH, and a COUNT raised above the run count while
LOCK is set leaves LOCK set. A LOCKCFG write with COUNT 0 clears LOCK at the
edge at which it takes effect, without counting a loss. While COUNT is 0,
LOCK stays 0 and the run count goes on, and after COUNT is made non-zero
again LOCK rises only with the next judgement at or below THRESH after which
the run count is at least COUNT. THRESH 0 limits every error to 0, so the
average stays 0 and LOCK rises COUNT windows after a clear and stays, which
makes 0 a setting without meaning.

A spoiled window (counted in ``WIN_SPOIL``) leaves the average, the run
count and LOCK as they are, and so does a window that a lane refuses.
FREEZE does not stop the detector, and neither does a GAIN write. These
clear the stream's average, run count and LOCK without counting a loss:

* ``rst``,
* a write to the stream's SLOPE register,
* a CTRL write with the stream's EN bit at 0, and a CTRL write that
  restarts the stream (EN from 0 to 1).

A window whose averaging edge comes while the stream's EN is 0 (EN as it is
in the cycle before that edge) is ignored. Which pair the window belongs
to does not matter, so a window of a pair that left before a disable and
lands after the stream was enabled again is averaged and judged. LOCK
changes one edge after ``ERROR`` takes the window's error, and LOSS counts at
the edge after that.

The averaging edge moves with the loop update. A SLOPE write, or a GAIN
write that changes KP or KI, one edge before it moves the update, and with
it the averaging and the judgement, one edge later (the plan, under Loop
filter). A window whose error ``ERROR`` never shows is not averaged either.
That happens only when such writes in every cycle hold off the window's
update until the next window's error has arrived. SLOPE writes clear the
detector anyway, but GAIN writes do not, so the detector then stays as it
was.

LOCK describes the windows that were averaged, and holds its value while
none is. While every window is refused or spoiled, or while no decisions
come, LOCK keeps its last value, and it can rise while the stream is
frozen. A window in flight at a SLOPE write was measured with the old
slope, and the loop sees its own correction about four windows late (the
plan, under Loop filter). Up to four windows averaged after a SLOPE write
can therefore still carry errors of the old slope, each within L, and they
weigh in the average for about 16 windows more. With COUNT 14 they have
lost at least half their weight before LOCK can rise.

Releases 1.2 to 1.4 had no average. They compared each window's ``|e|`` with
THRESH at the edge at which ``ERROR`` takes it: at or below THRESH the run
count went up, and above it the run count and LOCK went to 0 and a set LOCK
counted a loss, with LOCK changing at that same edge.

Where requests meet
-------------------

* A slope write and a loop update at the same clock edge: the write wins,
  so ``acc = s * 256`` and ``integ = 0``, and that window's update is lost.
  ``ERROR`` still takes the window's error.
* A read of SLOPE, INTEG or ERROR at the edge of a loop update returns the
  value from before the update.
* A read transferred in cycle c returns a counter's value from before a
  count at the end of cycle c+1, and the count is kept.
* A counter cleared at the edge of a count reads 1 afterwards.
* For a CTRL write transferred in cycle c, a stream that it disables takes
  no sample from cycle c+1 on, and a stream that it restarts takes its
  sample 0 from cycle c+2 on.
* A CTRL write that disables a stream withdraws the blocks that wait for
  the FFT and finishes a read-out under way, which reads the block whole
  even when the stream is restarted meanwhile. That block leaves whole in
  its pair if the stream is enabled again when the pair completes, and its
  lane is zero if the stream is disabled then (Spectra).
* A CTRL write that enables a disabled stream restarts it (the plan, under
  Reset). A write that leaves EN unchanged does not.
* A GAIN or FREEZE change applies to the next loop update after it.
* A LOCKCFG write at the averaging edge: the window's error is limited
  with the old THRESH, and the judgement at the next edge uses the new
  THRESH and COUNT. A LOCKCFG write at the judging edge: the judgement uses
  THRESH and COUNT from before the write. If the write sets COUNT to 0,
  LOCK reads 0 from then on, whatever the judgement did, and an average
  above the old 2 THRESH with LOCK set still counts its loss.
* A SLOPE write, or a CTRL write that disables or restarts the stream, at
  the averaging edge or the judging edge: the clear wins. The average, the
  run count and LOCK are 0 afterwards, the window is not judged, and no
  loss is counted, even where the average was above 2 THRESH with LOCK set.
* A read of LOCK at the judging edge returns LOCK from before the
  judgement, as a read of ERROR at the averaging edge returns ``ERROR``
  from before it.
* A LOSS clear at the edge at which LOCK falls, or at the next edge (the
  edge of the count), leaves LOSS at 1. A clear one edge earlier leaves it
  at 0 and the fall then counts it to 1.
* A window and the reuse of its slot: when a block of pair j + 4 writes a
  word of slot j before lane s has read it for window j, or already holds
  the slot when the window is accepted, the window is spoiled for lane s.
  Its error is dropped, and it counts in ``WIN_SPOIL`` instead of
  ``WIN_OK``. On a steady schedule this does not happen (the plan, under
  Decision windows).

Resets
======

========================= =============================================== ==================
Reset                     Clears                                          Minimum length
========================= =============================================== ==================
``rst_n`` low             everything but SRAM contents and pipeline data  4 rising edges
stream restart (EN 0->1)  that stream's sample counter, waiting blocks    one write
                          and idle timer, and its lock detector (release
                          1.2)
========================= =============================================== ==================

A reset works from any start state of the registers, also from one in
which every clock gate's enable is low, because ``rst`` opens the gates
itself. After ``rst_n`` rises, the block takes its first sample or decision
at the third rising edge. ``cfg_ready`` is low until then and rises in the
cycle after that edge, so the first command is taken at the fourth.

The spectra and status outputs are low from the first rising edge after
``rst_n`` falls, and ``cfg_ready`` from the fall itself, without a clock,
so a word offered in that cycle is not transferred. No port accepts a
transfer while ``rst`` is high. A reset discards every status word that
waits, and a command taken before it that has no word yet gets none.

Scan
====

In shift mode (``scan_en`` high, ``rst_n`` high) each ``scan_in[i]`` shifts
through chain i to ``scan_out[i]``, which is the complement of the bit that
entered when the chain has an odd number of inverting flip-flops. The chain
lengths are given in the README with the layout that they belong to.
