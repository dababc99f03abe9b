Ninth layout: release 2.1 in work
=================================

The RTL of 0bef7c1 holds the run queues of 150 entries with the labelers'
overload (R20-1) and the bypass buffers of 10 entries with u_valve's join
(R20-2), 2,558,964 um2 at scan size in the outline report, 73.69% of the
frozen core against release 2.0's 52.92%. It went to GDS at four threads
from the committed scripts in its own build folder, in release 2.0's die,
core, pins, pin order and taps, with the floorplan, power grid and clock
designs unchanged and no macro moved: the queues' registers sit with their
labelers, which the placer spreads over the open rows beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (layout_8)
     - This layout
   * - cells at scan size, um2
     - 1,545,588
     - 2,558,964
   * - utilization at scan size (outline report)
     - 52.92%
     - 73.69%
   * - ``make check-floorplan``, placement
     - 55.1%
     - 77.3%
   * - placed cells, with spares, decap and fill cells
     - 83,528
     - 134,092
   * - global route, first pass overflow
     - 17
     - 550 (Metal3 315, Metal5 217), tightest gcell 122%
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup, slow (flow's final report)
     - +0.37 ns
     - +0.14 ns
   * - hold, fast (flow's final report)
     - +0.07 ns
     - +0.07 ns
   * - spare groups
     - 308, 1.99% of cell area, farthest cell 134.0 um
     - 524, 2.03%, farthest cell 131.1 um
   * - scan chains
     - eight of 2,172 flops
     - eight of 3,756 and 3,757 flops
   * - wall time of ``make layout``
     - about 5 min
     - 11 min 40 s

Every floorplan and scan target of ``make check-floorplan`` is met but
utilization (77.3% against 53% plus the check's 4% margin), which stands
in signoff/pending. Sign-off's slack and electrical checks (``signoff run --only
slack,electrical``, 704 s) passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (signoff_release_2_0)
     - This layout
   * - setup, func, slow
     - +1.030 ns
     - +0.160 ns
   * - hold, func, fast
     - +0.110 ns
     - +0.026 ns
   * - hold, shift and capture, fast
     - +0.089 ns
     - +0.026 ns
   * - electrical
     - passed
     - 28 of 28 passed

::

    setup/func/slow_1p08V_125C: 0.16026 ns, u_rear_labeler.u_sequencer.e1_label[1]$_DFF_P_/Q
      to u_rear_labeler.u_pipeline.s2_root[7]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.025529 ns, u_rear_labeler.u_run_fifo.tail[15]$_DFFE_PP_/Q
      to u_rear_labeler.u_run_fifo.g_slot[44].slot_q[4]$_DFF_P_/SCD

The worst setup path is the label lookup of the merge engine, which stays a
one-clock merge table read: at 73.7% the rear labeler's cells spread
further from its merge table. The worst hold ends are scan inputs of the
run queue's new slots.

The project's own checks on the routed design, run on this layout's build
folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-row-gaps``
     - pass: 640 rows, 28,700 gaps, none empty
   * - ``make check-topmetal2``
     - pass: no TopMetal2 shape, no wide-line spacing violation
   * - ``make check-clocks``
     - fail: core_clk register skew 0.277 ns at the slow corner against
       the specification's 0.25 ns (0.117 ns fast); insertion 2.340 ns,
       macro advance 1.018 ns, macro spread 0.057 ns slow and 0.046 ns
       fast all met
   * - ``make views``
     - pass, 5 min 23 s: the abstract equals release 2.0's list (276 pins,
       284 port rectangles, five TopMetal1 taps a rail, 2,814.24 by
       1,769.04 um), the Liberty models within 8 ps of flat timing
   * - ``make check-scan``, ``make check-bist-netlist``
     - pass: every one of the eight chains shifts its pattern on the routed netlist; the bist run passes from unknown, zero and random registers with all 13 macros good

The clock tree's skew is the one target that this layout misses besides
utilization: with 28,786 registers on core_clk against release 2.0's
17,000, spread over the whole core, the tree's slow-corner skew rose from
0.202 ns to 0.277 ns. The tree builder left 0.183 ns before routing, so the
routed clock nets added 0.094 ns. A trial from this placement with the
builder's bound at 0.15 ns instead of 0.2 ns (the flow's CTS options given
on the command line, nothing committed) made it worse: 0.208 ns before
routing and 0.301 ns after, with setup down to +0.02 ns in the flow. The
bound is not what sets the skew here. Timed on the views' slow parasitics
(a scratch script over every core_clk register clock pin), the arrivals
run from 2.314 to 2.612 ns, and all 185 registers later than 2.55 ns are
slots of the run queues (132 front, 53 rear), each slot behind its own
clock gate, the slots spread over the open rows beside their labeler. The
earliest are a few line ring slots, settings and spare flops near the
tree's root. The next layout has to bring the queue slots' gated branches
in, for example by placing each slot's gate with its registers or by
building the tree below the gates with its own bound.

Sign-off was also run on this layout without drc, lvs and the function
checks (``signoff run --only gatesim,size,equiv,rtl,structure,crossings,
frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,
clocks,sdc,constrained,exceptions,rebuilt,levels,goals,faults``, 1,898 s):
19 checks passed, among them gatesim (24 of 24), routing, antenna, power
and IR drop. Its one failure, the goal bench_objects_per_line, is of the
run's own making: the figure comes from the bench, which the run left out
(the bench check reads 136 on this RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff_release_2_0)
     - This layout
   * - synthesized cells, buffers and ties aside (ceiling 93,000)
     - 59,651
     - 87,928
   * - power, workload's densest line, typical corner
     - 42.41 mW
     - 51.61 mW
   * - static IR drop, VDD and VSS
     - 0.303% (VSS)
     - 0.344% and 0.385%
   * - cell area (sign-off's figure)
     - 1,795,717 um2
     - 2,998,100 um2

Not run on this layout: drc and lvs, and so the whole sign-off.

Second run: clock gates by their registers
------------------------------------------

At placement 498 of the 1,121 clock gates stood more than 100 um from the
middle of their registers, because the placer sets a gate by its enable
logic. The script before the tree (flow/tree_prepare.tcl, commit below)
now moves every such gate to the middle of its registers and legalizes.
From the same placement the layout went to GDS again (9 min 49 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Gates by their registers
   * - core_clk skew, slow (check-clocks)
     - 0.277 ns, fail
     - 0.224 ns, pass
   * - core_clk skew, fast
     - 0.117 ns
     - 0.127 ns
   * - insertion delay, slow
     - 2.340 ns
     - 2.373 ns
   * - macro advance, slow (0.75 to 1.05)
     - 1.018 ns
     - 1.035 ns
   * - global route, first pass overflow
     - 550
     - 523
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - setup and hold, flow's final report
     - +0.14 ns, +0.07 ns
     - +0.09 ns, +0.08 ns
   * - sign-off's slack check
     - setup +0.160 ns, hold +0.026 ns, pass
     - setup -0.193 ns on one end, hold +0.059 ns, fail
   * - spare groups
     - 524, 2.03%, farthest cell 131.1 um
     - 524, 2.03%, farthest cell 130.8 um

check-clocks, check-row-gaps, check-topmetal2, check-scan, check-bist-netlist
and the floorplan targets but utilization pass on this layout. Sign-off's
slack check fails on one setup end of 62,918::

    setup/func/slow_1p08V_125C: -0.19275 ns, u_bist.bist_expect_code[0]$_DFF_PN0_/Q
      to u_front_table.u_bank_0.u_collar.fail$_DFFE_PN0P_/D

The BIST controller's expected code crosses the core to bank 0's collar in
the north-west corner, and one NOR2 of the compare drives 173 fF with a
2.2 ns slew. The flow's own timing gave the path +0.09 ns or more, so its
repair left it. A trial with the flow's setup margin at 0.4 ns instead of
0.2 ns, given on the command line from the same placement, broke the
spare-cell target (farthest cell 225.7 um) and was not kept. The end is for
an ECO on the routed database or for the next layout's repair.

Third run: setup ECO
--------------------

The ECO stage now first repairs setup in the functional mode on the routed
design, with 0.25 ns in hand for the gap between the flow's extraction and
sign-off's, and then runs the test modes' hold ECO on its result
(tools/eco_setup.tcl). With the scripts of commit 904e0a1 the layout went
to GDS again (10 min 45 s, from the tree on, because the stage's settings
file changed). The setup ECO added 3 cells and raised the flow's worst
functional setup slack from +0.146 ns to +0.223 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (signoff_release_2_0)
     - Third run
   * - sign-off setup, func, slow
     - +1.030 ns
     - +0.224 ns
   * - sign-off hold, func, fast
     - +0.110 ns
     - +0.059 ns
   * - sign-off hold, shift and capture, fast
     - +0.089 ns
     - +0.059 ns
   * - sign-off electrical
     - pass
     - 28 of 28 pass
   * - core_clk skew, slow (check-clocks, 0.25 ns)
     - 0.202 ns
     - 0.224 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - spare groups
     - 308, 1.99%, farthest cell 134.0 um
     - 524, 2.02%, farthest cell 130.8 um

::

    setup/func/slow_1p08V_125C: 0.22441 ns, u_rear_labeler.u_run_fifo.read_pointer[7]$_DFFE_PN0P_/Q
      to u_rear_labeler.u_run_fifo.head[36]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C: 0.058915 ns, u_correlator.g_lane[2].u_lane.read_address_1[2]$_DFF_PN0_/Q
      to u_front_labeler.u_run_fifo.g_slot[142].slot_q[8]$_DFF_P_/SCD

check-clocks, check-row-gaps, check-topmetal2, check-scan,
check-bist-netlist and every floorplan target but utilization pass on this
layout; the views were built and checked on the second run (every check
passed, the abstract equal to release 2.0's list), not on this one. The
picture runs/elbaite_dvm_routed_2_1.png is of this run. Not run on it: the
sign-off groups beyond slack and electrical, and so the whole sign-off.
