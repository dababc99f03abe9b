Whole sign-off of the head (bit-masked write-back)
==================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 NUM_CORES=5`` on a
clean clone of 015b28e, on 2026-12-28. The clone stood in a folder without
the lock beside it, so sign-off's lock check did not compare (N/A); the
same check passed on the same commit in the working tree, beside the lock
(``signoff run --only lock``). The clone's layout is that of run c3 of run
record r27_valve_write_back (DEF SHA-256 6da5ea47..., the same at five and
six threads). Sign-off ran from 19:43:21 to 21:19:29, 96 minutes, drc
5,746 s of it.

::

    OPEN  drc          3 of 4 items passed, 5746 s
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF OPEN elbaite_dvm (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

signoff 1.6d tried the TM2.c ``tool:`` row again and it stands: every
other density rule of the kit passes. The figures against the previous
head's whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6b40ee9 (signoff_function_faults)
     - 015b28e
   * - utilization at scan size, at placement
     - 74.39%, 77.5%
     - 74.40%, 77.8%
   * - cells, buffers and ties aside (ceiling 93,000)
     - 88,980 (94,813 after synthesis)
     - 89,586 (95,134 after synthesis)
   * - cell area (sign-off)
     - 3,094,900 um2
     - 3,052,100 um2
   * - setup, func, slow
     - +0.197 ns, rear labeler prefetch index to run table 1's A_MEN
     - +0.003 ns, u_valve's upper wheel output register
       (dout_q[31]) to its BIST collar's fail flag, through a
       sg13g2_buf_1 that drives 242 fF (the flow's own report: +0.35 ns)
   * - hold, every mode, fast
     - +0.057 ns
     - +0.051 ns (func, shift and capture), front labeler pipeline
   * - power, typical corner, over front line 12
     - 79.23 mW
     - 77.41 mW
   * - static IR drop, VDD and VSS (limit 1.6%)
     - 0.503% and 0.505%
     - 0.466% and 0.476%
   * - mutants by the design's own bench, main and control
     - 26 of 30, 18 of 20
     - 26 of 30 (survivors 0, 1, 7, 24), 18 of 20 (106, 108)
   * - coverage, lines and branches
     - 98.27%, 96.42%
     - 98.27% (1,813 of 1,845), 96.16% (727 of 756)
   * - bench check (twelve runs)
     - 119 s
     - 77 s
   * - LVS, antenna, equiv, rtl, gatesim
     - pass
     - pass (gatesim 24 of 24)

Own checks of ``make signoff`` on the same build, 21:19 to 22:03: 15
passed, 1 failed, 1 open. check-floorplan, check-row-gaps,
check-topmetal2, check-no-x, check-scan, check-bist-netlist,
check-run-queue, check-valve-stalls (worst burst 5 entries),
check-lanes, check-power-window (lane_busy_clocks 8,704,
lane_read_clocks 8,448), check-reset-sweep (1,448 s),
check-release-compare, check-run-fifo-tail and views (the abstract equal
to release 2.0's) passed; utilization failed (77.8% at placement) and is
listed in signoff/pending; check-clocks failed on core_clk register skew
(0.457 ns slow against 0.25 ns; insertion 2.355 ns and macro advance
0.897 ns pass), the one own check that fails.

The run's figures went to runs/signoff.csv in the clone only; the tree
keeps release 2.0's rows.
