Release sign-off
================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit c6325a7, with an empty ``build/``, in a folder beside the
specification's lock, so that sign-off compared it. It rebuilt synthesis
and the layout at the default four threads, then ran the whole sign-off
from 12:48 to 14:00, which ended SIGNOFF OPEN with 28 checks passed and drc
open on TM2.c alone, and record rewrote runs/signoff.csv. The project's own
checks followed until 14:11: all nine passed. The views step then stopped
when the disk filled while it wrote the slow parasitics (``error writing
"file4": no space left on device``), which counted it as open, since views
stood in the open items. Build folders of earlier runs were removed, and
``make views VIEWS_JOBS=3 NUM_CORES=1``, the same command, ran again on
the same checkout and layout; every check of the views passed (below). The
whole target took 88 minutes.

Against run record ``signoff_closing`` the layout carries the 20-entry run
queues of both labelers (377ff69), the channel blockage under the front
accumulator, the mended scan-chain end test and the SRAM clock branch built
to 0.05 ns (run record ``layout_7``), and the timing models are written with
the layout tool's joint inputs off (ea8cea1).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design, size, placement, structure, antenna, bench, crossings
    PASS  equiv, grid, parasitics, electrical, corners, slack (63 of 63)
    PASS  macros, coverage, gatesim (24 of 24), exceptions, constrained
    PASS  clocks, sdc, power, rtl, ir, lvs, routing, mutants, goals
    OPEN  drc          3 of 4 items passed, 4286 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    N/A   rebuilt, frozen, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
    note: not a full proof: 1 of 57348 compare points rest on 20000 random cycles (u_fusion.decision_reject)
    note: all: set aside by rule, without proof, and redrawn: 24
    figures: synth_cells=66319 power_mw=41.647 setup_slack_ns=0.95416
             hold_slack_ns=0.089207 cell_area_um2=1.8655e+06
    SIGNOFF OPEN elbaite_dvm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.954      +0.308
func       fast_1p32V_m40C  +3.318      +0.089
shift      slow_1p08V_125C  +18.604     +0.308
shift      fast_1p32V_m40C  +21.864     +0.089
capture    slow_1p08V_125C  +18.604     +0.308
capture    fast_1p32V_m40C  +21.864     +0.089
=========  ===============  ==========  =========

The five worst func setup ends at the slow corner:

=======  =================================================  =============================================
Slack    Start                                              End
=======  =================================================  =============================================
+0.954   u_valve.done_high[5]                               u_valve.u_wheel_hi.u_macro/A_DIN[60]
+1.011   u_rear_labeler.u_runs.a_class[0]                   u_rear_labeler.u_runs.b_reject
+1.098   u_front_table.u_bank_0.dout_q[60]                  u_front_table.u_bank_0.u_collar.fail
+1.179   u_front_labeler.u_accumulator.u_macro/A_DOUT[42]   u_front_labeler.u_accumulator.dout_q[42]
+1.182   u_front_table.buffer_valid                         u_front_table.u_bank_2.u_macro/A_REN
=======  =================================================  =============================================

The worst hold path is the same at the fast corner in every mode, +0.089 ns
from u_rear_labeler.u_run_fifo.write_pointer[4] to the scan input of
u_rear_labeler.u_runs.push_start[5], a link of scan chain 7.

Other figures: IR drop 0.306% (3.67 mV, VSS) and 0.295% (3.54 mV, VDD) at
the workload's 41.65 mW, line coverage 99.65% and branch coverage 96.69%,
mutants 26 of 30 and 18 of 20 in control (the same survivors), 66,319 cells
after synthesis (60,756 without buffers and ties, against sign-off's
ceiling of 93,000), 88,611 placed cells, utilization 59.5%, port skew at
most 0.160 ns, clock slew at most 69 ps, no router violation, 724,554 vias.
The equivalence note is sign-off's: one compare point of its RTL check,
u_fusion.decision_reject, rests on random simulation rather than a proof.

=================================  ================  ================
Figure                             signoff_closing   signoff_release
=================================  ================  ================
Verdict                            OPEN, 27 passed   OPEN, 28 passed
Open checks                        drc               drc
Lock                               not compared      passed
Setup, func, slow                  +0.761 ns         +0.954 ns
Hold, every mode, fast             +0.099 ns         +0.089 ns
Global-route overflow              0                 1 (18 at the first pass)
ECO hold cells                     4                 21
Cells after synthesis              62,956            66,319
Placed cells                       83,945            88,611
Cell area (sign-off)               1,764,978 um2     1,865,540 um2
Utilization                        57.4%             59.5%
Power, densest line                40.61 mW          41.65 mW
IR drop, worst rail                0.301%            0.306%
Mutants, main and control          26/30, 18/20      26/30, 18/20
Coverage, lines and branches       99.65%, 96.64%    99.65%, 96.69%
Bench time in sign-off             60 s              74 s
Whole sign-off                     63 min            72 min
=================================  ================  ================

The bench time rose with the machine's load: two layouts ran beside the
sign-off in its first minutes. In the CI run of 008dc75, alone on the
machine but for one layout, the twelve runs took 62 s.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    utilization 57.0% at placement, 8 chains of 2,251
                               and 2,252 flops, 18,010 scan flops
check-clocks           pass    register skew 0.212 ns slow, insertion 2.253 ns,
                               macro advance 0.920 ns, macro spread 0.024 ns
                               slow and 0.018 ns fast
check-row-gaps         pass    634 rows, 44,397 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset
check-scan             pass    every chain shifts its pattern
check-bist-netlist     pass    from unknown, zero and random registers, all 13
                               macros good
check-run-queue        pass    run_queue and run_queue_end, BENCH PASS
check-reset-sweep      pass    every cut as specified, 620 s
views                  pass    second run of the same command (above)
=====================  ======  ==================================================

The views' second run took 3 minutes. Every check passed: the GDS equal to
the final one, the abstract read back with its 274 signal pins and five
TopMetal1 taps a rail, the pin table in the specification's order, both
netlists (87,816 cells in the simulation netlist), the three constraint
files, the three parasitics files and the six timing models. The widest
gaps of the models to flat timing were +12 ps on an arrival (hrdata[7],
slow functional model, within the bound of 1%) and -5 ps on a slack (setup
of hsel, typical functional model, against 25 ps worse and 10 ps better).
``make check-views-fault`` on these views passed: the check failed on
exactly the swapped pins of the pin table and the altered arc of the slow
functional model in the faulty copy.

Also run on this layout
-----------------------

The stricter copy of the kit's antenna deck that ``signoff help closing``
gives (a diode counts only where it is drawn) ran with KLayout on the GDS
of the same layout, built in another folder from the same scripts, in 34
minutes, and reported no marker in any of its 31 rules. The two GDS files
differ only in the time stamps of 284 library and cell header records (a
record-by-record comparison), and the DEFs are byte for byte equal.
It is not part of ``make signoff``.
