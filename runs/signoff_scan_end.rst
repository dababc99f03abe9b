Sign-off of the 20-entry run queue layout
=========================================

The whole ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on a
clean checkout of ea8cea1, the second layout of run record ``layout_7``
(20-entry run queues, channel blockage under the front accumulator, timing
models written with the joint inputs off). Sign-off took about 64 minutes.

Verdict::

    SIGNOFF FAIL elbaite_dvm (not signed off): 26 passed; failed: crossings; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The failing line::

    fail synchroniser/u_ahb.bist_req: u_core_control.bist_busy to u_ahb.u_live_sync.stage_1[0]: stage 1 of 2 (u_ahb.u_live_sync.stage_1[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_ahb.u_live_sync.stage_2[0]

drc was open on TM2.c alone, as listed. The figures of this run: setup
+0.487 ns, hold +0.059 ns, power 40.717 mW, 66,319 cells after synthesis,
1.8501e6 um2 of cell area (sign-off's figure). Mutants 26 of 30 and 18 of 20, the same
survivors as in run record ``signoff_closing``.

Own checks: floorplan, row gaps, TopMetal2, unknown outputs, scan shift,
BIST on the routed netlist, both run-queue scenes, the reset sweep and the
views (every check of them, the slow models within 10 ps of flat timing)
passed. check-clocks failed: the macro branch spread 0.116 ns at the fast
corner, against at most 0.1 ns.

Cause and fix
-------------

The stitching script keeps a synchronizer's first stage off the end of a
chain, by a name test that wanted a bracket or the end right after
``stage_1``. The database keeps the bus bit as ``stage_1\[0\]``, so the test
missed it, and so did the same test in the floorplan check. Both now take an
optional backslash there (efe16f9). The corrected floorplan check, run on
this placement, fails on chain 4 (ending on a synchronizer's first stage).

The layout of efe16f9 (run record ``layout_7``, third run) ends chain 4 on
``u_ahb.u_core_ready_sync.stage_2``. Its whole sign-off was started and
stopped after 22 minutes, once 23 checks had passed, crossings among them
(11 of 11 items), because its clock report already failed check-clocks:
macro branch spread 0.107 ns slow and 0.123 ns fast. At the fast corner the
two wheel SRAMs' clock pins came 0.04 to 0.08 ns after the other eleven
macros (0.577 to 0.620 ns), behind one branch net of 2,453 um with four
loads. The macro branch is the subject of the next layouts.

The log of this run is partly overwritten: a sign-off of the same folder
name, stopped earlier (55f8f46), went on to its own checks, which wrote
into the same log file before they failed on the folder's removal. The
sign-off's and own checks' own logs in the build folder are whole.
