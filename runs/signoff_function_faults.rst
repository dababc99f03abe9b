Whole sign-off of the head (function faults' RTL)
=================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=5`` on a
clean clone of 6b40ee9 beside the lock, on 2026-12-28. The clone rebuilt
the layout of run record layout_10 (a1) with the same DEF (SHA-256
de218376...). Sign-off ran from 05:58:55 to 08:03, 124 minutes, drc 7,422 s
of it.

::

    OPEN  drc          3 of 4 items passed, 7422 s
    drc | rule/TM2.c | fail | 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF OPEN elbaite_dvm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other density rule of the kit passes with the ring fill and the fill
in 14 sizes. The figures against release 2.0's whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff_release_2_0)
     - Head (6b40ee9)
   * - utilization at scan size, at placement
     - 52.92%, 55.1%
     - 74.39%, 77.5%
   * - cells, buffers and ties aside (ceiling 93,000)
     - 59,651
     - 88,980 (94,813 after synthesis)
   * - cell area (sign-off)
     - 1,795,717 um2
     - 3,094,900 um2
   * - setup, func, slow
     - +1.030 ns
     - +0.197 ns, u_rear_labeler.u_prefetch.index[3] to the rear run
       table 1's A_MEN
   * - hold, every mode, fast
     - +0.089 ns
     - +0.057 ns (func, shift and capture), run queue scan links
   * - power, typical corner, and its window
     - 42.41 mW over front line 3 (lanes half idle)
     - 79.23 mW over front line 12 (every lane busy)
   * - static IR drop, VDD and VSS (limit 1.6%)
     - 0.303% (VSS)
     - 0.503% and 0.505%
   * - mutants by the design's own bench, main and control
     - 26 of 30, 19 of 20 (with an extra bench)
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.47%, 96.34%
     - 98.27%, 96.42%
   * - bench check (twelve runs)
     - 71 s
     - 119 s
   * - LVS, antenna, equiv, rtl, gatesim
     - pass
     - pass (gatesim 24 of 24)

Own checks of ``make signoff`` on the same build, 08:03 to 08:45: 14
passed, 1 failed, 1 open. check-floorplan, check-row-gaps,
check-topmetal2, check-no-x, check-scan, check-bist-netlist,
check-run-queue, check-lanes, check-power-window (lane_busy_clocks 8,704,
lane_read_clocks 8,448), check-reset-sweep (1,905 s), check-release-compare,
check-run-fifo-tail and views passed; utilization failed and is listed in
signoff/pending; check-clocks failed on core_clk register skew (0.343 ns
slow against 0.25 ns), the one own check that fails.

The run's figures went to runs/signoff.csv in the clone only; the tree
keeps release 2.0's rows.
