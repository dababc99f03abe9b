Second whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on the layout
built from commit 2b3b959 (run record ``layout_4``, with the diodes of that
commit) and RTL freeze 830c142. It started at 00:37 and the sign-off part
ended after 80 minutes with SIGNOFF OPEN: 27 checks passed, mutants and drc
are open and listed in signoff/pending, and record wrote the first row of
runs/signoff.csv. The project's own checks then ran: eight passed and one,
listed, failed.

Sign-off
--------

::

    PASS  lock, design, size, structure, placement, bench, antenna, equiv
    PASS  crossings, parasitics, electrical, corners, slack (63 of 63)
    PASS  coverage, grid, exceptions, constrained, clocks, sdc, macros
    PASS  gatesim (24 of 24), power, rtl, ir, lvs, routing, goals
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  drc          fail rule/TM2.c: Min. global TopMetal2 density 25.00 %
    N/A   rebuilt, frozen, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    note: the runs took 119 s in all; over 40 s makes gatesim and mutants slow
    figures: synth_cells=63027 power_mw=32.954 setup_slack_ns=0.43977
             hold_slack_ns=0.018378 cell_area_um2=1.7786e+06

=========  ===============  ==========  =========
Mode       Corner           Setup (ns)  Hold (ns)
=========  ===============  ==========  =========
func       slow_1p08V_125C  +0.440      +0.289
func       fast_1p32V_m40C  +2.624      +0.051
shift      slow_1p08V_125C  +14.778     +0.230
shift      fast_1p32V_m40C  +20.616     +0.018
capture    slow_1p08V_125C  +14.778     +0.230
capture    fast_1p32V_m40C  +20.616     +0.018
=========  ===============  ==========  =========

Other figures of the run: IR drop 0.209% (2.5 mV) on the worst rail at the
workload's 32.95 mW, line coverage 99.6% and branch coverage 96.3%, control
mutants 18 of 20, 63,027 cells after synthesis (57,753 logic cells, 17,001
registers), 84,192 placed cells, utilization 57.7%, clock skew 0.247 ns and
port skew 0.125 ns as sign-off counts them. Every rule of the kit's main and
extra decks passes but TM2.c, which the block leaves to the chip; the
global density rules M2.j and M3.j now pass.

The five mutants that survive are those of the verification plan's
Mutation survivors table. The worst hold slack, +0.018 ns in shift and
capture at the fast corner, is thin. It is the path from a core snapshot
register to its fabric status register (u_core_control.g_snapshot[3] to
u_ahb.g_status[3]), which only the test modes time, with both on core_clk.

Own checks
----------

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
check-floorplan        pass    utilization 55.0% at placement, 8 chains of 2,125
                               and 2,126 flops, 17,001 scan flops
check-clocks           pass    register skew 0.219 ns slow, insertion 2.375 ns,
                               macro advance 1.011 ns
check-row-gaps         pass    634 rows, 39,787 gaps, none empty
check-topmetal2        pass    no TopMetal2 shape
check-no-x             pass    no control output unknown after reset
check-scan             pass    every chain shifts its pattern, no wrong or unknown bit
check-bist-netlist     fail    BENCH FAIL from unknown registers (listed)
views                  pass    slow model within 19 ps of flat timing
=====================  ======  ==================================================

check-bist-netlist fails as listed in signoff/pending: the four-state
simulation of the routed netlist from unknown registers cannot resolve a
gate that ORs a bit with its own complement in the correlator's retirement
limit, so STATUS bit 8 reads X. Run from zeros and from random starts, the
same run passes and reports all 13 macros good.

Not run in this session: the strict copy of the kit's antenna deck on the
GDS, and the four-state testbench runs (`make bench-four-state`).
