=================
Integration notes
=================

Elbaite-DVM is delivered as one flat hard block, ``elbaite_dvm``, for a
chip whose pad ring abuts its west, north and east edges. These notes give
what the top level needs to place, feed, clock, reset, test and constrain
it. The ports, registers and their timing are in the interface
specification.

Unless a line names another source, every figure below is of the layout
of release 2.0, built from a clean checkout of commit a9efffd; commit
6ed40c2 builds the same DEF byte for byte. Sign-off figures are from the
whole sign-off of 6ed40c2, run record signoff_release_2_0, layout figures from
the flow's reports of that layout, and view figures from ``make views`` on
it. Release 2.0 is a new layout of a smaller netlist with release 1.2's
function, in the same die and core, with the same pins and supply taps,
which the views check compares with release 1.2's abstract. A chip that
holds release 1.2 refreshes the timing models, the parasitics, the
netlists, the constraints and its power figures from release 2.0's views,
and keeps the placement, the pin connections and the supply drops of the
block.

Outline and pins
================

* The outline follows from the synthesized area at scan size at 53%
  utilization and 1.6:1. At RTL freeze (commit 830c142) the core is
  2,794.08 x 1,746.36 um inside a die of 2,814.24 x 1,769.04 um, and this
  outline is frozen.
* Every one of the 274 signal pins is on the south edge, in the port order
  of the interface specification, with bus bits from bit 0 westward. The
  pins stand on a 10.08 um pitch, alternately on Metal2 and Metal4 (137
  each), and each shape is 0.2 um wide and 0.72 um deep from the die edge.
* ``make views`` writes the pin table ``pin_order.csv`` from the layout,
  with each pin's name, interface, direction, layer and x position (centre
  of the shape), west to east. The groups are:

====================  =====  ================  ==============  ==============
Interface             Pins   First to last     First x (um)    Last x (um)
====================  =====  ================  ==============  ==============
front stream          18     fs_valid to       31.200          202.560
                             fs_conf[7]
rear stream           18     rs_valid to       212.640         384.000
                             rs_conf[7]
core clock and reset  2      core_clk,         394.080         404.160
                             core_rst_n
valve word            129    vw_valid to       414.240         1,704.480
                             vw_mask[127]
AHB-Lite              89     hclk to irq       1,714.560       2,601.600
test                  18     test_mode to      2,611.680       2,783.040
                             scan_out[7]
====================  =====  ================  ==============  ==============

* Signals are routed on Metal1 to Metal5 only. Nothing of the block is drawn
  on TopMetal2, which belongs to the chip.

Supply
======

* The grid uses Metal1 rails, horizontal Metal5 straps and vertical
  TopMetal1 straps of 10 um at a 45 um pitch. Each SRAM has a Metal5 macro
  grid over its Metal4 supply pins.
* VDD and VSS each have five taps, the block's only supply pins. Each is a
  10 x 10 um square of TopMetal1 at the north edge (y from 1,759.04 to
  1,769.04 um) on the end of one strap, near 0.1, 0.3, 0.5, 0.7 and 0.9 of
  the width, with VSS on the strap east of VDD. The chip's TopMetal2 grid
  drops its vias onto these taps only.

====  ===============================================
Net   Tap centres, x (um)
====  ===============================================
VDD   269.58, 854.58, 1,394.58, 1,979.58, 2,519.58
VSS   292.08, 877.08, 1,417.08, 2,002.08, 2,542.08
====  ===============================================

* The taps are the feed points of the block's static IR analysis. The
  specification's limit is 2% at 1.25 times the densest scene's power, which
  is 1.6% at that power, since static drop is linear in current. The
  densest scene is the workload's front line 12, where both views carry 256
  runs and every compare lane is busy: the head's layout (commit 015b28e,
  not a release) draws 77.41 mW there at the typical corner, with 0.476%
  (5.71 mV, VSS) on the worst rail (signoff_write_back). Release 2.0's
  0.303% at 42.41 mW (signoff_release_2_0) was taken over front line 3,
  where the lanes are busy in about half their clocks, and is not its
  densest scene's figure. The chip adds this drop to that of its own grid
  up to the taps, and refreshes its power figures for the block.
* TopMetal2 is left free over the whole block for the chip's grid, and the
  abstract blocks every other layer. The kit's rule TM2.c asks for a global
  TopMetal2 density of at least 25%. The block alone fails it, the one rule
  of the kit's decks that failed in signoff_release_1_2, and it is met only when
  the chip fills TopMetal2 over the block.

Clocks
======

==========  ==========================  ===========================
Clock       Functional mode             Test (test_mode = 1)
==========  ==========================  ===========================
core_clk    136.0 MHz (7.352 ns)        25 MHz (40 ns), every
                                        register
hclk        50 MHz (20 ns),             clocks nothing
            asynchronous to core_clk
==========  ==========================  ===========================

* In test the fabric clock mux clocks the hclk registers from core_clk, so
  one clock shifts all eight chains and no lock-up latches are needed.
* Each clock has its own tree. The register arrivals of core_clk spread by
  0.212 ns at the slow corner, around a mean insertion delay of 2.253 ns,
  and the SRAM clock pins lead that mean by 0.920 ns, within 0.024 ns of
  each other at the slow corner and 0.018 ns at the fast one (check-clocks
  in signoff_release_1_2, as in signoff_release). The
  chip balances its tree against the insertion delays that the timing models
  give (Hand-off views).

Resets
======

===========  ===========================  ======================================
Reset        Release                      Minimum length
===========  ===========================  ======================================
core_rst_n   asynchronous, through the    4 core_clk cycles, hclk need not run
             block's two-stage
             synchronizer
hresetn      synchronous to hclk, by the  8 hclk cycles (160 ns), with core_clk
             fabric, used directly        running
===========  ===========================  ======================================

* Both are active low and assert asynchronously. At power-up both are held
  together, each for its own minimum.
* They may be released in either order. After core_rst_n the synchronizer
  holds the core for two more core_clk edges, and the core then clears the
  wheel (256 core clocks) and sets STATUS.CORE_READY. After hresetn the
  slave takes a transfer in the first hclk cycle. The host's first command
  therefore waits for CORE_READY, and a command before it gets ERROR.
* hresetn alone never disturbs a running core, and core_rst_n alone leaves
  the settings holding register and the AHB side. What each reset clears is
  in the specification, section Resets.
* In test_mode the core release synchronizer is bypassed, so the tester
  drives the core's reset directly through core_rst_n.

Test
====

Scan uses the ports test_mode, scan_en, scan_in[7:0] and scan_out[7:0], and
core_clk alone.

1. Hold core_rst_n and hresetn high and set test_mode to 1 for the whole
   test.
2. Shift with scan_en at 1 and core_clk at its test rate. scan_en also opens
   every clock gate through its test enable.
3. Capture with scan_en at 0 for one or more core_clk pulses at the same
   rate, with the functional inputs applied and the outputs observed.
4. Shift out while the next pattern shifts in.

Chain i runs from scan_in[i] to scan_out[i].

=======  ==========  =================
Chain    Flip-flops  Of them on hclk
=======  ==========  =================
0, 1     2,172 each  0
2        2,172       86
3        2,172       314
4        2,172       601
5        2,172       551
6        2,172       241
7        2,172       0
=======  ==========  =================

The chains hold all 17,376 functional flip-flops, stitched by location
(scan chain report of the layout). A full load takes 2,172 shifts, or
86.88 us. The spare flip-flops and the SRAMs are not in the chains, and the
SRAMs are tested by the block's BIST below. ``make check-scan`` shifts a
pattern through every chain of the routed netlist (signoff_release_1_2).

BIST and settings commit
========================

Both run over AHB-Lite with word transfers. The registers used are:

=======  ===========  ===================================================
Address  Register     Bits used here
=======  ===========  ===================================================
0x000    SETTINGS[n]  words 0 to 23 at 0x000 + 4n
0x200    CTRL         [0] COMMIT, [3] BIST_START, [8] QUIESCE
0x204    STATUS       [0] CORE_READY, [1] CFG_NEEDED, [2] COMMIT_BUSY,
                      [4] QUIESCED, [5] BIST_BUSY
0x208    INT_STATUS   [0] COMMIT_DONE, [2] BIST_DONE, written 1 to clear
0x20C    INT_ENABLE   same bits, each enables irq
0x210    BIST_RESULT  [12:0] FAIL, one bit per macro, [16] DONE, [17] PASS
=======  ===========  ===================================================

A CTRL write is checked as a whole, and if any part is refused it gets
ERROR and changes nothing (interface specification, CTRL).

BIST, from a running or idle core:

1. Write CTRL = 0x100 (QUIESCE). Wait for STATUS.QUIESCED, which the core
   raises within 16 core clocks.
2. Write CTRL = 0x108 (QUIESCE kept, BIST_START). It gets ERROR unless the
   core is quiesced and no commit, snapshot or BIST is busy.
3. Wait for INT_STATUS.BIST_DONE, or for STATUS.BIST_BUSY to fall. March C-
   runs on every SRAM in parallel in about 2,600 core clocks.
4. Read BIST_RESULT. PASS means DONE with every FAIL bit 0. The FAIL bits
   follow the order of the interface specification, section BIST_RESULT.
5. Write CTRL = 0x000 to leave quiesce. The core re-initializes as after
   core reset, keeps its counters, sets CFG_NEEDED and ignores the streams
   until a commit lands.

Settings commit:

1. Wait for STATUS.CORE_READY.
2. Write the settings words 0 to 23. A write while STATUS.COMMIT_BUSY is set
   gets ERROR.
3. Write CTRL = 0x001 (COMMIT, QUIESCE clear). It gets ERROR while
   COMMIT_BUSY, QUIESCE or BIST_BUSY is set.
4. Wait for INT_STATUS.COMMIT_DONE, or for COMMIT_BUSY to fall. The core
   runs a copy step of 24 core clocks, and waits up to one line first if
   units are still applying the previous commit.
5. The commit has landed, CFG_NEEDED is clear and every unit holds the new
   settings. In a running stream the core waits after the copy for the next
   front line start (front line L). The front labeler, correlator, fusion
   and valve scheduler apply at front line L + 1, which APPLY_LINE reports,
   and the rear labeler at its first accepted rear line start at least one
   clock after that of front line L.
   On a core that accepts no stream every unit applies when the copy ends.

While a stream stops in mid-run with a commit pending, COMMIT_BUSY stays
set, because a unit of that view cannot reach its apply point. In release
1.1 only core_rst_n ends that state. Release 1.2 (PARAMS bits [15:8] read 2)
lets the host end it:

1. Write CTRL = 0x100 (QUIESCE). Release 1.2 accepts it with COMMIT_BUSY
   set. The core stops both streams and the commit lands whole within 40
   core clocks of the core seeing QUIESCE.
2. Wait for STATUS.QUIESCED and for COMMIT_BUSY to fall (or
   INT_STATUS.COMMIT_DONE). Clearing QUIESCE before then gets ERROR.
3. Write CTRL = 0x000. The core re-initializes and sets CFG_NEEDED.
4. Write CTRL = 0x001 to commit again (the settings words are kept, or
   write new ones first). The streams restart at front line 0 and rear
   line 0 once it lands.

Host software reads PARAMS first, and on release 1.1 keeps to core_rst_n.

Port budgets
============

``constraints/elbaite_dvm.sdc`` holds the modes func, shift and capture,
chosen by the variable SDC_MODE, or SIGNOFF_MODE when sign-off reads it.
Each budget is an external delay that counts from the mean clock arrival at
the block's registers. Every minimum delay is 0, inputs are driven by
sg13g2_buf_4 and the clocks by sg13g2_buf_8, and every output drives 20 fF,
the valve word 30 fF.

====================================  ============================  ===================
Ports                                 func                          shift and capture
====================================  ============================  ===================
fs_*, rs_* (input)                    2.9 ns on core_clk            16 ns on core_clk
vw_valid, vw_mask (output)            4.0 ns on core_clk            16 ns on core_clk
hresetn, hsel, haddr, htrans,         10 ns on hclk                 16 ns on core_clk
hwrite, hsize, hwdata, hready
hrdata, hreadyout, hresp, irq         9 ns on hclk                  16 ns on core_clk
core_rst_n                            at most one core_clk period   16 ns on core_clk
                                      to its synchronizer, no hold
                                      check
scan_in (input), scan_out (output)    2.941 ns on core_clk          16 ns on core_clk
test_mode, scan_en                    held at 0 and 0               held at 1 and 1 in
                                                                    shift, 1 and 0 in
                                                                    capture
====================================  ============================  ===================

The scan ports' budgets are 40% of the core_clk period in every mode. The
two clocks' crossings are bounded to one core_clk period in func and have no
hold check. Every mode met setup and hold at the slow and fast corners in
signoff_release_2_0, with at least +1.030 ns of setup and +0.089 ns of hold.

Spare cells
===========

308 groups of spare cells stand in the rows: 294 on a grid of 115.9 um over
the core, and 14 more near cells that the grid leaves out of reach. Every
standard cell is within 134.0 um of a group, against 150 um asked, and the
groups take 35,765 um2, 1.99% of the cell area (spare-cell report of the
final stage). Group n is a row of abutted cells named ``spare_n_ROLE``:

==============  =================  ==========================================
Role            Cell               Connection
==============  =================  ==========================================
low_gates       sg13g2_tielo       ties every input of the four gates low
low_flop        sg13g2_tielo       ties D, SCD, SCE and RESET_B low
nand            sg13g2_nand2_1     inputs tied, output open
nor             sg13g2_nor2_1      inputs tied, output open
inverter        sg13g2_inv_1       input tied, output open
mux             sg13g2_mux2_1      inputs tied, output open
flop            sg13g2_sdfrbpq_1   clocked from the core_clk tree, held at 0
==============  =================  ==========================================

The gates and ties are dont_touch, and the flop is not, so that the tree
builder reaches it. Their places are those of the ``spare_*`` instances in
the DEF. A metal-only change takes the gates of the nearest group off their
tie net, connects them to the nets of the change and reroutes only the
touched nets, with every cell in place, so that only metal and via masks
change. A spare flop used so needs its RESET_B on a reset net and stays out
of the scan chains. The views are then written again from the changed
layout.

Release 1.2 was such a change on release 1.1's layout (release note,
Release 1.2). Release 2.0 is a new layout, and none of its groups is used.

Hand-off views
==============

``make views`` writes the views from the final layout into
``build/flow/views/``. Another layout or folder is given by VIEWS_LAYOUT,
VIEWS_DEF, VIEWS_GDS and VIEWS_DIR. VIEWS_JOBS sets how many sessions run
at a time, each with NUM_CORES threads in the layout tool and one in the
timer. The run ends with the checks below,
which ``make check-views`` repeats on their own.

=====================================  ===========================================
File                                   Content
=====================================  ===========================================
``elbaite_dvm.gds``                    The layout with fill, decap and spare
                                       cells (copy of the flow's)
``elbaite_dvm.lef``                    Abstract with pins and obstructions
``pin_order.csv``                      Pin table, west to east
``elbaite_dvm.pg.v``                   Layout netlist, every cell, with VDD and
                                       VSS, for layout checks
``elbaite_dvm.v``                      Simulation netlist, without the
                                       physical-only cells or supplies
``elbaite_dvm_func_CORNER.lib``        Timing model of the functional mode
``elbaite_dvm_test_CORNER.lib``        Timing model of scan shift and capture
``elbaite_dvm_CORNER.spef``            Parasitics
``elbaite_dvm_MODE.sdc``               Constraints of func, shift and capture
=====================================  ===========================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

How they are made
-----------------

* The abstract blocks every layer from Metal1 to TopMetal1 over the whole
  outline, so the chip reaches the block only at its pins. Signal pins are
  those of the DEF, and VDD and VSS have their five taps each.
* The pin table is written by query of the layout's pins, and its interface
  column follows the groups of the specification's pin order.
* The layout netlist holds every cell of the DEF. The simulation netlist
  leaves out the physical-only cells: fill and decap (the kit has no tap
  cells), the 181 antenna diodes and the 616 spare ties. The spare gates
  stay in it with undriven inputs and open outputs.
* The DEF holds six inner nets named after the scan inputs scan_in[2] to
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
  the top. The fast models rest on the SRAMs' fast view, which is
  characterized at -55 C against the cells' -40 C.
* The functional model is written from the func constraints. The test model
  is written from the shift constraints with scan_en released, so it holds
  the shift and the capture paths at the test rate and the arcs of scan_en
  itself.
  In it test_mode is 1 and hclk clocks nothing.
* The layout tool writes the models with its joint inputs off
  (``tools/views_timer.tcl``), so that inputs of a gate that carry one
  signal are timed one by one, as the sign-off timer does. Its default
  times them as switching together, which made the slow models' hold of
  hsel, hready and htrans[1] 31 ps worse than flat timing on the layout of
  1a84212.
* Clocks are propagated through the built tree. The constraints are read
  with SDC_DRIVERS=0, which leaves out the port drivers, because a timing
  model may count the clock port's driver into every arc. The block's 5%
  derates are also left out, since the chip applies its own to the block's arcs.
* The constraint files are written per mode at the slow corner. Each port
  budget is tied to the register clock pin that the constraints chose on
  this layout, so the files need none of the project's own procedures. They
  serve flat timing of the block, with the netlist and parasitics.

What they are checked for
-------------------------

* The GDS must equal the final GDS byte for byte.
* The abstract is read back by the layout tool. Its size, pin names,
  directions, shapes and order along each edge must equal the DEF,
  VDD and VSS must have exactly five shapes each on TopMetal1 at the north
  edge, and TopMetal2 must be free of obstructions.
* The pin table must list every signal pin of the DEF once, with the DEF's
  direction, layer and x position, in order of x. Its order must equal the
  port order of the interface specification's Ports table, and each
  interface must form one run along the edge.
* The layout netlist must have every component of the DEF, master by master,
  and every port with the supplies. The simulation netlist must have the
  signal ports and the DEF's count of every other cell, and link in the
  timer without a message.
* Each constraint file must load on the netlist without a message and hold
  its mode's clocks and case analysis.
* Each parasitics file must load against the netlist without a message and
  leave no driver with a load unannotated.
* Each model must be read by the timer without a message, have every port
  of the DEF and the supply pins, a clock-to-output arc on every output,
  and setup and hold arcs on every input. The exceptions in the functional
  model are test_mode and scan_en (held at 0), htrans[0] (read by no
  register) and the hold arc of core_rst_n (removal is left to its
  synchronizer). In the test model they are test_mode, hclk and htrans[0],
  and scan_en, every scan_in and every scan_out must have their arcs on
  core_clk.
* Each model is compared with flat timing of the same layout in its own
  mode and corner, the layout netlist with that corner's parasitics, at
  zero clock and input slew and no external load. Clock-to-output arcs
  (from the tables' first points, and from the model timed as an instance
  in a wrapper) and the clock tree latency must agree within 1%. Each
  input's setup and hold slack, from an ideal clock edge at the block's pin,
  may be at most 10 ps better in the model than flat, a fifth of the
  0.05 ns hold uncertainty, because a better slack would hide a miss at the
  chip. It may be at most 25 ps worse, which costs margin only, since the
  layout tool's timer, which writes the models, and the timer of the flat
  reference take slightly different delays from the same netlist and
  parasitics.
* The slow, typical and fast values of every clock-to-output arc and clock
  tree latency must fall in that order in each model.

``make check-views-fault`` runs the check on a copy of the views in which
two pins of the pin table, fs_class[3] and fs_class[4], have swapped names,
and the first table of irq's clock-to-output arc in the slow functional
model is 0.2 ns later. It passes only when the check fails on exactly those
two items.

Results on the release layout
-----------------------------

``make views`` ran in release 2.0's sign-off (signoff_release_2_0) on the
release layout, with three sessions at a time, and every check passed. The
abstract equals release 1.2's in its 276 pins, 284 port rectangles, taps
and size (``releases/release_1_2_abstract.txt``). ``make check-views-fault``
was not run on these views; on release 1.2's it failed exactly on its two
planted faults.

The models' own figures and their largest gaps to flat timing, each
within its bound, are:

=====  ======  ===============  ===============  ============  ============  =======  ======
Model  Corner  Clock-to-output  Clock-to-output  core_clk      hclk          Arrival  Slack
               latest (ns)      earliest (ns)    latency (ns)  latency (ns)  gap      gap
=====  ======  ===============  ===============  ============  ============  =======  ======
func   slow    10.512           2.591            2.455         1.923         +25 ps   +1 ps
func   typ     6.171            1.604            1.539         1.214         +13 ps   +2 ps
func   fast    3.819            1.048            1.029         0.795         +2 ps    +1 ps
test   slow    11.081           2.782            2.466         none          +23 ps   +1 ps
test   typ     6.530            1.750            1.560         none          +14 ps   +2 ps
test   fast    4.062            1.157            1.033         none          +2 ps    +1 ps
=====  ======  ===============  ===============  ============  ============  =======  ======

The arrival gaps are of hrdata and vw_mask outputs timed as an instance.
The slack gaps are of AHB-Lite inputs (hwdata), a plus sign better in the
model than flat. From an ideal clock edge at the block's pin, a functional
input needs up to 1.841 ns of hold at the slow corner and 0.779 ns at the
fast corner, because the clock reaches the registers that much later.

The spare cells' 1,540 unused outputs have no wire and so no parasitics. A
fast model written with both corners loaded was 265 ps (8.2%) slower
than flat timing on hrdata[2] and failed the check.
