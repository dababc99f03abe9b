Seventh layout
==============

The labelers' run queue grew from 8 to 20 entries (377ff69), sized from the
line-end bound in ``rtl/dvm_labeler.sv``, because ``check-run-queue`` had
found a legal stream that filled eight. Synthesis gave 66,319 cells (62,956
before), 18,010 of them flops, and 1,635,178 um2 of cell area at scan size.
The outline is frozen, so utilization at placement rose from 55.0% to 56.8%
(``make check-floorplan`` allows 52.5% to 57%).

Both runs below are of that netlist, to GDS, at four threads, with the
scripts otherwise as in run record ``layout_6``.

What the first run showed
-------------------------

The global route overflowed for the first time since run record
``layout_6``: 1 track on Metal3 at its first pass, and 6 tracks over the
derated capacity on 6 gcell edges after the repairs of the global-route
stage (``GRT-9010``, each edge with free tracks). The report's congested
edges lie at x 756 to 763 um, y 360 to 396 um, with the tightest gcell at
(748.8, 374.4) to (777.6, 403.2) um at 107% of what the detailed route can
fill. That is the channel between the front run tables (top at about
342 um) and the front accumulator (bottom at about 404 um), whose pins face
south into it. The nets on those edges are the front labeler's merge
pipeline and accumulator nets (``u_front_labeler.u_pipeline.*``,
``u_front_labeler.u_accumulator.*``) and two clock nets of the pipeline. The
placement picture showed cells in the channel's rows between the halos.

The hold ECO, which pads ends under 0.08 ns only, padded 400 ends with 402
cells (hold before it 0.026 ns, after it 0.080 ns, layout tool's figures),
against 4 in run record ``signoff_closing``. The ends were fabric registers
(``u_ahb.g_status``, ``u_ahb.result_fail``).

Fix
---

A soft placement blockage over the channel's rows between the halos, from
the accumulator's west edge to its east edge (``flow/floorplan.tcl``,
CHANNEL UNDER THE FRONT ACCUMULATOR). Placement keeps the rows clear and
later repair buffers may still use them. The placement picture of the
second run shows the channel empty.

=====================  ==============  ==============  ==========  ==========  ========  ==========  =====
Run                    First GR pass   After repairs   ECO cells   Setup (ns)  DRC       Area (um2)  Util
=====================  ==============  ==============  ==========  ==========  ========  ==========  =====
No blockage            1               6 (6 edges)     402         +0.57       0         1,871,690   59.6%
Channel blockage       0               1 (1 edge)      5           +0.41       0         1,850,120   59.2%
Scan end fixed         18              1 (1 edge)      315         +0.50       0         1,862,050   59.4%
Branch skew 0.05 ns    18              1 (1 edge)      21          +0.53       0         1,865,539   59.5%
=====================  ==============  ==============  ==========  ==========  ========  ==========  =====

Setup is the layout tool's final worst slack, DRC the detailed router's
count after its last pass, area the cell area without fill and decap, and
utilization cells and macros over the core, all from the flow's final
report. The remaining edge of the second run is west of front table bank 3,
at (950.4, 1411.2) to (979.2, 1440.0) um, at 101%, with free tracks. The
second run's placement is at 57.0% utilization in ``make check-floorplan``.

The blockage costs 0.16 ns of setup in the layout tool's figures.

The whole sign-off of the second run's layout (run record
``signoff_scan_end``) failed on crossings: scan chain 4 ended on the first
stage of a synchronizer, whose escaped name the stitching script's test did
not match (efe16f9). The third run is the same netlist and scripts with that
test mended, so chain 4 ends on ``u_ahb.u_core_ready_sync.stage_2``. Its
placement differs, since the stitching runs between the two global
placements, and its global route had 18 tracks over the derated capacity at
the first pass: 17 on Metal4 in the 15 um strip between the core's west edge
and the front accumulator (x 7 to 14 um, y 410 to 533 um, each edge 22
tracks against 21), where north-south nets pass the accumulator's west end,
as in run record ``layout_6``, and 1 on Metal5 at front bank 3. After the
repairs of the global-route stage 1 track was left, on one edge with free
tracks, and the detailed route was clean. The ECO padded 315 ends.

Its clock report failed check-clocks: the SRAM branch spread 0.107 ns at
the slow corner and 0.123 ns at the fast one, against 0.1 ns. Arrivals at
each SRAM clock pin, taken from the routed database in the flow's
environment, put the two wheel SRAMs 0.04 to 0.08 ns after the other
eleven at the fast corner (0.658 and 0.700 ns against 0.577 to 0.620 ns).
Their leaf buffers hang on one branch net of 2,453 um with four loads,
from a buffer at (2,262, 352) um. The tree builder had been given a skew
bound of 0.1 ns and reported that it keeps 120 ps back for what routing
may add, more than the bound, so the branch was built to 0.031 ns slow
(0.062 ns fast at the clock tree stage) and routing took it over.

Two changes of the branch's options, from the clock tree stage on, on the
same placement:

* a bound of 0.05 ns: routed spread 0.024 ns slow and 0.018 ns fast,
  insertion 2.253 ns, advance 0.920 ns, every clock target met;
* the bound of 0.1 ns with at most 300 um between buffers: spread 0.072
  and 0.056 ns, but the branch came later, so the advance fell to
  0.698 ns (0.75 to 1.05) and the insertion rose to 2.541 ns (at most
  2.45).

The first was taken (c6325a7). Its placement is that of the third run, so
the global route's first pass is the same; after the repairs 1 track was
left, on one edge with free tracks, the detailed route was clean, and the
ECO padded 21 ends. This is the layout that the whole sign-off of run
record ``signoff_release`` judged.
