Release 2.0 sign-off
====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit a9efffd, with an empty ``build/``, in a folder beside
the specification's lock, so that sign-off compared it. It built the layout
at the default four threads (the DEF equals byte for byte the one of run
record layout_8, release layout), then ran the whole sign-off from 02:23 to
03:57 and the project's own checks and the views from 03:57 to 04:30, 131 minutes in all.
The sign-off ended SIGNOFF FAIL: 27 checks passed, drc was open on TM2.c
alone, and mutants failed with 25 of 30 in the main draw. record wrote the
configuration's 17 figures to runs/signoff.csv. The own checks and the views all passed, and the target ended ``12 passed, 1
failed``, the failure being the sign-off step.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design, size, placement, bench, structure, antenna, crossings
    PASS  equiv, parasitics, electrical, slack (63 of 63), corners, grid
    PASS  coverage, macros, rtl, exceptions, constrained, clocks, sdc
    PASS  gatesim (24 of 24), power, ir, lvs, routing, goals (2 of 2)
    FAIL  mutants      1 of 2 items passed, 1836 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  drc          3 of 4 items passed, 5615 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    N/A   frozen, rebuilt, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    figures: synth_cells=59651 power_mw=42.41 setup_slack_ns=1.030418
             hold_slack_ns=0.089263 cell_area_um2=1795717
    SIGNOFF FAIL elbaite_dvm (not signed off): 27 passed; failed: mutants; open: drc

The rtl check passed with no compare point left to random runs (its
points.txt is empty), where releases 1.1 and 1.2 left u_fusion.decision_reject
to them (run record rtl_check_reject). equiv proved the routed netlist
equal to the synthesized one with scan_en at 0.

The main mutant draw caught 25 of 30: sign-off's analysis of mutant 24 (a
BIST collar's fail flag never reset) did not end in its time, so the
mutant was not set aside as in the check run before it. The survivors were
0, 1, 7, 17 and 24, and 107 in the control draw (19 of 20). The rq_peak
scene came in after this run as sign-off's extra bench (a7ad091, which
changes no RTL, constraint or layout script). On a clean checkout of
a7ad091, ``signoff run --only lock,design,bench,coverage,mutants`` passed
all five: 26 of 30 in the main draw with mutant 17 caught and 24 a
survivor, 19 of 20 in control, coverage 99.5% of lines and 96.3% of
branches by the design's own bench alone. No whole sign-off of a7ad091
was run; its layout is that of a9efffd.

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
Verdict                            OPEN, 29 passed       FAIL, 27 passed
Open or failed checks              drc (TM2.c)           drc (TM2.c), mutants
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
Mutants, main and control          26/30, 19/20          25/30, 19/20 (26/30
                                                         on a7ad091)
Coverage, lines and branches       99.48%, 96.55%        99.47%, 96.34%
Bench time in sign-off             80 s                  71 s
Whole sign-off                     84 min                94 min
=================================  ====================  ====================

Release 1.2's utilization and placement figures are release 1.1's layout,
which its ECO kept. The power at the densest line rose by 0.76 mW, of which
the clock tree takes 17.2 mW and the macros 8.1 mW; it was not broken down
further. The drc check took 5,615 s against 5,008 s.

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
check-reset-sweep      pass    every cut as specified, 1,409 s of wall time;
                               the summary lines of all three kinds equal those
                               of release 1.2's RTL (4a89e57), run with the same
                               seed
check-release-compare  pass    five seeds of 1,000 lines, no port differs from
                               release 1.2's RTL
check-run-fifo-tail    pass    proof by k-induction, 12 s
views                  pass    every view, 5 minutes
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
antenna.drc with the diode and driver terms removed) ran on a copy of this
layout's GDS, byte for byte the release DEF's build, in 49 minutes and
found no marker.
