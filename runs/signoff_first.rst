First whole sign-off
====================

The whole sign-off ran (``signoff run signoff/elbaite_dvm.toml -j 8``)
once, on the layout built from commit 432465a: the routed design of run
``fill_density`` with the spare tie nets renamed. It started at 19:56 and
it ended after 72 minutes with SIGNOFF FAIL: 25 checks passed, and
mutants, structure, crossings, drc and record failed.

Results
-------

::

    PASS  lock, design, size, placement, antenna, grid, equiv
    FAIL  structure    fail undriven: port_buffer_scan_in_2.A ... (6)
                       fail drivers: scan_in[2] ... scan_in[7]
                       fail unread_input: htrans[0]
    FAIL  crossings    fail unlisted/func: 1466 crossings with no [[crossing]] entry
    PASS  parasitics, electrical, corners, slack (63 of 63), bench (16 of 16)
          note: the runs took 117 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage, exceptions, clocks, constrained, sdc, macros, power
    PASS  rtl          note: not a full proof: 1 of 53320 compare points rest on
                       20000 random cycles (u_fusion.decision_reject)
    PASS  ir           VDD 0.21 %, VSS 0.18 % (limit 1.6 %)
    PASS  lvs          the kit's SRAMs as black boxes
    PASS  gatesim (24 of 24), routing (6 of 6)
    FAIL  mutants      fail all: 60 % (at least 85), 18 of 30 caught
                       the control draw of 20 passed
    FAIL  drc          fail rule/M2.j: Min. global Metal2 density 35.00 %
                       fail rule/M3.j: Min. global Metal3 density 35.00 %
                       fail rule/TM2.c: Min. global TopMetal2 density 25.00 %
    PASS  goals        bench_objects_per_line 136 (at least 136)
    ERROR record       runs/signoff.csv has no row for elbaite_dvm
    figures: power_mw=32.406 setup_slack_ns=0.64829 hold_slack_ns=0.025557
             cell_area_um2=1.7297e+06 core_area_um2=4.8341e+06

The twelve survivors of the first draw are listed in signoff/pending. Among
them: u_front_labeler.u_run_fifo.room stuck at 1, u_core_control.copy_index[2]
inverted, u_fusion.rear_low[9] stuck at 0, bit 2 of the rear-only skew term of
u_valve.target stuck at 0, u_correlator.claim_valid_delayed never reset, and
two line ring clock-gate enables stuck at 1. None is answered yet; each needs
a test that shows it, and the bench's run time (117 s for twelve runs) made
this check take 54 minutes.

The worst hold slack over every mode and corner is +0.026 ns (the figure
hold_slack_ns). The first path of each timing report:

=========  ===============  ==============  =============
Mode       Corner           Setup (ns)      Hold (ns)
=========  ===============  ==============  =============
func       slow_1p08V_125C  +0.648          +0.453
func       fast_1p32V_m40C  +4.528          +0.128
shift      slow_1p08V_125C  +16.040         +0.315
shift      fast_1p32V_m40C  +20.765         +0.044
capture    slow_1p08V_125C  +16.040         +0.315
capture    fast_1p32V_m40C  +20.765         +0.044
=========  ===============  ==============  =============

Diagnosis and fix
-----------------

- structure: the flow's port buffers for the scan inputs left the port's
  name on the inner net, so the written netlist joined each port to its
  delay cell's output. htrans[0] is unread by design. Fixed in 7efe1bf (the
  net at the pin keeps the port's name) and listed under [[allow]].
- crossings: no crossing was listed yet. Every crossing now has an entry
  with its scheme and reason.

After the fix, ``signoff run ... -D layout=build/flow2 --only
structure,crossings`` on the layout rebuilt from 7efe1bf gave::

    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
          note: listed with a reason, and not verified: other/u_ahb.g_holding[*].g_bit[*].g_used.stored

Every rule of the kit's main and extra decks passed but the three global
density rules. TopMetal2 belongs to the chip, so the block draws none and
cannot meet TM2.c; that item stays open for the chip level. Metal2 and
Metal3 need more fill (run record fill_density). The run was made without
--record, so record has nothing to compare.

Not run: a whole sign-off of the layout of 7efe1bf.
