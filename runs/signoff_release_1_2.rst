Release 1.2 sign-off
====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit 96b53d7, with an empty ``build/``, in a folder beside
the specification's lock, so that sign-off compared it. It rebuilt release
1.1's layout at the default four threads, whose DEF matched the SHA-256 of
release 1.1 (``check-base``), then the patched copy, its synthesis, the
spare-cell patch and the ECO layout. The whole sign-off of the ECO
configuration ran from 20:41 to 22:05 and ended SIGNOFF OPEN with 29 checks
passed and drc open on TM2.c alone, and record wrote the configuration's 17
figures to runs/signoff.csv. The project's own checks and the views
followed from 22:05 to 22:32: all eleven passed, and the run ended
``12 passed, 0 failed`` with nothing open. The whole target took 116 minutes.

The ECO layout of this run is the one of run record eco_release_1_2 (its
DEF is byte for byte the same as that build's).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  design, size, placement, bench, structure, antenna, crossings
    PASS  parasitics, equiv, electrical, corners, slack (63 of 63), grid
    PASS  exceptions, constrained, clocks, sdc, frozen (7 of 7), coverage
    PASS  macros, gatesim (24 of 24), power, rtl, ir, mutants, lvs, routing
    OPEN  drc          3 of 4 items passed, 5008 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        6 of 6 items passed, 0 s
    N/A   rebuilt, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
    note: not a full proof: 1 of 57348 compare points rest on 20000 random cycles (u_fusion.decision_reject)
    figures: synth_cells=66805 power_mw=41.648 setup_slack_ns=0.95498
             hold_slack_ns=0.089207 cell_area_um2=1.8655e+06
    SIGNOFF OPEN elbaite_dvm_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The frozen check compared the ECO layout with release 1.1's routed DEF:

=============  =======  ======================================
Item           Result   Figure
=============  =======  ======================================
ports          pass     0 changes
clock_tree     pass     0 changes
placement      pass     0 changes
base_layers    pass     0 changes
pins           pass     0 changes
pin_order      pass     0 changes
outline        pass     0 changes
goals          pass     cells_added, cells_removed, cells_resized
                        and cells_moved 0
=============  =======  ======================================

It counts 29 nets rerouted. equiv proved the ECO netlist equal to the
patched RTL's netlist (files.synth) with scan_en at 0, at every register
and output but the scan outputs.

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.955      +0.308
func       fast_1p32V_m40C  +2.467      +0.089
shift      slow_1p08V_125C  +15.439     +0.308
shift      fast_1p32V_m40C  +20.778     +0.089
capture    slow_1p08V_125C  +15.439     +0.308
capture    fast_1p32V_m40C  +20.778     +0.089
=========  ===============  ==========  =========

The five worst func setup ends at the slow corner:

=======  =================================================  =============================================
Slack    Start                                              End
=======  =================================================  =============================================
+0.955   u_valve.done_high[5]                               u_valve.u_wheel_hi.u_macro/A_DIN
+1.011   u_rear_labeler.u_runs.a_class[0]                   u_rear_labeler.u_runs.b_reject
+1.102   u_front_table.u_bank_0.dout_q[60]                  u_front_table.u_bank_0.u_collar.fail
+1.179   u_front_labeler.u_accumulator.u_macro/A_DOUT[42]   u_front_labeler.u_accumulator.dout_q[42]
+1.183   u_front_table.buffer_valid                         u_front_table.u_bank_2.u_macro
=======  =================================================  =============================================

The worst hold path of each mode is the same at the fast corner, +0.089 ns
from u_rear_labeler.u_run_fifo.write_pointer[4] to the scan input of
u_rear_labeler.u_runs.push_start[5], a link of scan chain 7. None of these
paths runs through a cell or net of the ECO.

The ECO's cells are spare_163_mux, spare_185_mux, spare_186_mux,
spare_141_mux, spare_142_mux, spare_186_nor and the tie spare_163_low_flop.
Its nets are the six new ones (eco_landed_ready, eco_params_word,
eco_version_8, eco_version_9, eco_apply_or_wait, eco_wait_accepted), the
existing nets whose pins changed (_3743_, _3745_, _4465_, _4787_, _4822_,
_5016_, _5325_, _6235_, net17597, net17600, net28498,
u_core_control._0356_, _0673_ and _1644_, u_core_control.apply_line_wait)
and six tie nets of the used groups.

=================================  ================  ====================
Figure                             signoff_release   signoff_release_1_2
=================================  ================  ====================
Configuration                      elbaite_dvm       elbaite_dvm_eco
Verdict                            OPEN, 28 passed   OPEN, 29 passed
Open checks                        drc (TM2.c)       drc (TM2.c)
Frozen against release 1.1         n/a               pass, 0 changes
Setup, func, slow                  +0.954 ns         +0.955 ns
Hold, every mode, fast             +0.089 ns         +0.089 ns
Cells after synthesis              66,319            66,805
Placed cells                       88,611            88,611
Cell area (sign-off)               1,865,540 um2     1,865,539 um2
Utilization                        59.5%             59.5%
Vias                               724,554           724,620
Power, densest line                41.65 mW          41.65 mW
IR drop, worst rail                0.306%            0.306%
Mutants, main and control          26/30, 18/20      26/30, 19/20
Coverage, lines and branches       99.65%, 96.69%    99.48%, 96.55%
Bench time in sign-off             74 s              80 s
Whole sign-off                     72 min            84 min
=================================  ================  ====================

The synthesized netlist of the patched RTL has 486 more cells than release
1.1's. It is the reference of the equiv proof only; the layout keeps release
1.1's cells. Coverage now counts the patched RTL with the release 1.2 bench.
The mutant survivors are 0, 1, 7 and 17 in the main draw, as in release
1.1, and 108 in control (105 is now caught).

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-base             pass    release 1.1's rebuilt DEF matches its SHA-256
check-floorplan        pass    utilization 57.0% at placement, 8 chains of 2,251
                               and 2,252 flops, 18,010 scan flops (release 1.1's
                               placement, which the ECO keeps)
check-clocks           pass    register skew 0.212 ns slow, insertion 2.253 ns,
                               macro advance 0.920 ns, macro spread 0.024 ns
                               slow and 0.018 ns fast (ECO layout)
check-row-gaps         pass    634 rows, 44,397 gaps, none empty (ECO DEF)
check-topmetal2        pass    no TopMetal2 shape (ECO GDS)
check-no-x             pass    no control output unknown after reset (patched
                               RTL)
check-scan             pass    every chain shifts its pattern (ECO netlist)
check-bist-netlist     pass    from unknown, zero and random registers, all 13
                               macros good and the directed QUIESCE case passing
                               (ECO netlist, release 1.2 bench)
check-run-queue        pass    run_queue and run_queue_end, BENCH PASS (patched
                               RTL)
check-reset-sweep      pass    every cut as specified, 1,668 to 1,670 QUIESCE
                               cases a kind, 1,387 s (patched copy)
views                  pass    every view of the ECO layout, 4 minutes
=====================  ======  ==================================================

The reset sweep's QUIESCE transfer ended the commit alone with COMMIT_BUSY
clear at most 13 hclk cycles after the QUIESCE write (bound 21) in every
kind, and no snapshot read a wrong APPLY_LINE. The clear of QUIESCE right
after it was refused while the commit was in flight and taken at its end.

Every check of the views passed: the GDS equal to the final one, the
abstract read back with its 274 signal pins and five TopMetal1 taps a rail
(as release 1.1), the pin table in the specification's order, both
netlists (87,816 cells in the simulation netlist), the three constraint
files, the three parasitics files (1,579 unannotated drivers, the unused
spare outputs, against 1,585 before the ECO used six) and the six timing
models. The widest gaps of the models to flat timing were +13 ps on an
arrival (hrdata[8], slow functional model, which now passes through
spare_185_mux; within the bound of 1%) and -5 ps on a slack (setup of hsel,
typical functional model, against 25 ps worse and 10 ps better).
``make check-views-fault`` on these views, run after the target in the same
checkout, passed: the check failed on exactly the pin table and the slow
functional model of the faulty copy.

Not run in this target: release 1.1's configuration (``make
signoff-base``), whose run of record is signoff_release. The stricter copy of the kit's antenna
deck (the kit's antenna.drc with the diode and driver terms removed, as for
release 1.1) ran on a copy of this run's GDS in 36 minutes and found no
marker.
