Third whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on the layout
built from commit 5510e66: the RTL of freeze 830c142, the hold ECO of
run record ``eco_1``, the shortened testbench scenes and the power window
over the workload's densest line. It started at 03:47 and the sign-off part
ended after 87 minutes with SIGNOFF OPEN: 27 checks passed, mutants and drc
are open and listed in signoff/pending, and record rewrote
runs/signoff.csv. The project's own checks then ran: eight passed and one,
listed, failed. The whole target took 93 minutes.

Sign-off
--------

::

    PASS  lock, design, size, placement, structure, antenna, grid, equiv
    PASS  macros, parasitics, electrical, corners, slack (63 of 63)
    PASS  crossings, coverage, exceptions, constrained, clocks, sdc
    PASS  gatesim (24 of 24), power, rtl, ir, lvs, routing, goals
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  drc          fail rule/TM2.c: Min. global TopMetal2 density 25.00 %
    N/A   rebuilt, frozen, levels, faults
    N/A   record       figures were written to runs/signoff.csv, not compared
    note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    note: activity is counted from 53376 to 69373 ns of the run's 214347
    note: not a full proof: 1 of 54322 compare points rest on 20000 random
          cycles (u_fusion.decision_reject)
    figures: synth_cells=63027 power_mw=41.175 setup_slack_ns=0.43278
             hold_slack_ns=0.096614 cell_area_um2=1.8009e+06

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.433      +0.367
func       fast_1p32V_m40C  +2.624      +0.097
shift      slow_1p08V_125C  +14.770     +0.367
shift      fast_1p32V_m40C  +20.614     +0.097
capture    slow_1p08V_125C  +14.770     +0.367
capture    fast_1p32V_m40C  +20.614     +0.097
=========  ===============  ==========  =========

Other figures of the run: IR drop 0.253% (3.04 mV) on the worst rail at the
workload's 41.18 mW, line coverage 99.6% and branch coverage 96.4%, control
mutants 18 of 20, 63,027 cells after synthesis (57,753 logic cells), 86,838
placed cells, utilization 58.2%, clock skew 0.247 ns and port skew 0.125 ns
as sign-off counts them. Every rule of the kit's main and extra decks passes
but TM2.c, which the block leaves to the chip.

Against the second sign-off, hold rose from +0.018 to +0.097 ns (the ECO)
and setup fell from +0.440 to +0.433 ns. Power is now taken over one front
line of the densest scene instead of the whole workload run, so it reads
41.18 mW against 32.95 mW before; the IR drop follows it. The bench check
took 60 s against 119 s, and the mutant check 1,303 s against 1,898 s, with
every verdict as before. The rtl check's note on one compare point resting
on random cycles was already in the first sign-off; the project's own
equivalence proof of the placed netlist (CI) is complete.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    8 chains of 2,125 and 2,126 flops, 17,001 scan
                               flops
check-clocks           pass    register skew 0.220 ns slow, insertion 2.375 ns,
                               macro advance 1.011 ns
check-row-gaps         pass    634 rows, 40,519 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset
check-scan             pass    every chain shifts its pattern, no wrong or unknown bit
check-bist-netlist     fail    BENCH FAIL from unknown registers (listed)
views                  pass    slow model within 19 ps of flat timing
=====================  ======  ==================================================

check-bist-netlist fails as before and as listed in signoff/pending.

After the run, the stricter copy of the kit's antenna deck that sign-off's
notes give for macro inputs (a diode counts only where it is drawn, not the
deck's own allowance) ran on the final GDS in 45 minutes with KLayout and
reported no marker in any of its 31 rules. It is not part of ``make
signoff``.

Not run: the four-state testbench runs (``make bench-four-state``) on the
new scenes, except ahb and host_reset, which passed there.
