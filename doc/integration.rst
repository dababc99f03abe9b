=================
Integration notes
=================

Elbaite-DVM is delivered as one flat hard block, ``elbaite_dvm``, for a
chip whose pad ring abuts its west, north and east edges. These notes give
what the top level needs to place, feed, clock and constrain it. The ports,
registers and their timing are in the interface specification.

Outline and pins
================

* The outline follows from the trial synthesis at 53% utilization and 1.6:1.
  The current core is 2,780.16 x 1,738.80 um inside a die of
  2,800.32 x 1,761.48 um (run record ``r01_trial_synthesis``). It is frozen
  at RTL freeze and will change until then.
* Every signal pin is on the south edge, west to east: front stream, rear
  stream, core_clk and core_rst_n, valve word, AHB-Lite, test. Pins are on
  Metal2 and Metal4.
* Signals are routed on Metal1 to Metal5 only. Nothing of the block is drawn
  on TopMetal2, which belongs to the chip.

Supply
======

* The grid uses Metal1 rails, horizontal Metal5 straps and vertical
  TopMetal1 straps of 10 um at a 45 um pitch. Each SRAM has a Metal5 macro
  grid over its Metal4 supply pins.
* VDD and VSS each have five pins on TopMetal1 at the north edge, near 0.1,
  0.3, 0.5, 0.7 and 0.9 of the width, VSS east of VDD. The chip's TopMetal2
  grid must drop vias onto these pins only. They are the feed points of the
  block's IR analysis, whose limit is 1.6% at the densest scene's power (2%
  at 1.25 times that power).

Clocks and resets
=================

* core_clk is 136.0 MHz and hclk 50 MHz, asynchronous to each other. In test
  (test_mode = 1) the fabric domain is clocked from core_clk through the test
  clock mux, so scan shift and capture use core_clk alone at 25 MHz.
* core_rst_n is asynchronous and is released inside the block through a
  synchronizer. hresetn must be released synchronously to hclk, as AHB-Lite
  requires, because the block uses it directly.
* The minimum reset lengths and the behaviour of each reset alone are in the
  specification, section Resets.

Constraints and views
=====================

* ``constraints/elbaite_dvm.sdc`` holds the modes func, shift and capture,
  chosen by the variable SIGNOFF_MODE. Port budgets count from the mean clock
  arrival at the registers: the classifier streams have 2.9 ns of input
  delay, the valve word 4.0 ns of output delay on a 30 fF load, and AHB-Lite
  10 ns in and 9 ns out.
* The layout flow builds the GDS with fill and a DEF of the final layout.
  The other hand-off views (LEF, Liberty for each corner, netlist, SPEF) do
  not have make targets yet, and nothing is a release until sign-off passes.
  The README lists what is still open.

Test
====

* Eight scan chains from scan_in[i] to scan_out[i], balanced to within one
  flip-flop, stitched by location. Shift with test_mode = 1 and scan_en = 1.
* The 13 SRAMs are tested by the block's own BIST controller over AHB-Lite,
  from a quiesced core. The SRAMs are not in the scan chains.
