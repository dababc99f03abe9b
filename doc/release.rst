========
Releases
========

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
* APPLY_LINE reads 0 after a commit ended by QUIESCE;
* PARAMS bits [15:8] read 2, so that host software can tell the releases
  apart.

The specification (Settings commit) gives both releases side by side, the
interface specification gives each meeting of the new request with the
others, and the integration notes give the host's procedure.

How it is built
---------------

The frozen design (rtl/, tb/, tests/cases/, model/ and flow/) rebuilds
release 1.1's routed DEF exactly (``check-base``). The RTL, bench, model and
cases of release 1.2 are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, applied to a copy in ``build/eco/src``. ``make
eco-layout`` synthesizes the copy, compares release 1.1's routed netlist with
it, applies ``eco/patch.txt`` on spare cells, and makes the edits on release
1.1's final database, where only the touched nets are routed again and the
metal fill is drawn again. Decap and fill cells stay where they are.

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

The whole sign-off of release 1.2's configuration (``signoff/elbaite_dvm_eco.toml``,
which includes the locked limits) ends SIGNOFF OPEN: 29 checks pass, the lock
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

``make views`` writes them from the final layout. ``make signoff`` writes
release 1.2's into ``build/eco/views/`` from the ECO layout. The pins and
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
run record signoff_release. ``make layout`` on any later commit rebuilds
its routed DEF byte for byte, and ``make signoff-base`` runs its whole
sign-off with release 1.1's configuration. That target was not run in this
form. The run of record is ``make signoff`` on c6325a7 with the same
configuration: SIGNOFF OPEN, 28 checks passed, drc open on TM2.c alone,
setup +0.954 ns and hold +0.089 ns. Its views are those of ``make views``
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
   * - DRC rule TM2.c (both releases)
     - Global TopMetal2 density 0% against at least 25%. The block must
       draw no TopMetal2, and sign-off's density check applies every density
       rule of the kit or none. It stays on for every other layer, and
       ``make check-topmetal2`` stands in. The rule is met once the chip
       fills TopMetal2 over the block.

Known weaknesses
================

Of release 1.2:

* The patch on the spare cells (``eco/patch.txt``) was written by hand from
  the cones of the points that the netlist compare found. The compare is
  random simulation (32,768 vectors a point), so it finds the points but
  proves nothing; sign-off's equiv check is the proof.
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
* The patched RTL's netlist has 66,805 cells against release 1.1's 66,319.
  It is only the equivalence reference; the layout keeps release 1.1's cells.

Of both releases:

* The 36-clock bound from release to the wheel write is asserted in RTL
  simulation only.
* Gaps in valid are driven only in the merge run, one gap a line, and in
  the two run-queue scenes of ``make check-run-queue``.
* The run queue's depth rests on a bound counted from the RTL's line-end
  states (``rtl/dvm_labeler.sv``) and on two scenes that reach 15 of its 20
  entries; no proof covers every stream.
* The power window is tied to front lines 3 and 4 of the workload case.
* The reset sweep runs on the RTL, which clears at once, so it cannot show
  that the minimum reset lengths are needed.
* The twelve runs take 74 to 80 s of sign-off's bench time against its
  budget of 40 s, because of the clock gate on every register bank and the
  66 lines that host_reset and delay need.
* Mutant 17 survives, since the specification bounds no time from an
  object's close to its release.
* No run checks front-only retirement while the rear queue drains, since
  delay was lengthened for the line ring at age 63.
* Release 1.1's global route leaves 18 tracks over the derated capacity at
  its first pass, 17 of them on Metal4 beside the front accumulator's west
  end, and 1 after its repairs; the detailed route is clean.
* Sign-off's RTL check rests one of its 57,348 compare points,
  u_fusion.decision_reject, on random simulation rather than a proof.

Of release 1.1 alone:

* COMMIT_BUSY stays set while a stream stops in mid-run with a commit
  pending, and only core_rst_n clears it.
* The reset sweep's two settings sets are equal in words 18 to 23.
