=================
Integration notes
=================

Elbaite-DVM is delivered as one flat hard block, ``elbaite_dvm``, for a
chip whose pad ring abuts its west, north and east edges. These notes give
what the top level needs to place, feed, clock and constrain it. The ports,
registers and their timing are in the interface specification.

Outline and pins
================

* The outline follows from the synthesized area at scan size at 53%
  utilization and 1.6:1. At RTL freeze (commit 830c142) the core is
  2,794.08 x 1,746.36 um inside a die of 2,814.24 x 1,769.04 um, and this
  outline is frozen.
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
* The layout flow builds the GDS with fill and a DEF of the final layout,
  and ``make views`` writes the other hand-off views (below). Nothing is a
  release until sign-off passes, and the README lists what is still open.

Hand-off views
==============

The views are written from the routed database by ``make views`` into
``build/flow/views/`` (another layout or folder is given by VIEWS_LAYOUT,
VIEWS_DEF and VIEWS_DIR). The run takes about two minutes and ends with the
checks below, which ``make check-views`` repeats on their own.

================================  =============================================
File                              Content
================================  =============================================
``elbaite_dvm.lef``               Abstract with pins and obstructions
``elbaite_dvm.gds``               The layout, with fill (copy of the flow's)
``elbaite_dvm.v``                 Netlist without supply pins
``elbaite_dvm.pg.v``              Netlist with VDD and VSS
``elbaite_dvm_CORNER.lib``        Timing model for each corner
``elbaite_dvm_CORNER.spef``       Parasitics for each corner
``elbaite_dvm_MODE.sdc``          Constraints of func, shift and capture
================================  =============================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

How they are made
-----------------

* The abstract blocks every layer from Metal1 to TopMetal1 over the whole
  outline, so the chip reaches the block only at its pins. Signal pins are
  those of the DEF. VDD and VSS have five pins each on TopMetal1, as in
  Supply.
* The netlists leave out the fill and decap cells, which have no signal pin.
  The DEF holds six inner nets named after the scan inputs scan_in[2] to
  scan_in[7], whose ports drive other nets. In Verilog such a name would
  mean the port, so these nets are renamed net_scan_in_2\_ to
  net_scan_in_7\_ in the netlists, the parasitics and the timing models.
* Parasitics are extracted once with the flow's extraction rules, which give
  the typical file. The kit's own minimum and maximum rules put this
  layout's wire capacitance 12% and its resistance 11% on either side of
  their nominal. The slow and fast files therefore carry the same values
  with C_UNIT and R_UNIT scaled by 1.12 and 1.11, and by 0.88 and 0.89.
* Each timing model is written in a session of its own with only that
  corner's libraries and parasitics loaded. With several corners loaded,
  the fast model takes delays of the slow corner and hides hold misses at
  the top.
* The models are of the functional mode, with clocks propagated through the
  built tree. The constraints are read with SDC_DRIVERS=0, which leaves out
  the port drivers, because a timing model may count the clock port's
  driver into every arc. Our 5% derates are also left out, since the chip
  applies its own to the block's arcs.
* The constraint files are written per mode at the slow corner. Each port
  budget is tied to the register clock pin that the constraints chose on
  this layout, so the files need none of the project's own procedures.

What they are checked for
-------------------------

* The abstract is read back by the layout tool. Its size, pin names,
  directions, shapes and order along each edge must equal the DEF, and
  TopMetal2 must be free of obstructions.
* Both netlists must have the DEF's ports and, for every cell with a signal
  pin, the DEF's count.
* Each model must be read by the timer without a message, have every port
  of the DEF and the supply pins, a clock-to-output arc on every output,
  and setup and hold arcs on every input. The exceptions are test_mode and
  scan_en (held at 0), htrans[0] (read by no register) and the hold arc of
  core_rst_n (removal is left to its synchronizer).
* Each model's clock-to-output arcs and clock tree latency, at zero clock
  slew and no external load, must agree within 1% with flat timing of the
  netlist and that corner's parasitics. This holds both for the first
  point of each table and for the model timed as an instance in a wrapper.
  The slow, typical and fast values must fall in that order for every
  output.
* Each parasitics file must load against the netlist without a message and
  leave no driver with a load unannotated.

For the layout of 5510e66 every check passes (``make signoff`` of
2026-12-26, run record signoff_third). The spare cells' 1,545 unused
outputs have no wire and so no parasitics. A fast model that we wrote with
both corners loaded was 265 ps (8.2%) slower than flat timing on hrdata[2]
and failed the check.

=========  ===============  ===============  ============  ============  ==========
Corner     Clock-to-output  Clock-to-output  core_clk      hclk          Widest gap
           latest (ns)      earliest (ns)    latency (ns)  latency (ns)  to flat
=========  ===============  ===============  ============  ============  ==========
slow       10.177           2.278            2.576         1.588         +19 ps
typ        5.900            1.388            1.596         1.004         +9 ps
fast       3.627            0.895            1.030         0.664         +2 ps
=========  ===============  ===============  ============  ============  ==========

The models carry no arcs for the test modes. Scan shift and capture can be
timed flat with the netlist, the parasitics and the shift and capture
constraint files.

Test
====

* Eight scan chains from scan_in[i] to scan_out[i], balanced to within one
  flip-flop, stitched by location. Shift with test_mode = 1 and scan_en = 1.
* The 13 SRAMs are tested by the block's own BIST controller over AHB-Lite,
  from a quiesced core. The SRAMs are not in the scan chains.
