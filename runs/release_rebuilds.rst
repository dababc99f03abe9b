Rebuilds of releases 1.1, 1.2 and 2.0
=====================================

With release 1.2's function merged into the tree (4a89e57), the earlier
releases are rebuilt from their own commits. ``make release-1.1`` and
``make release-1.2`` extract c6325a7 and b5b1ea3 with git archive under
build/releases, run that commit's own Makefile at four threads (``make
layout`` for release 1.1, ``make eco-layout`` for release 1.2, which first
rebuilds release 1.1's layout in its folder) and compare the final DEF with
the SHA-256 committed in releases/.

Both were run once, side by side, on the head 4a89e57 on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Target
     - Layout rebuilt
     - Wall time
     - DEF
   * - release-1.1
     - full layout of c6325a7
     - 5 min 6 s
     - ``build/flow/results/6_final.def: OK``
   * - release-1.2
     - release 1.1's layout and the ECO layout of b5b1ea3
     - 6 min 58 s
     - ``build/eco/results/6_final.def: OK``

Release 1.2's views were then built in its folder with the arguments of its
own sign-off steps (``make views`` on the ECO layout, 3 min 42 s, every
views check passed), and ``make abstract-reference`` listed its LEF's pins,
taps and size in releases/release_1_2_abstract.txt, against which the
views check now compares every new abstract.

Not run here: the sign-off of either rebuilt release. Their runs of record
stay signoff_release (release 1.1) and signoff_release_1_2 (release 1.2).

Release 2.0
-----------

``make release-2.0`` extracts 6ed40c2 the same way and runs its ``make
layout`` at four threads. It was run once on 2026-12-27, from the working
tree of 78d1570 with the target added:

.. list-table::
   :header-rows: 1

   * - Target
     - Layout rebuilt
     - Wall time
     - DEF
   * - release-2.0
     - full layout of 6ed40c2
     - 5 min 26 s
     - ``build/flow/results/6_final.def: OK``

The DEF's SHA-256 is abc338d27982ebc44f3069136088c1dbc0383cb815304164615b148fe77738c1,
the figure of the release's layout (run record layout_8) and of its sign-off
(run record signoff_release_2_0). Not run here: the sign-off of the rebuilt
release.
