Eighth layout: release 2.0
==========================

Release 2.0's netlist (run record r02_area_recovery) is 1,536,686 um2 at
scan size, 16,978 flops and 61,533 cells, in release 1.2's frozen outline.
Every run below went to GDS at four threads from the committed scripts,
unless it says global route. Sign-off figures come from ``signoff run
--only slack,electrical`` (and clocks, crossings and structure in the first
run) on the run's layout.

First run
---------

The first layout of the smaller netlist (commit 416c17f) placed at 54.7% in
``make check-floorplan``, against 57.0% for release 1.1. The detailed route
was clean, and the flow's final report gave +0.48 ns of setup and +0.08 ns
of hold. Sign-off's crossings check passed with the holding register's
crossing now listed against the units' settings registers.

Sign-off's slack check failed on hold in shift and capture, at the typical
and fast corners::

    fail hold/shift/fast_1p32V_m40C: -0.076561 ns (at least 0),
      u_ahb.g_holding[15].g_bit[4].g_used.stored$_DFF_P_/Q to
      u_rear_labeler.u_settings.mask[228]$_DFF_PN0_/D; 298 of 36471 endpoints miss

In the test modes the fabric registers run on core_clk, so the holding
register's direct connections into the units' settings registers are timed
for hold. The holding flop sat beside its sink, and the sink's clock comes
through the settings' clock gate and four more tree levels, 0.27 ns after
the fabric branch. The hold ECO in capture mode saw that end at +0.038 ns
and left it. Timed again in the layout tool with the sign-off parasitics,
the path gave -0.076 ns, so the gap was in extraction: with the rules'
own via resistance the clock trunk nets came out up to 0.06 ns faster than
in sign-off, and with the technology LEF's resistance (20 ohm a cut) the
layout tool gave -0.060 ns.

Fix: the hold ECO extracts with the LEF's resistance (tools/eco.tcl,
d6598d7). It then saw -0.089 ns and padded 666 ends, and sign-off's slack
check passed in every mode and corner: setup +0.935 ns (func, slow), hold
+0.079 ns (shift and capture, fast), +0.108 ns (func, fast).

Global route
------------

The first global route pass of this netlist overflowed by 82 tracks on 50
gcell edges, and 17 gcells stayed over after the stage's repairs (release
1.1: 18 and 1). The report puts them in the 15 um between the rear
accumulator's east end and the core edge (x 2,800 to 2,814 um, over the
macro's height), with one at its west end. The nets there are the rear
labeler's accumulator, run table and prefetch nets and their buffers. The
accumulator's pins face south and the labeler's logic lies on both sides
of it, so these nets pass round its ends, and Metal2 and Metal4 are blocked
over the macro.

Three changes were judged at global route, each on top of the one before:

.. list-table::
   :header-rows: 1

   * - Global route
     - First pass
     - After repairs
     - Placement
   * - as released (15 um to the core edge, channel blockage at the front
       accumulator only)
     - 82
     - 17 gcells
     - 54.7%
   * - soft blockage in the rear accumulator's channel too
     - 34
     - 16 gcells, all at the rear accumulator's east end
     - 54.8%
   * - rear accumulator 20 um further west
     - 0
     - 17 gcells, all beside the front accumulator's west end (x 7 um)
     - 54.8%
   * - front accumulator 20 um further east
     - 0
     - 1 gcell (rear accumulator's west end)
     - 54.8%

The last form is kept (flow/floorplan.tcl): both accumulators stand 35 um
from the core edge, and both channels under them carry a soft blockage.
Nothing else moved, and the pins, taps and outline are unchanged.

Release layout
--------------

The run queues of 16 entries were withdrawn (0d64bf6, run record
r02_area_recovery), and the tail register, the label cache and flat
synthesis came in. The release netlist is 1,545,311 um2 at scan size,
17,376 flops and 59,651 cells. Its full layout, with the fusion unit's kept
score nets (commit 12824d7, run record rtl_check_reject) and the floorplan
above, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placement (``make check-floorplan``)
     - 55.1% (1,649,647 um2 of cells)
   * - outline report, scan size
     - 52.92% (1,545,588 um2)
   * - global route
     - 1 track at the first pass, 1 gcell after the repairs
   * - hold ECO (capture mode)
     - +0.007 ns before, 836 cells, +0.081 ns after (flow's figures)
   * - detailed route, antennas
     - 0 violations, 0 antenna violations
   * - flow's final report
     - setup +0.37 ns slow, hold +0.07 ns fast; 83,528 cells,
       1,795,717 um2, 58.0% after the tree and repairs
   * - spare groups
     - 308 groups, 1.99% of cell area, farthest cell 134.0 um away
   * - scan chains
     - eight of 2,172 flops
   * - sign-off slack
     - setup +1.030 ns (func, slow), hold +0.089 ns (shift and capture,
       fast), +0.110 ns (func, fast)

The worst setup paths are the valve's wheel write data
(``u_valve.done_low[1]`` to ``u_valve.u_wheel_hi.u_macro``, +1.030 ns), a
correlator lane's best position into an output slot's clock gate (+1.036
ns) and the front table's buffer bank into bank 2 (+1.038 ns). An earlier
layout of this floorplan with the 16-entry queues read +0.571 ns on the
valve path, where a repair inverter drove 203 fF with a 1.27 ns slew; the
release layout does not repeat it.

The release run of ``make signoff`` rebuilt this layout from a clean
checkout (run record signoff_release_2_0).
