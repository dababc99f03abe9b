Tenth layout: the function faults' RTL
======================================

The RTL of 9d10488 decides both bypass buffers' heads in one clock in
overload (fusion's second path and u_valve's two held wheel masks, design
review R21-1), sizes the front ring at 256 x LANES entries, keeps
snap_clear through hresetn and registers a CTRL write's refusal once. It is
2,593,444 um2 at scan size in the outline report, 74.39% of the frozen core,
and went to GDS in release 2.0's die, core, pins, pin order and taps, with
the floorplan, power grid and clock designs unchanged and no macro moved.
Every run below was made from committed scripts or from scratch copies of
them in build folders of their own, at five to eight threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Change
     - Result
   * - n1
     - RTL of 2d46e03 (buffers of 10), fill in 14 sizes, the setup ECO
       with the fill in place
     - sign-off slack passes (setup +0.210 ns, hold +0.057 ns);
       electrical fails on one ECO buffer at 307 fF (300 fF); Metal2 and
       Metal3 density 34.43% and 34.92%; core_clk skew 0.342 ns
   * - n2
     - n1's placement, the tree builder allowed to copy clock gates
     - no gate copied, every figure as n1
   * - n3
     - buffers of 20
     - global route stopped: the channel between the two wheel macros at
       201% of its tracks after the route stage's repairs
   * - n5
     - buffers of 20, upper wheel macro 40 um north
     - placement -0.50 ns, final setup -0.67 ns (both labelers' run table
       enables), core_clk skew 0.461 ns
   * - n6
     - buffers of 16
     - 78.4% at placement, placement -0.57 ns (the rear labeler's run
       queue count), final setup -0.55 ns (run table enables), skew
       0.375 ns
   * - n7
     - buffers of 16, upper wheel macro 40 um north
     - global route 7% of the die over its tracks, up to 156% beside the
       moved macro; stopped
   * - n4
     - buffers of 20, macro moved, a copy of a clock gate for every group
       of its registers over 500 um (796 copies)
     - setup -2.74 ns before the ECO, global route overflow; stopped
   * - a3
     - buffers of 10, the tree without inverters
     - insertion 2.618 ns mean, macro advance 1.173 ns (0.75 to 1.05);
       not used
   * - a1
     - buffers of 10, the ring between core and die filled, the test clock
       tap on its own edge
     - see below

The buffers of 16 that the specification's count asks for (Rear queue
full) moved the timing-driven placement of both labelers, which did not
change, from 0.00 ns to -0.57 ns, and the layout missed setup by 0.55 ns;
the head keeps buffers of 10. Moving the upper wheel macro 40 um north, to
widen the channel that n3's route overflowed, moved the congestion beside
it instead. Neither macro move was kept.

Density
-------

The fill command fills the core unless it is given an area, and the 10 um
ring between core and die edge stayed empty. Filling it by the same rules
added 1.43, 1.22 and 1.40 points on Metal2 to Metal4 of n1 (a scratch
script on its final database). On a1 the merged GDS, measured by a KLayout
script that merges drawing, pin and fill shapes over the die, reads:

.. list-table::
   :header-rows: 1

   * - Layer
     - n1
     - a1
     - Kit's global minimum
   * - Metal2
     - 34.43%
     - 35.84%
     - 35%
   * - Metal3
     - 34.92%
     - 36.12%
     - 35%
   * - Metal4
     - 41.58%
     - 42.96%
     - 35%
   * - Metal5
     - 39.93%
     - 40.99%
     - 35%

Clock tree
----------

Every run of this RTL misses the specification's core_clk register skew of
0.25 ns at the slow corner (0.342 to 0.461 ns) and meets it at the fast
corner. The tree builder leaves about 0.23 ns before routing, and the
routed clock nets add the rest. The latest registers are run queue slots
of the rear labeler, whose 42 bits sit each by its own read logic, up to
850 by 640 um apart behind one clock gate, and the earliest are front table
flag words beside the tree's root. Copying the gates of spread registers
(n4) cost timing and routing, the tree without inverters (a3) lost the
macro advance, and evening out the routed tree with the layout tool's
repair moved the macro branch (from 0.95 to 0.70 ns of advance, a scratch
trial on n1). The skew stays open.

The head's layout (a1)
----------------------

a1 is the layout of 6b40ee9; the whole sign-off's clean checkout rebuilt
it at five threads with the same DEF (SHA-256 de218376...). Its setup ECO
first drew the finish stage's fill so that the repair timed the fill's
coupling; with the fill alone one ECO buffer drove 307 fF in sign-off
against its 300 fF. A design-wide limit of 265 fF for the routed repair
asked for over 300 repairs, and its kept round put weak buffers on a long
BIST address wire (sign-off setup -0.196 ns); resizing every driver over
265 fF moved 163 cells and left pins without access. The committed ECO
repairs limits with 12% in hand after the fill is out, on the parasitics
extracted with it: 3 pins, 4 cells resized and 1 buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (layout_8)
     - a1
   * - cells at scan size, um2 (outline report)
     - 1,545,588
     - 2,593,444
   * - utilization at scan size, at placement
     - 52.92%, 55.1%
     - 74.39%, 77.5%
   * - placed cells, with spares, decap and fill cells
     - 83,528
     - 145,306
   * - global route, first pass overflow
     - 17
     - 222
   * - detailed route and antenna violations
     - 0, 0
     - 0, 0
   * - setup and hold, flow's final report
     - +0.37 ns, +0.07 ns
     - +0.04 ns, +0.07 ns
   * - sign-off's slack and electrical checks (``--only slack,electrical``)
     - setup +1.030 ns, hold +0.089 ns
     - setup +0.197 ns, hold +0.057 ns, 28 of 28 electrical items
   * - spare groups
     - 308, 1.99%, farthest cell 134.0 um
     - 524, 2.17%, farthest cell 132.2 um
   * - scan chains
     - eight of 2,172 flops
     - eight of 3,808 and 3,809 flops
   * - ``make views``
     - pass
     - pass, the abstract equal to release 2.0's, models within 8 ps of
       flat timing

``make check-floorplan`` meets every target but utilization (77.5% against
53% plus the check's 4% margin), which stands in signoff/pending.
``make check-clocks`` fails on the core_clk skew alone (0.343 ns slow,
0.153 ns fast; insertion 2.345 ns, macro advance 0.985 ns, macro spread
0.070 ns all met).
