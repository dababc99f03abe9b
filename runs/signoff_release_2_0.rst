Release 2.0 sign-off
====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit 6ed40c2, with an empty ``build/`` and an empty HOME, in
a folder beside the specification's lock, so that sign-off compared it.
Commit 6ed40c2 holds the layout scripts, constraints and RTL of a9efffd and
the rq_peak extra bench of a7ad091. The target built the layout at the
default four threads; its DEF equals byte for byte the one of run record
layout_8 (SHA-256 abc338d2...77738c1). It ran the whole sign-off from
05:12 to 06:39 on 2026-12-27 and the project's own checks and the views
from 06:39 to 07:14, 127 minutes in all. The sign-off ended SIGNOFF OPEN:
28 checks passed and drc was open on TM2.c alone, its ``tool:`` row in
signoff/pending, which this run tried again with sign-off 1.6d and found
unchanged. record wrote the configuration's 17 figures to
runs/signoff.csv, unchanged from the run of a9efffd below. The own checks
and the views all passed, and the target ended ``13 passed, 0 failed``.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design, size, placement, structure, bench, antenna, crossings
    PASS  equiv, grid, parasitics, electrical, slack (63 of 63), corners
    PASS  macros, coverage, exceptions, clocks, constrained, sdc, rtl
    PASS  gatesim (24 of 24), power, ir, lvs, routing, goals (2 of 2)
    PASS  mutants      2 of 2 items passed, 1838 s
            all pass 86.667 % (at least 85), 26 of 30 caught
            control pass 95 % (at least 70), 19 of 20 caught
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    OPEN  drc          3 of 4 items passed, 5172 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            [open: tool: the density check applies every density rule of the kit or none, ...]
    N/A   frozen, rebuilt, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    figures: synth_cells=59651 power_mw=42.41 setup_slack_ns=1.0304
             hold_slack_ns=0.089263 cell_area_um2=1.7957e+06
    SIGNOFF OPEN elbaite_dvm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The rtl check passed with no compare point left to random runs, where
releases 1.1 and 1.2 left u_fusion.decision_reject to them (run record
rtl_check_reject). equiv proved the routed netlist equal to the synthesized
one with scan_en at 0.

The main mutant draw caught 26 of 30: the rq_peak extra bench catches
mutant 17, and mutant 24 (a BIST collar's fail flag never reset) stayed a
survivor, as in the run of a9efffd. The survivors were 0, 1, 7 and 24, and
107 in the control draw (19 of 20); their verdicts are in the verification
plan, Mutation survivors of release 2.0. Sign-off's note says what binds at
a release: the design's own bench alone, without the extra bench, catches
25 of 30 (83.3%), under the bar of 85%. This run is not a ``--release``
run, and none was made.

Earlier run of a9efffd
----------------------

The same target ran first on a clean checkout of a9efffd, before the
rq_peak extra bench, from 02:19 to 04:30 on 2026-12-27 (sign-off 94
minutes, drc 5,615 s). It ended SIGNOFF FAIL with 27 checks passed: drc
open on TM2.c alone, and mutants at 25 of 30 in the main draw (mutant 17
and 24 survivors) and 19 of 20 in control. Every figure of the layout,
timing, power and IR drop was the same as below, and its own checks and
views all passed. On a clean checkout of a7ad091, ``signoff run --only
lock,design,bench,coverage,mutants`` then passed all five, 26 of 30 and
19 of 20.

Outline and placement
---------------------

From the flow's outline report and ``make check-floorplan``:

::

    cell area at scan size     1545587.6 um2
    macro area                 1036578.8 um2
    core                     2794.08 x  1746.36 um
    die                      2814.24 x  1769.04 um
    utilization                   0.5292

    PASS  utilization 55.1% (cells 1649647 um2, macros 1036579 um2)
    PASS  chain lengths 2172, balanced within one flop

Timing
------

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +1.030      +0.312
func       fast_1p32V_m40C  +2.487      +0.110
shift      slow_1p08V_125C  +14.901     +0.312
shift      fast_1p32V_m40C  +20.620     +0.089
capture    slow_1p08V_125C  +14.901     +0.312
capture    fast_1p32V_m40C  +20.620     +0.089
=========  ===============  ==========  =========

The five worst func setup paths at the slow corner:

=======  ===================================================  ================================================
Slack    Start                                                End
=======  ===================================================  ================================================
+1.030   u_valve.done_low[1]                                  u_valve.u_wheel_hi.u_macro
+1.036   u_correlator.g_lane[1].u_lane.best_position[1]       u_correlator.g_slot[1].u_front_gate.u_cell
+1.038   u_front_table.buffer_bank[0]                         u_front_table.u_bank_2.u_macro
+1.092   u_front_table.retire_pointer[5]                      u_front_table.walk_flag
+1.108   u_rear_labeler.u_sequencer.e1_label[0]               u_rear_labeler.u_pipeline.s2_root[2]
=======  ===================================================  ================================================

The worst hold path of each mode at the fast corner: func +0.110 ns from
u_core_control.g_snapshot[19].stored[8] to u_core_control.g_counter[19].count[2];
shift and capture +0.089 ns from u_ahb.g_holding[9].g_bit[15].g_used.stored
to u_rear_labeler.u_settings.mask[47], one of the holding register's
connections into a unit's settings that the hold ECO padded to its margin
(run record layout_8).

Against release 1.2
-------------------

=================================  ====================  ====================
Figure                             signoff_release_1_2   signoff_release_2_0
=================================  ====================  ====================
Configuration                      elbaite_dvm_eco       elbaite_dvm
Verdict                            OPEN, 29 passed       OPEN, 28 passed
Open or failed checks              drc (TM2.c)           drc (TM2.c)
Utilization at scan size           54.76%                52.92%
Utilization at placement           57.0%                 55.1%
Utilization after the tree         59.5%                 58.0%
Cell area (sign-off)               1,865,539 um2         1,795,717 um2
Flops                              18,010                17,376
Cells after synthesis              66,805                59,651
Placed cells                       88,611                83,528
Power, densest line                41.65 mW              42.41 mW
IR drop, worst rail                0.306%                0.303% (3.63 mV, VSS)
Setup, func, slow                  +0.955 ns             +1.030 ns
Setup, func, fast                  +2.467 ns             +2.487 ns
Setup, shift and capture, slow     +15.439 ns            +14.901 ns
Hold, func, fast                   +0.089 ns             +0.110 ns
Hold, shift and capture, fast      +0.089 ns             +0.089 ns
Mutants, main and control          26/30, 19/20          26/30, 19/20
Coverage, lines and branches       99.48%, 96.55%        99.47%, 96.34%
Bench time in sign-off             80 s                  76 s
Whole sign-off                     84 min                87 min
=================================  ====================  ====================

Release 1.2's utilization and placement figures are release 1.1's layout,
which its ECO kept. The power at the densest line rose by 0.76 mW, of which
the clock tree takes 17.2 mW and the macros 8.1 mW; it was not broken down
further. The drc check took 5,172 s against 5,008 s.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    utilization 55.1% at placement, 8 chains of 2,172
                               flops, 17,376 scan flops
check-clocks           pass    register skew 0.202 ns slow, insertion 2.257 ns,
                               macro advance 0.947 ns, macro spread 0.061 ns
                               slow and 0.039 ns fast
check-row-gaps         pass    640 rows, 40,192 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset (5,469
                               edges)
check-scan             pass    every chain of 2,172 shifts its pattern (routed
                               netlist)
check-bist-netlist     pass    from unknown, zero and random registers, all 13
                               macros good (routed netlist)
check-run-queue        pass    run_queue and run_queue_end, BENCH PASS
check-reset-sweep      pass    every cut as specified, 1,686 s of wall time;
                               the summary lines of all three kinds equal those
                               of release 1.2's RTL (4a89e57), run with the same
                               seed
check-release-compare  pass    five seeds of 1,000 lines, no port differs from
                               release 1.2's RTL after the first reset, 179 s
check-run-fifo-tail    pass    proof by k-induction, 9 s
views                  pass    every view, 3 minutes
=====================  ======  ==================================================

Every check of the views passed: the GDS equal to the final one, the
abstract read back with its 274 signal pins and five TopMetal1 taps a rail
and equal to release 1.2's (276 pins, 284 port rectangles, the same size),
the pin table in the specification's order, both netlists (82,744 cells in
the simulation netlist), the three constraint files, the three parasitics
files (1,540 unannotated drivers, the unused spare outputs) and the six
timing models. The widest gaps of the models to flat timing were +25 ps on
an arrival (hrdata[8], slow functional model timed as an instance, within
the bound of 1%) and +2 ps on a slack.

Not run in this target: ``make check-views-fault``, and the sign-off of
releases 1.1 and 1.2, whose runs of record stay signoff_release and
signoff_release_1_2. The stricter copy of the kit's antenna deck (the kit's
antenna.drc with the diode and driver terms removed) ran beside the run of
a9efffd on a GDS built from the same DEF, in 49 minutes, and found no
marker. That GDS was streamed by the same flow from the same DEF, but its
bytes differ from this run's GDS (SHA-256 53c4bb2a... against 2b20c4d7...),
and the deck was not run on this run's file.
