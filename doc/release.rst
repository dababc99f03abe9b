===========
Release 1.0
===========

Release 1.0 of ``elbaite_dvm`` is the layout that ``make signoff`` builds
from a clean checkout of commit 1a84212, and its figures are those of run
record signoff_closing. The commits after 1a84212 change only documents,
run records and the list of open items, so a checkout of any of them
rebuilds the same layout. The block is not signed off.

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

Sign-off
========

The whole sign-off ends SIGNOFF OPEN: 27 checks pass, and drc is open on
the rule TM2.c alone. Setup is met by +0.761 ns (func, slow) and hold by
+0.099 ns in every mode, static IR drop is 0.301% at 40.61 mW against a
limit of 1.6%, LVS and antenna are clean, and every other rule of the kit's
decks passes on the GDS with fill.

Of the project's own checks, every one passes but ``check-run-queue`` and
``views``.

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
   * - check-run-queue
     - In a legal stream the labeler's run queue fills at a line start and
       13 runs are joined to the run before them (F_RUN_OVERFLOW 13 against
       0, F_OBJECTS and FRONT_ONLY 225 against 226, one valve word wrong).
       An RTL fault, described in the verification plan, Attempts on the
       survivors.
   * - views
     - The slow-corner timing models give the hold of hsel, hready and
       htrans[1] 31 ps worse than flat timing, against the check's bound of
       25 ps. The layout tool writes the models and agrees with them within
       6 ps, and the check's reference is the open timer that sign-off uses. The
       gap is on the safe side for the chip. Every other view and
       comparison passes.

Known weaknesses
================

* COMMIT_BUSY stays set while a stream stops in mid-run with a commit
  pending, and only core_rst_n clears it.
* The 36-clock bound from release to the wheel write is asserted in RTL
  simulation only.
* Gaps in valid are driven only in the merge run, one gap a line.
* The power window is tied to front lines 3 and 4 of the workload case.
* The reset sweep runs on the RTL, which clears at once, so it cannot show
  that the minimum reset lengths are needed.
* The twelve runs take about a minute of sign-off's bench time against its
  budget of 40 s, because of the clock gate on every register bank and the
  66 lines that host_reset and delay need.
* Mutant 17 survives, since the specification bounds no time from an
  object's close to its release.
* No run checks front-only retirement while the rear queue drains, since
  delay was lengthened for the line ring at age 63.
* The reset sweep's two settings sets are equal in words 18 to 23.
* The stricter copy of the kit's antenna deck was not run on the release
  GDS.
