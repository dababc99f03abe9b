Fourth layout
=============

The run queue of the labelers grew from four entries to eight (830c142),
which added 857 cells. The same flow then gave a layout whose global route
overflowed three times as much, mostly in Vertical edges across the rear
labeler between the wheel and the rear SRAMs. The detailed route was still
clean, but the routed clock tree spread from 0.152 ns at the tree to
0.409 ns, over the specification's 0.25 ns, and sign-off's electrical
check found four nets over the cells' 300 fF limit::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew35657/X 317.8 fF (at most 300)

The latest clock pins were the rear accumulator's and run table's output
flops and the merge pipeline's stage 5, all in the congested channels.

Cause and fix
-------------

Lower placement density did not help. The derates of 0.65 on Metal2 and
0.5 on Metal3 had been chosen to speed up the detailed route, which takes
under half a minute here, so they were cut to 0.35 and 0.3. That removed
most of the overflow but not the skew: the clock nets were still routed on
Metal2, where pin access pushes them into detours that the tree builder's
estimate does not see. With the clock nets held to Metal3 to Metal5 the
routed spread is 0.242 ns. Holding them to Metal4 and Metal5 made it worse
(0.361 ns), from the longer via stacks at each leaf.

All runs are from the same netlist (63,027 cells after synthesis), to GDS,
four threads. Skew is the spread of core_clk arrivals over the registers
at the slow corner, from the final report's parasitics.

==========================  ========  ========  =========  =====  =========
Run                         Overflow  WNS (ns)  Hold (ns)  Skew   DRT (s)
==========================  ========  ========  =========  =====  =========
Derates 0.65/0.5            2,909     +0.23     +0.07      0.409  24
Same, density 0.52          2,824     n/a       n/a        n/a    not run
Same, density 0.56          2,630     n/a       n/a        n/a    not run
Derates 0.35/0.3            922       +0.35     +0.07      0.361  23
Same, clock Metal4-Metal5   912       +0.40     +0.08      0.361  19
Same, clock Metal3-Metal5   939       +0.41     +0.08      0.242  26
==========================  ========  ========  =========  =====  =========

Hold is the fast corner's. The density runs were stopped at the global
route, where their overflow decided them.

Result
------

The last row is the current layout. From its final report::

    slow  setup worst   0.410 ns, total    0.000 ns, 0 failing
    fast  hold  worst   0.080 ns, total    0.000 ns, 0 failing
    antenna violations: 0
    router violations: 0
    cells 82486, cell area 1753503 um2, macro area 1036579 um2, utilization 57.2%

The clock tree meets every target of the specification (make
check-clocks): register skew 0.242 ns slow and 0.139 ns fast, insertion
2.350 ns, macro advance 0.957 ns. Hold repair added 539 cells, against
1,471 in the third layout. The spare cells are 308 groups, 2.04% of the
cell area, with no cell farther than 130 um from one.

Sign-off subsets and the last three changes
-------------------------------------------

Sign-off's slack, electrical, clocks, structure and crossings checks on that
layout found three faults that the flow's own reports did not show:

* 39 hold misses in shift and capture at the fast corner (worst -0.028 ns),
  on scan links from fabric flops into core flops. The layout constraints
  hold test_mode at 0, so no repair ever timed those links, while in test
  the fabric tree runs about 0.5 ns ahead of the core's. The stitching now
  puts fabric flops last in their chains (066ee57).
* Nets over the cells' 300 fF limit (347.6 fF) and one SRAM input over its
  slew limit (0.724 ns against 0.595 ns). Repair margins of 25% still left a
  net at 334 fF, and the flow's slow setup read 0.17 ns better than
  sign-off's on one path; 40% margins and 0.2 ns of setup margin cleared
  both (066ee57).
* In the whole sign-off that followed, one antenna fault on a BIST address
  net at the front accumulator (ratio 203.19 against 200) that the router's
  own check passes. A diode beside each of the 156 SRAM BIST control and
  address inputs cleared it (2b3b959), and that whole run was stopped.

The final layout, from 2b3b959: global route overflow 148 tracks, slow
setup +0.35 ns and fast hold +0.08 ns in the flow's final report, router
and antenna clean, 84,192 cells, utilization 57.7%. Its whole sign-off is
run record ``signoff_second``.
