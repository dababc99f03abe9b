Closing sign-off
================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit 1a84212, with an empty ``build/``. It rebuilt synthesis
and the layout at the default four threads (layout in 4 minutes), then ran
the whole sign-off from 08:33 to 09:36, which ended SIGNOFF OPEN with 27
checks passed and drc open on TM2.c alone, and record rewrote
runs/signoff.csv. The project's own checks followed until 09:49: eight
passed, check-run-queue failed as listed, and views failed on the slow-corner
timing models. The whole target took 80 minutes.

Against run record ``signoff_third`` the layout carries four RTL changes
(active settings reset, bounded array reads, the retirement limit at line
age 63, CTRL commands at the end of the data phase), the fabric's test clock
lead with the ECO on misses only (run record ``layout_5``), the narrowed via
stacks of the power grid (run record ``layout_6``) and the outline of RTL
freeze held in the floorplan script.

Sign-off
--------

::

    PASS  design, size, placement, structure, antenna, bench, crossings
    PASS  grid, equiv, parasitics, electrical, corners, slack (63 of 63)
    PASS  coverage, macros, exceptions, constrained, gatesim (24 of 24)
    PASS  clocks, sdc, power, rtl, ir, lvs, mutants, routing, goals
    OPEN  drc          3 of 4 items passed, 3783 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    N/A   lock (no lock beside a clean checkout), rebuilt, frozen, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    note: all: set aside by rule, without proof, and redrawn: 24
    figures: synth_cells=62956 power_mw=40.61 setup_slack_ns=0.76054
             hold_slack_ns=0.099293 cell_area_um2=1.765e+06
    SIGNOFF OPEN elbaite_dvm (not signed off): 27 passed; open: drc

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.761      +0.261
func       fast_1p32V_m40C  +2.571      +0.099
shift      slow_1p08V_125C  +15.786     +0.261
shift      fast_1p32V_m40C  +21.072     +0.099
capture    slow_1p08V_125C  +15.786     +0.261
capture    fast_1p32V_m40C  +21.072     +0.099
=========  ===============  ==========  =========

The five worst func setup paths at the slow corner all end at the upper
wheel SRAM but one:

=======  =================================================  =============================================
Slack    Start                                              End
=======  =================================================  =============================================
+0.761   u_valve.readout_step[3]                            u_valve.u_wheel_hi.u_macro/A_DIN[63]
+0.881   u_valve.done_low[4]                                u_valve.u_wheel_hi.u_macro/A_DIN[60]
+0.936   u_valve.done_low[4]                                u_valve.u_wheel_hi.u_macro/A_DIN[0]
+0.993   u_valve.done_low[1]                                u_valve.u_wheel_hi.u_macro/A_DIN[54]
+0.999   u_front_labeler.u_pipeline.s5_forward              u_front_labeler.u_pipeline.s5_area[11]
=======  =================================================  =============================================

The worst one leaves its register at 2.605 ns on the register tree and
reaches A_DIN[63] at 8.597 ns, 1.347 ns of it in one NOR2 of the wheel
wrapper that drives 110 fF. The macro's clock arrives at 8.762 ns on the
early SRAM branch.

The worst hold path is the same in every mode at the fast corner, +0.099 ns
from u_rear_labeler.u_sequencer.e1_score[0] to
u_rear_labeler.u_runs.best_class[4]. The crossings between the snapshot
registers and the fabric, which set +0.063 ns in run record ``layout_5``,
are no longer the worst in shift and capture.

Other figures: IR drop 0.301% (3.61 mV) on the worst rail at the workload's
40.61 mW, line coverage 99.65% and branch coverage 96.64%, mutants 26 of 30
and 18 of 20 in control, 62,956 cells after synthesis (57,541 logic cells),
83,945 placed cells, utilization 57.4%, clock skew 0.296 ns and port skew
0.128 ns as sign-off counts them, no router violation, 683,070 vias.

=================================  ================  ================
Figure                             signoff_third     signoff_closing
=================================  ================  ================
Verdict                            OPEN, 27 passed   OPEN, 27 passed
Open checks                        mutants, drc      drc
Setup, func, slow                  +0.433 ns         +0.761 ns
Hold, every mode, fast             +0.097 ns         +0.099 ns
Global-route overflow              148               0
ECO hold cells                     2,646             4
Cells after synthesis              63,027            62,956
Placed cells                       86,838            83,945
Cell area                          1,800,857 um2     1,764,978 um2
Utilization                        58.2%             57.4%
Power, densest line                41.18 mW          40.61 mW
IR drop, worst rail                0.253%            0.301%
Mutants, main and control          25/30, 18/20      26/30, 18/20
Coverage, lines and branches       99.6%, 96.4%      99.65%, 96.64%
Bench time in sign-off             60 s              60 s
Whole sign-off                     87 min            63 min
=================================  ================  ================

The main draw meets its bar because sign-off set mutant 24 aside by its rule
and drew one that workload catches, not by a new catch (verification plan,
Mutation survivors). The IR drop rose with the narrower via stacks from the
rails to TopMetal1 and stays at a fifth of the limit.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    8 chains of 2,126 and 2,127 flops, 17,014 scan
                               flops
check-clocks           pass    register skew 0.246 ns slow, insertion 2.333 ns,
                               macro advance 0.973 ns, macro spread 0.071 ns
check-row-gaps         pass    634 rows, 40,586 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset
check-scan             pass    every chain shifts its pattern
check-bist-netlist     pass    from unknown, zero and random registers, all 13
                               macros good
check-run-queue        fail    F_RUN_OVERFLOW 13 against 0 (listed)
check-reset-sweep      pass    every cut as specified, 582 s
views                  fail    slow models: hold of hsel, hready, htrans[1]
                               31 ps worse than flat, bound 25 ps (listed)
=====================  ======  ==================================================

The views check passed every other item: the GDS, the abstract with five
taps a rail, the pin table against the DEF and the specification's order,
both netlists, the three parasitics files, the three constraint files, and
the typical and fast models. The largest gaps of the slow models are::

    liberty func slow_1p08V_125C: FAIL: widest gaps to flat timing: hrdata[31]
      latest as an instance +10 ps, hsel hold slack -31 ps (883 compared)
      hsel hold slack is -31 ps from flat timing
      htrans[1] hold slack is -31 ps from flat timing
      hready hold slack is -31 ps from flat timing

The gap is between two timers. A copy of the check whose flat reference ran
in the layout tool, which writes the models, found every slow-model gap
within 6 ps, and the check's own reference is the open timer that sign-off
uses. On the hold path from hsel to u_ahb.data_word[9] the two timers agree
on every arc but one: the a22oi_1 u_ahb._0277_ takes 0.1087 ns in the layout
tool and 0.1393 ns in the open timer, at the same input slew (0.1516 ns) and
load (2.9 fF), which is the whole 31 ps. The models were then written by OpenROAD from the DEF instead: they
lacked the earliest clock-to-output arcs and differed from flat timing by up
to 6 ns at every corner, so that attempt was dropped. The bound was not
changed, and the item stands in ``signoff/pending``. ``make
check-views-fault`` cannot show its two faults alone while the slow test
model fails too, and it failed for that reason.

Not run or not passed
---------------------

* drc fails on TM2.c only, which the block leaves to the chip
  (``signoff/pending``, a ``tool:`` row).
* check-run-queue fails as listed: F_RUN_OVERFLOW 13 against 0.
* views fails as listed: 31 ps against a bound of 25 ps on three hold
  paths of the slow models.
* lock reads N/A, since a clean checkout has no lock beside it; CI's lock
  check is the same, and the committed limits equal the lock of this day.
* The stricter copy of the kit's antenna deck was not run on this GDS.
* The four-state testbench (``make bench-four-state``) ran on the RTL of
  this commit outside the run: all twelve runs pass.
