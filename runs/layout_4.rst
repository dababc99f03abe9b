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
