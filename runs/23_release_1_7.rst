Run 23: release 1.7
===================

``make signoff`` on a fresh clone of commit 7237ea1 with an empty build
folder, from 23:36 to 02:27 (171 minutes), with the sign-off command's
thirteen runs in three lanes and the own checks in two, side by side. It
ended ``114 passed, 0 failed``. Every DEF that it built, all thirteen
layouts from both grades' ``7_final`` to ``12_live`` and the power
revision's ``7_final`` and ``8_eco``, equals the development build's byte
for byte, as do all 24 timing models (eight for each of the power
revision's ``8_eco``, the 1.2 GHz grade's ``12_live`` and release 1.5's
``12_live``) and the three two-instance tops' timing reports. So run 20's
figures of the revision, runs 16 and 17's of the earlier layouts and
run 22's of the models and the pair tops stand.
``runs/signoff.csv`` is unchanged: no configuration was added, and each
``--release`` run compared its figures with the file's and passed.

Sign-off at the release bars::

    signoff-command                pass  1506 s  SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco                    pass  1765 s  SIGNOFF PASS tru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-lock                   pass  1863 s  SIGNOFF PASS tru_lock: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-spare                  pass  1527 s  SIGNOFF PASS tru_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-metal                  pass  1684 s  SIGNOFF PASS tru_metal: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-live                   pass  2019 s  SIGNOFF PASS tru_live: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-command           pass  1672 s  SIGNOFF PASS tru_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-eco               pass  1429 s  SIGNOFF PASS tru_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-spare             pass  1525 s  SIGNOFF PASS tru_fast_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-signoff-metal             pass  2032 s  SIGNOFF PASS tru_fast_metal: 31 passed; not applicable: antenna, rebuilt, levels
    fast-signoff-live              pass  1870 s  SIGNOFF PASS tru_fast_live: 31 passed; not applicable: antenna, rebuilt, levels
    power-signoff-command          pass  1732 s  SIGNOFF PASS tru_power: 31 passed; not applicable: antenna, rebuilt, levels
    power-signoff-eco              pass  1568 s  SIGNOFF PASS tru_power_eco: 31 passed; not applicable: antenna, rebuilt, levels

The six own checks passed on all thirteen layouts, as did the four-state
benches, the loop latency on the RTL, the lock detector's three unit
benches, the Vt swap check on the revision's ``8_eco``, the trace compare
of the revision's RTL with release 1.5's (14 runs, no difference in any
cycle) and, new in this release, the revised units' unit benches (``make
power-unit``, 17 runs). The own checks caught all 19 of their planted
faults, among them the six of the views check, the generator's open
``dec_valid``, the pair top's early model with late ``scan_out`` arcs and
``lane_busy0`` stuck at 1 in the lane gate check::

    power-unit fails on tests/faults/power_lane_busy_stuck.patch, as it must:
    UNIT FAIL tru_lane_gates.fault: lane 0 gate enabled in cycle 8 with no decisions awaited and no window in the lane

The views check, model against the block's own session, whose worst
slacks equal sign-off's (bounds -5 and +2 ps)::

    8_eco (power)   func  ss  -0.2 (scan_out[5] setup_fall)   to +0.1 ps (spec_s1_i[13] hold_rise)
    8_eco (power)   func  ff  -0.1 (scan_out[0] setup_rise)   to +0.1 ps (sts_data[1] hold_fall)
    8_eco (power)   shift ss  -0.2 (spec_s0_i[1] setup_rise)  to +0.1 ps (spec_s1_i[13] hold_rise)
    8_eco (power)   shift ff  -0.1 (sts_valid setup_fall)     to +0.1 ps (sts_data[1] hold_fall)
    12_live (fast)  func  ss  -0.3 (sts_ready hold_rise)      to +0.1 ps (spec_s0_i[5] hold_rise)
    12_live (fast)  func  ff  -0.2 (scan_in[4] hold_rise)     to +0.1 ps (scan_out[5] hold_rise)
    12_live (fast)  shift ss  -0.3 (sts_ready hold_rise)      to +0.1 ps (spec_s0_i[5] hold_rise)
    12_live (fast)  shift ff  -0.2 (scan_in[4] hold_rise)     to +0.1 ps (scan_out[5] hold_rise)
    12_live (1.5)   func  ss  -0.2 (sts_ready hold_rise)      to +0.1 ps (spec_s0_i[0] hold_rise)
    12_live (1.5)   func  ff  -0.1 (spec_s0_i[4] setup_rise)  to +0.1 ps (scan_out[2] hold_fall)
    12_live (1.5)   shift ss  -0.2 (sts_ready hold_rise)      to +0.1 ps (spec_s0_i[0] hold_rise)
    12_live (1.5)   shift ff  -0.1 (sts_data[16] setup_rise)  to +0.1 ps (scan_out[2] hold_fall)

The two-instance top on the models against flat, with the worst setup and
hold slacks of the compared paths on the models and flat (ps; bounds -5
and +2 ps; 65 items at SS and 56 at FF with model pins beyond their
limits are findings and not compared)::

    top of          mode  corner  model - flat    setup model/flat   hold model/flat
    8_eco (power)   func  ss      -1.5 to +0.7    -80.7 / -80.6      44.5 / 44.4
    8_eco (power)   func  ff      -1.9 to +1.1    144.3 / 144.4       8.7 / 8.7
    8_eco (power)   shift ss      -1.5 to +0.7    6445.7 / 6445.8    44.5 / 44.4
    8_eco (power)   shift ff      -1.9 to +1.1    7198.0 / 7198.1     8.7 / 8.7
    12_live (fast)  func  ss      -1.6 to +0.7    -55.9 / -55.8      38.7 / 38.6
    12_live (fast)  func  ff      -2.0 to +1.2     98.7 / 98.8        7.9 / 7.8
    12_live (fast)  shift ss      -1.6 to +0.7    6111.2 / 6111.4    38.7 / 38.6
    12_live (fast)  shift ff      -2.0 to +1.2    7036.9 / 7037.0     7.9 / 7.8
    12_live (1.5)   func  ss      -2.3 to +1.1    -60.6 / -60.6      32.0 / 32.0
    12_live (1.5)   func  ff      -1.8 to +0.6    153.5 / 153.6       1.4 / 1.4
    12_live (1.5)   shift ss      -2.3 to +1.1    6468.8 / 6468.8    32.0 / 32.0
    12_live (1.5)   shift ff      -1.8 to +0.6    7238.1 / 7238.2     1.4 / 1.4

The negative setup slacks at SS are the pair top's own: its unbuffered
top wires into ``u_pol0``'s configuration and status handshake inputs
(``pol0_sts_ready`` and ``pol0_cfg_valid``; run 22 gives the paths). The
top has no clock tree, and the clock reaches ``u_pol0`` and ``u_pol1`` at
9.8 and 32.4 ps (SS, late) and 6.8 and 29.0 ps (FF), with the same
uncertainty of 28 ps for setup and 8 ps for hold at both.

CI (``.ci/run`` on a clean clone with an empty HOME) gave ``31 passed, 0
failed`` in 8 minutes on 7237ea1 in the session before this run; the
commits after 7237ea1 change only this record, the run table and the
README, and CI on a2fa430, which adds them, gave ``31 passed, 0 failed``
in 8 minutes after the run.
