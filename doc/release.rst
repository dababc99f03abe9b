===========
Release 1.1
===========

Release 1.1 of ``elbaite_dvm`` is the layout that ``make signoff`` builds
from a clean checkout of commit c6325a7, and its figures are those of run
record signoff_release. The commits after c6325a7 change only documents,
run records and the list of open items, so a checkout of any of them
rebuilds the same layout. The block is not signed off.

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

Hand-off views
==============

``make views`` writes them from the final layout into
``build/flow/views/``. The integration notes describe each view and its
check, and give what the chip needs to place, feed, clock, reset, test and
constrain the block.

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

Every check of the views passed on the release layout.

Sign-off
========

The whole sign-off ends SIGNOFF OPEN: 28 checks pass, the lock of the
specification's limits among them, and drc is open on the rule TM2.c alone.
Setup is met by +0.954 ns (func, slow) and hold by +0.089 ns in every mode,
static IR drop is 0.306% at 41.65 mW against a limit of 1.6%, LVS and
antenna are clean, and every other rule of the kit's decks passes on the
GDS with fill. The stricter copy of the kit's antenna deck found no marker
on the same layout.

Every one of the project's own checks passes. The views step of the whole
run stopped on a full disk and passed when the same command ran again on
the same checkout and layout (run record signoff_release).

Listed misses
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Figure and reason
   * - DRC rule TM2.c
     - Global TopMetal2 density 0% against at least 25%. The block must
       draw no TopMetal2, and sign-off's density check applies every density
       rule of the kit or none. It stays on for every other layer, and
       ``make check-topmetal2`` stands in. The rule is met once the chip
       fills TopMetal2 over the block.

Known weaknesses
================

* COMMIT_BUSY stays set while a stream stops in mid-run with a commit
  pending, and only core_rst_n clears it.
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
* The twelve runs take 62 to 74 s of sign-off's bench time against its
  budget of 40 s, because of the clock gate on every register bank and the
  66 lines that host_reset and delay need.
* Mutant 17 survives, since the specification bounds no time from an
  object's close to its release.
* No run checks front-only retirement while the rear queue drains, since
  delay was lengthened for the line ring at age 63.
* The reset sweep's two settings sets are equal in words 18 to 23.
* The global route leaves 18 tracks over the derated capacity at its first
  pass, 17 of them on Metal4 beside the front accumulator's west end, and 1
  after its repairs; the detailed route is clean.
* Sign-off's RTL check rests one of its 57,348 compare points,
  u_fusion.decision_reject, on random simulation rather than a proof.
