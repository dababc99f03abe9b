Release 2.1 sign-off, first run
===============================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of commit 3296ea8, with an empty ``build/`` and an empty HOME, in
a folder beside the specification's lock, so that sign-off compared it.
The target built the layout at the default four threads in 12 minutes; its
DEF equals byte for byte the third run of run record layout_9 (SHA-256
53e39445...b3032f201e). It ran the whole sign-off from 12:40 to 14:34 on
2026-12-27 and the project's own checks and the views from 14:34 to
15:04. The sign-off ended SIGNOFF FAIL: 28 checks passed, and drc failed
on the global density of Metal2, Metal3 and Metal4 and on one 800 um
window of Metal4, beside TM2.c, its ``tool:`` row in signoff/pending,
which this run tried again with sign-off 1.6d and found unchanged. The own
checks and the views all passed but utilization, which is open in signoff/pending, and the target ended ``12 passed, 1 failed`` (the sign-off) with 1 open. Release 2.1 is therefore not declared.

Sign-off
--------

::

    PASS  lock, design, size (87,928 cells, at most 93,000), placement
    PASS  bench (16 of 16, 105 s), antenna, structure, grid, coverage
    PASS  macros, equiv, crossings, parasitics, electrical (28 of 28)
    PASS  corners, slack (63 of 63), gatesim (24 of 24), rtl, power
    PASS  exceptions, constrained, clocks, sdc, ir, routing, lvs, goals
    PASS  mutants      2 of 2 items passed, 1986 s
            all pass 86.667 % (at least 85), 26 of 30 caught
            control pass 95 % (at least 70), 19 of 20 caught
    FAIL  drc          3 of 8 items passed, 6821 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
            fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler
                 coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 1200.00)
            fail rule/TM2.c: ... [open: tool: ...]
    figures: synth_cells=93784 power_mw=51.598 setup_slack_ns=0.22441
             hold_slack_ns=0.058915 cell_area_um2=3.0061e+06
    SIGNOFF FAIL elbaite_dvm (not signed off): 28 passed; failed: drc

The design's own bench is the only bench now, so the main draw's 26 of 30
is also the figure that a ``--release`` run would judge. The survivors are
0, 1, 8 and 24 in the main draw and 107 in control, each with its verdict
in the verification plan (Mutation survivors of release 2.1). Coverage is
99.49% of lines (1,747 of 1,756) and 97.20% of branches (695 of 715).

Density
-------

The kit's density deck read, on the GDS with fill:

=========  ===========  ============  ===========
Layer      Release 2.0  This run      Kit minimum
=========  ===========  ============  ===========
Metal1     41.2%        40.5%         35%
Metal2     39.1%        31.7%         35%
Metal3     38.8%        32.2%         35%
Metal4     40.6%        34.0%         35%
Metal5     46.1%        41.2%         35%
TopMetal1               44.1%         25%
=========  ===========  ============  ===========

Release 2.0's column was measured on the GDS of ``make release-2.0`` (the
release's DEF) by a KLayout script that merges each layer, drawn metal,
pins and fill, over the die; on this run's GDS the same script gave the
deck's figures to 0.01%. Counting the fill shapes of both final GDS files by size shows
the cause. The drawn metal of Metal2 rose from 0.68 to 0.84 mm2, but its
fill fell from 1.26 to 0.74 mm2, nearly all of it in the 5 um squares
(23,311 against 9,163), and the same holds on Metal3 and Metal4. With
77% of the core's rows in cells against 55%, via landings and wires are
spread over every part of the core, and few open areas of 5.9 um are left.
Release 2.0 passed on the fill of its empty rows.

Trials after the run
--------------------

Each trial started from this run's layout in a build folder of its own, and
its density was read with the same script. None was signed off.

* Fill shapes (l21g, flow/fill.json changed, finish stage only): the 1.5
  and 1 um squares of Metal2 and Metal3 added on Metal4, and rectangles of
  1.5 x 5, 1 x 5, 1 x 3 and 1 x 2 um in both orientations before the
  smaller squares on all three. Metal4 rose to 39.7% (fill 0.76 to 1.05
  mm2), Metal2 and Metal3 only to 32.2% and 32.8%. Sign-off's drc alone
  (``signoff run --only drc``) on this GDS read the same in its density
  deck (32.22%, 32.78%, 39.73%) and was stopped for the last trial.
* A second fill in KLayout over what the flow left, with the kit's 0.6 um
  between fill shapes and 0.42 um to other metal, the die's edge strip
  included: Metal2 33.3%, Metal3 33.7%. A KLayout fill from scratch, the
  free area cut into slabs along the preferred direction with an origin
  for each, gave less than the flow's (Metal2 28.8%).
* Fill squares and rectangles of every pair of 14 sizes from 1 to 5 um
  (5, 4.5, 4, 3.5, 3, 2.75, 2.5, 2.25, 2, 1.8, 1.6, 1.4, 1.2 and 1), 196
  shapes from the largest area down, on Metal2 to Metal4, 0.42 um from
  other metal as the kit allows (l21j, finish stage only, 3 minutes): Metal2
  35.26%, Metal3 35.55%, Metal4 42.95%. With 81 shapes of 9 sizes (l21i) they
  read 34.32%, 34.89% and 42.04%. The flow's fill fits only the sizes it is
  given into each open area, so sizes in small steps fill the narrow
  channels. Sign-off's slack check on this layout then failed one BIST
  path by 0.193 ns, a long wire that the denser fill runs beside, so the
  fill was not kept (run record fill_density).
* The global router's adjustments on Metal2 and Metal3 raised from 0.35
  and 0.3 to 0.55 and 0.5 (l21h, the whole layout again, 8 minutes), so
  that fewer wires cut Metal2 and Metal3 into strips: Metal2 32.1%,
  Metal3 32.5%, with the flow's final setup slack at -0.07 ns. Withdrawn.

The flow's fill with its first sizes cannot bring Metal2 and Metal3 to
35% at this cell density. In a 60 um window of the core at (900, 600) um
(picture signoff_2_1_metal2.png: Metal2 wires blue, fill red, Metal1 grey)
the upright Metal2 wires stand a few um apart all over the rows, and the
fill finds room for few shapes, most of them the smallest. Fill in many
sizes (l21j) brings both over 35%, with little margin (0.26 and 0.55
points), and needs a setup repair that sees it. Supply straps on Metal2
and Metal3 would add drawn metal, but they change the power grid and were
not tried.

Antenna, stricter deck
----------------------

The stricter copy of the kit's antenna deck (the kit's antenna.drc with
the diode and driver terms removed) ran on this run's GDS (SHA-256
873d4b40...ba225c7e) in 50 minutes and found no marker.

Timing
------

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.224      +0.314
func       fast_1p32V_m40C  +2.463      +0.059
shift      slow_1p08V_125C  +15.918     +0.313
shift      fast_1p32V_m40C  +20.986     +0.059
capture    slow_1p08V_125C  +15.918     +0.313
capture    fast_1p32V_m40C  +20.986     +0.059
=========  ===============  ==========  =========

The five worst func setup paths at the slow corner:

=======  ===============================================  ===============================================
Slack    Start                                            End
=======  ===============================================  ===============================================
+0.224   u_rear_labeler.u_run_fifo.read_pointer[7]        u_rear_labeler.u_run_fifo.head[36]
+0.287   u_front_labeler.u_run_fifo.read_pointer[6]       u_front_labeler.u_run_fifo.head[12]
+0.335   u_front_labeler.u_run_fifo.read_pointer[6]       u_front_labeler.u_run_fifo.head[14]
+0.350   u_front_labeler.u_prefetch.index[1]              u_front_labeler.u_run_table_1.u_macro/A_MEN
+0.359   u_front_labeler.u_prefetch.index[1]              u_front_labeler.u_run_table_0.u_macro/A_MEN
=======  ===============================================  ===============================================

The three worst are the run queue's read mux, 150 ways into the head
register. The worst hold path of every mode at the fast corner is +0.059
ns, from u_correlator.g_lane[2].u_lane.read_address_1[2] to the scan input
of u_front_labeler.u_run_fifo.g_slot[142].slot_q[8], a shift path that the
hold ECO padded to its margin.

Against release 2.0
-------------------

=================================  ====================  ====================
Figure                             signoff_release_2_0   This run
=================================  ====================  ====================
Verdict                            OPEN, 28 passed       FAIL, 28 passed
Open or failed checks              drc (TM2.c)           drc (M2.j, M3.j,
                                                         M4.j, M4Fil.h, TM2.c)
Utilization at scan size           52.92%                73.69%
Utilization at placement           55.1%                 77.3%
Utilization after the tree         58.0%                 82.9%
Cell area (sign-off)               1,795,717 um2         3,006,080 um2
Flops (scan)                       17,376                30,055
Cells after synthesis              59,651                93,784
Cells, buffers and ties aside      n/a                   87,928
Power, densest line                42.41 mW              51.60 mW
IR drop, worst rail                0.303% (VSS)          0.383% (4.60 mV, VSS)
Setup, func, slow                  +1.030 ns             +0.224 ns
Setup, func, fast                  +2.487 ns             +2.463 ns
Setup, shift and capture, slow     +14.901 ns            +15.918 ns
Hold, func, fast                   +0.110 ns             +0.059 ns
Hold, shift and capture, fast      +0.089 ns             +0.059 ns
Mutants, main and control          26/30, 19/20          26/30, 19/20
Mutants, design's own bench alone  25/30                 26/30
Coverage, lines and branches       99.47%, 96.34%        99.49%, 97.20%
Bench time in sign-off             76 s                  105 s
Whole sign-off                     87 min                114 min
drc check                          5,172 s               6,821 s
=================================  ====================  ====================

Utilization after the tree is sign-off's cell area plus the macros over
the core. The power rose with the run queues' registers and their clock
gates; it was not broken down further.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    every target but utilization, chains of 3,756 and
                               3,757 flops
utilization            open    77.3% at placement against 57.0% (53% and the
                               check's margin), in signoff/pending
check-clocks           pass    core_clk register skew 0.224 ns slow and 0.127 ns
                               fast, insertion 2.374 ns, macro advance 1.036 ns,
                               macro spread 0.063 ns slow and 0.046 ns fast
check-row-gaps         pass    640 rows, 28,554 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset (5,469
                               edges)
check-scan             pass    every chain shifts its pattern (routed netlist)
check-bist-netlist     pass    from unknown, zero and random registers, all 13
                               macros good (routed netlist)
check-run-queue        pass    two scenes, five replayed cases, rq_bypass and
                               front_bypass
check-reset-sweep      pass    every cut as specified, 1,282 s of wall time
check-release-compare  pass    five seeds of 1,000 lines against release 2.0's
                               RTL, no port differed up to its first widened run
check-run-fifo-tail    pass    proof by k-induction, 6 s
views                  pass    every view, 4 minutes; the abstract equal to
                               release 2.0's (276 pins, 284 port rectangles, five
                               taps a rail, the same size)
=====================  ======  ==================================================

``--record`` wrote this run's figures to runs/signoff.csv in the run's own
checkout. The tree keeps release 2.0's rows there, because this run is not
a release.

Not run in this target: ``make check-views-fault`` and the scenes added
after 3296ea8 (both_bypass in check-run-queue, both_short), which change no
file that sign-off reads.
