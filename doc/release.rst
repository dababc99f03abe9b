========
Releases
========

Release 2.0
===========

Release 2.0 of ``elbaite_dvm`` is the layout that ``make layout`` builds
from a clean checkout of commit a9efffd; the head at commit 6ed40c2 builds
the same DEF byte for byte, and its whole sign-off is run record
signoff_release_2_0. It is a new full layout of a smaller netlist
with exactly release 1.2's function, in release 1.2's die and core, with the
same pins in the same order and the same five TopMetal1 taps a rail. The
block is not signed off.

What changed and why
--------------------

Release 1.1's netlist filled 54.76% of the frozen core at scan size, over
the outline's 53.0%, because the labelers' run queues grew from 8 to 20
entries after RTL freeze. The chip's top level has placed the outline, so
the area is recovered inside it. Release 1.2's function was first merged
into the tree (4a89e57). Then, each measured at synthesis before it was
made (run record r02_area_recovery, design review, Release 2.0):

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Change
     - um2 at scan size
     - Commit
   * - synthesis at high effort
     - 16,090
     - 18f50fc
   * - the units load their active settings straight from the holding
       register, and their shadows and the settings bus go
     - 56,199
     - cd1a7d9
   * - the pair score's sums kept as nets, for the rtl proof
     - 239
     - 12824d7
   * - the run queue's tail word in a register of its own
     - 9,462
     - 266b8ae
   * - the merge pipeline's label cache read from run_label
     - 3,023
     - f5db4ff
   * - synthesis flat
     - 9,261
     - b4e56da

The netlist went from 1,639,585 to 1,545,311 um2 at scan size (cells by
unit) and 18,010 to 17,376 flops. Run queues of 16 entries were made and
withdrawn (416c17f, 0d64bf6), since the lockstep comparison with release
1.2 showed that the function changed. In the floorplan both labeler
accumulators moved 20 um away from the core edge, with a soft blockage in
each accumulator channel, because the new netlist's global route
overflowed round their outer ends (run record layout_8). The hold ECO now
extracts with the technology LEF's resistance (d6598d7).

Drop-in
-------

The die (2,814.24 x 1,769.04 um), the core, the 274 signal pins (names,
layers, shapes, positions and order) and the ten TopMetal1 taps are those
of release 1.2. The views check compares the new abstract with release
1.2's, listed from its LEF in releases/release_1_2_abstract.txt, and found
them equal. The top level refreshes the timing models, the parasitics, the
netlists and the power figures (integration notes), and keeps its
placement, pin connections and supply drops.

Function
--------

Release 2.0 keeps release 1.2's function at the ports and registers. Beside
the locked bench, cases and reset sweep, which pass unchanged, the lockstep
comparison (``make check-release-compare``) runs release 1.2's RTL beside
release 2.0's on the same random traffic, resets included, and compares
every output in every clock: five seeds of 1,000 lines pass. The run queue
with its tail register is proved equal to release 1.2's (``make
check-run-fifo-tail``). Interface version stays 2.

Sign-off
--------

The whole sign-off (``signoff/elbaite_dvm.toml``, which includes the
locked limits) of a clean checkout of 6ed40c2 ended SIGNOFF OPEN with 28
checks passed and drc open on the rule TM2.c alone, the ``tool:`` row that
signoff/pending lists (tried again with sign-off 1.6d, unchanged). Mutants
caught 26 of 30 in the main draw and 19 of 20 in control. Setup is met by
+1.030 ns (func, slow; release 1.2 +0.955 ns) and hold by +0.089 ns in
shift and capture and +0.110 ns in func (release 1.2 +0.089 ns), static IR
drop is 0.303% at 42.41 mW against a limit of 1.6%, LVS and antenna are
clean, and every other rule of the kit's decks passes on the GDS with fill.
The rtl check proves every compare point. The stricter copy of the kit's
antenna deck found no marker on the same GDS.

An earlier whole run of a9efffd ended SIGNOFF FAIL on mutants (25 of 30),
before the rq_peak scene, a better test for mutant 17, came in as sign-off's
extra bench (a7ad091, no change of RTL, constraints or layout scripts).

Every one of the project's own checks passed on the release layout (run
record signoff_release_2_0).

Release 1.2
===========

Release 1.2 of ``elbaite_dvm`` is the ECO layout that ``make signoff``
builds from a clean checkout of commit 96b53d7, and its figures are those of
run record signoff_release_1_2. It is release 1.1 with a metal-only change:
the same cells in the same places, with new connections on six spare gates
and one spare tie, and new wires and fill on Metal1 to Metal5. The block is
not signed off.

Function
--------

In release 1.1 a commit held by a stream stopped in mid-run keeps
COMMIT_BUSY set, QUIESCE is refused, and only core_rst_n ends that state.
In release 1.2:

* QUIESCE is accepted while COMMIT_BUSY is set, and the commit lands whole
  during the quiesce, within 40 core clocks of the core seeing QUIESCE;
* clearing QUIESCE gets ERROR while COMMIT_BUSY is set, as while BIST_BUSY
  is set;
* a commit that lands while the core re-initializes (after hresetn cleared
  QUIESCE in mid-commit) leaves CFG_NEEDED set;
* APPLY_LINE reads 0 after a commit ended by QUIESCE, unless the front
  units had applied before the quiesce, when it reads their apply line;
* PARAMS bits [15:8] read 2, so that host software can tell the releases
  apart.

The specification (Settings commit) gives both releases side by side, the
interface specification gives each meeting of the new request with the
others, and the integration notes give the host's procedure.

How it is built
---------------

At commit b5b1ea3 the frozen design (rtl/, tb/, tests/cases/, model/ and
flow/) rebuilt release 1.1's routed DEF exactly, and the RTL, bench, model
and cases of release 1.2 were patches in eco/, applied to a copy. There,
``make eco-layout`` synthesizes the copy, compares release 1.1's routed
netlist with it, applies the spare-cell edits, and makes them on release
1.1's final database, where only the touched nets are routed again and the
metal fill is drawn again. Decap and fill cells stay where they are. ``make
release-1.2`` extracts b5b1ea3 under build/releases/1.2, runs that build
and compares the ECO DEF's SHA-256 (run record release_rebuilds). The
patches have since been merged into the tree.

==========================  ==================  ================================
Change                      Spare cells         Connections
==========================  ==================  ================================
QUIESCE refusal             none                u_ahb._0303_/B2 to the
                                                complement of hwdata[8]
Commit through a quiesce    spare_163_low_flop  u_core_control._3710_/C tied low
CFG_NEEDED on a ready core  spare_163_mux       into u_core_control._3995_/B1
Interface version 2         spare_186_nor,      PARAMS select into _8223_/B
                            spare_185_mux,      and _8318_/B
                            spare_186_mux
APPLY_LINE 0 at a quiesce   spare_141_mux,      into u_core_control._3727_/A2
                            spare_142_mux       and the wait flag's D
==========================  ==================  ================================

No spare flop is used, so the scan chains are unchanged. The spare pool
after the ECO: 5 of 317 groups used, 1.94% of the cell area in unused
groups, and every cell within 142.4 um of an unused group (run record
eco_release_1_2).

Layers changed: the wires of 27 nets on Metal1 to Metal5 and Via1 to Via4,
and the metal fill on Metal1 to Metal5. Every layer below Metal1 (Activ,
GatPoly, Cont and the implants), TopMetal1 and TopMetal2 is unchanged.

Sign-off
--------

The whole sign-off of release 1.2's configuration (``signoff/elbaite_dvm_eco.toml``
at b5b1ea3, which includes the locked limits) ends SIGNOFF OPEN: 29 checks pass, the lock
of the specification's limits among them, and drc is open on the rule TM2.c
alone. The frozen check finds no change of ports, clock tree, placement,
base layers, pins, pin order or outline against release 1.1's routed DEF,
and no cell added, removed, resized or moved. equiv proves the ECO netlist
equal to the patched RTL's netlist. Setup is met by +0.955 ns (func, slow)
and hold by +0.089 ns in every mode, static IR drop is 0.306% at 41.65 mW
against a limit of 1.6%, LVS and antenna are clean, and every other rule of
the kit's decks passes on the GDS with fill. The stricter copy of the kit's antenna deck
found no marker on the same GDS.

Every one of the project's own checks passes on the ECO layout and the
patched copy (run record signoff_release_1_2).

Hand-off views
--------------

``make views`` wrote them from the ECO layout at b5b1ea3. The pins and
the supply taps are those of release 1.1, which the views check shows (the
abstract read back with its 274 signal pins and five taps a rail, and the
pin table in the specification's order). The integration notes describe
each view and its check.

* ``elbaite_dvm.gds``, the layout with fill, decap and spare cells;
* ``elbaite_dvm.lef``, the abstract, with the 274 signal pins and five VDD
  and five VSS taps on TopMetal1;
* ``elbaite_dvm_func_CORNER.lib`` and ``elbaite_dvm_test_CORNER.lib``,
  timing models of the functional and test modes at slow_1p08V_125C,
  typ_1p20V_25C and fast_1p32V_m40C;
* ``elbaite_dvm.pg.v``, the layout netlist, and ``elbaite_dvm.v``, the
  simulation netlist without physical-only cells;
* ``elbaite_dvm_CORNER.spef``, parasitics at the three corners;
* ``elbaite_dvm_func.sdc``, ``elbaite_dvm_shift.sdc`` and
  ``elbaite_dvm_capture.sdc``;
* ``pin_order.csv``, the pin order with interface, direction, layer and x.

Every check of the views passed on the release 1.2 layout. The widest gaps
of the models to flat timing were +13 ps on an arrival (hrdata[8], slow
functional model, through spare_185_mux) and -5 ps on a slack (setup of
hsel, typical functional model), and ``make check-views-fault`` failed the
faulty copy on exactly its two planted faults.

Release 1.1
===========

Release 1.1 is the layout of commit c6325a7, and its figures are those of
run record signoff_release. ``make release-1.1`` extracts that commit under
build/releases/1.1, rebuilds its layout and compares the DEF's SHA-256. The
run of record is ``make signoff`` on c6325a7: SIGNOFF OPEN, 28 checks
passed, drc open on TM2.c alone, setup +0.954 ns and hold +0.089 ns. Its views are those of ``make views``
on that layout.

Release 1.0, the layout of commit 1a84212, is withdrawn. Its labelers' run
queues held eight entries, and a legal stream filled them at a line start,
so that runs were joined and an object and a valve word came out wrong
(verification plan, Attempts on the survivors, attempt 2). Release 1.1
differs from it in:

* the run queues of both labelers, 20 entries, sized from the line-end
  bound (377ff69);
* a soft placement blockage in the channel under the front accumulator,
  the scan chains kept off every synchronizer first stage, and the SRAM
  clock branch built to a skew of 0.05 ns (run record layout_7);
* timing models written with the layout tool's joint inputs off, as the
  sign-off timer times (ea8cea1).


Listed misses
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Figure and reason
   * - DRC rule TM2.c (every release)
     - Global TopMetal2 density 0% against at least 25%. The block must
       draw no TopMetal2, and sign-off's density check applies every density
       rule of the kit or none. It stays on for every other layer, and
       ``make check-topmetal2`` stands in. The rule is met once the chip
       fills TopMetal2 over the block.

Known weaknesses
================

Of release 2.0:

* The run queue's line-end bound in ``rtl/dvm_labeler.sv`` (at most 16 runs
  waiting besides the head) is wrong. In the lockstep comparison both
  release 1.2 and release 2.0 filled their 20-entry queues at a line start
  in legal streams and widened runs alike (seed 2: 16 front and 13 rear
  runs, seed 5: 30 rear runs), which the specification does not allow
  (design review R20-1). Release 2.0 keeps release 1.2's queue, so it keeps
  the fault. It is wider than the line start: the directed streams of the
  specification (Run queue) fill the queue in normal flow too (stream grow,
  27 runs widened), and after a short line, a widened run or a late line
  end the queue would need about one line of entries (253 in stream
  widened_late_end). The replayed cases of tests/run_queue and the streams
  of tests/run_queue/labeler fail on release 2.0 (run records
  run_queue_cases and r21_run_queue_bound).
* In development runs of the comparison bench the rear queue's two-entry
  bypass FIFO overflowed under RQ_FULL with dense rear bursts, alike in
  both releases, so an object may be lost without a count (R20-2). The
  scene rq_bypass loses 88 rear-only objects on release 2.0: a burst of
  rear-only rejects for one wheel slot comes faster than u_valve writes
  them (specification, Rear queue full).
* The comparison with release 1.2 is random simulation of five seeds, not
  a proof; the run queue's tail register is proved, and the removal of the
  shadows rests on the argument in the specification (Settings commit),
  the comparison and the locked bench and sweep.
* The mutant bar is met with the rq_peak extra bench, which catches
  mutant 17. The design's own bench alone catches 25 of 30 (83.3%, bar
  85%), and that is what a ``--release`` run of sign-off judges; none was
  made. Mutant 24 survives; sign-off set it aside in one function run
  only. Mutant 0 is caught only by the comparison with release 1.2, whose
  runs are too long for the mutant check (run record
  signoff_release_2_0).
* The rq_peak scene checks one case of RQ_PEAK. No other test pins the
  time from an object's close to its release.
* The flow's own extraction reads the clock trunks faster than sign-off's.
  The hold ECO now extracts with the LEF's resistance, but the flow's final
  report (setup +0.37 ns, hold +0.07 ns) still differs from sign-off's
  (+1.030 ns, +0.089 ns).
* With flat synthesis the cell count by unit holds flops and clock gates
  only; the logic is counted under top.

Of release 1.2:

* The patch on the spare cells was written by hand from the cones of the
  points that the netlist compare found. The compare is random simulation
  (32,768 vectors a point), so it finds the points but proves nothing;
  sign-off's equiv check is the proof.
* A commit that lands whole in a quiesce is not seen at the ports, since the
  restart needs a new COMMIT, which copies the words again. A partial
  landing would pass the bench and the sweep.
* The directed case covers one stop point, one seed and one hclk phase. A
  commit made before the streams stop and held by the stop is not run, and
  no snapshot is taken while COMMIT_BUSY is still set in the quiesce.
* In the reset sweep the reset always falls two cycles after the QUIESCE
  write, and QUIESCE during the first commit, a snapshot or other commands
  is not swept. Of the differences in settings words 18 to 23 only MARGIN
  changes a valve word.

Of all releases:

* The 36-clock bound from release to the wheel write is asserted in RTL
  simulation only.
* Gaps in valid are driven only in the merge run, one gap a line, in the
  two run-queue scenes of ``make check-run-queue`` and in the comparison.
* The power window is tied to front lines 3 and 4 of the workload case.
* The reset sweep runs on the RTL, which clears at once, so it cannot show
  that the minimum reset lengths are needed.
* The twelve runs take 71 to 80 s of sign-off's bench time against its
  budget of 40 s, because of the clock gate on every register bank and the
  66 lines that host_reset and delay need.
* No run checks front-only retirement while the rear queue drains, since
  delay was lengthened for the line ring at age 63.
* Releases 1.1 and 1.2: the global route leaves 18 tracks over the derated
  capacity at its first pass and 1 after its repairs, and sign-off's RTL
  check rests one of its 57,348 compare points, u_fusion.decision_reject,
  on random simulation. In release 2.0 the first pass leaves 1 track and
  the rtl check proves every point.

Of release 1.1 alone:

* COMMIT_BUSY stays set while a stream stops in mid-run with a commit
  pending, and only core_rst_n clears it.
* The reset sweep's two settings sets are equal in words 18 to 23.
