Third full layout
=================

This is the current layout. It is the second one with the scan ports buffered
and kept, and the first that sign-off's slack and electrical checks pass. Every
stage ran in the flow on four threads; from the placed database to the GDS it
took about three minutes.

=====================  ========
Stage                  Time (s)
=====================  ========
Clock trees, repair    63
Global route, repair   33
Detailed route         20
Fill and final report  17
GDS merge              14
=====================  ========

Clock trees
-----------

The register tree drives 16,987 sinks (flops, clock gates and the fabric clock
mux) through 3,499 buffers, with 114 ps of skew as the tree builder counts it
and at most 111 ps of slew at a register. The macro branch drives the 26 SRAM
clock pins through 59 buffers, 30 ps apart. Two buffers went ahead of the
register tree to bring the advance over 0.87 ns. Arrivals are midway between
early and late::

    slow  registers mean 2.266 ns, macros 1.370 to 1.402 ns, advance 0.882 ns
    fast  registers mean 1.087 ns, macros 0.715 to 0.755 ns, advance 0.359 ns

================  ======  ==========  ==========  ======  ===============
Clock             Corner  First (ns)  Last (ns)   Spread  Macros (ns)
================  ======  ==========  ==========  ======  ===============
core_clk          slow    2.214       2.334       0.120   1.370 to 1.402
hclk              slow    1.289       1.397       0.108
core_clk          fast    1.041       1.154       0.113   0.715 to 0.751
hclk              fast    0.605       0.680       0.075
================  ======  ==========  ==========  ======  ===============

Before hold repair, 41 ends missed hold at the fast corner and 1 at the slow
one. Repair after the tree pads every end to 0.1 ns and added 1,471 cells, and
the repair at the global route 1,014 more.

Routing
-------

The global route ended with 772 tracks over the derated capacity on 516 edges,
all with free tracks. The detailed route reached zero violations in its sixth
iteration (923, 127, 75, 65, 50, 10, 0) and cured 178 antenna nets with jumpers
and 2 with diodes. The global route had repaired 1 with a diode.

Results
-------

The flow's own report, on extracted wires with both corners in one session::

    slow  setup worst   0.430 ns, total    0.000 ns, 0 failing
    slow  hold  worst   0.180 ns, total    0.000 ns, 0 failing
    fast  setup worst   2.390 ns, total    0.000 ns, 0 failing
    fast  hold  worst   0.050 ns, total    0.000 ns, 0 failing
    antenna violations: 0
    router violations: 0
    cells 84819, cell area 1729740 um2, macro area 1036579 um2, utilization 57.2%

Sign-off's slack and electrical checks, on its own extraction, one corner and
mode at a time::

    PASS  electrical   28 of 28 items passed, 166 s
    PASS  slack        63 of 63 items passed, 167 s
    figures: period_ns=7.352 setup_slack_ns=0.64829 hold_slack_ns=0.025557

The narrowest hold check is in capture mode, from a core snapshot register to
a fabric status register (+0.026 ns). In the layout mode that path crosses
clocks and has no hold check, so the flow does not repair it.

There are 320 spare groups (37,159 um2, 2.15% of the final cell area), and the
farthest cell is 110 um from one.

Sign-off's placement, macro, grid, antenna, clock and routing checks passed on
this layout too (the routing check in 20 minutes; a later fill of the same
routed design was written while it ran). Its DRC, LVS, power and IR checks
were not run.
