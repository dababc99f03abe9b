ECO of release 1.2
==================

Release 1.2 is built on release 1.1's final database by connections alone.
``make eco-layout`` synthesizes the patched copy, compares the routed
netlist of release 1.1 with it, applies ``eco/patch.txt`` on spare cells,
and routes the touched nets on release 1.1's final database. The figures
below are from the build of commit 134cfae in the working checkout, and the
release run (run record signoff_release_1_2) rebuilt the same layout.

Finding the patch
-----------------

The compare of the two netlists gave the points that the RTL change moves,
and the patch was written from their cones in the routed netlist. The first
version of ``eco/patch.txt`` (b2885b2) covered 13 points. The fix of the
apply line (134cfae) added the 13 registers of APPLY_LINE and its wait
flag::

    compare points: 37240 shared, 0 only in the base, 0 only in the new netlist
    before the patch: 26 points differ
      hrdata[8]: 17 of 32768 vectors
      u_ahb.command_done$_DFF_PN0_/D: 265 of 32768 vectors
      u_core_control.apply_line_wait$_DFFE_PN0P_/D: 1951 of 32768 vectors
      u_core_control.cfg_needed$_DFFE_PN1P_/D: 14 of 32768 vectors
      u_core_control.commit_state[0]$_DFFE_PN0P_/D: 5 of 32768 vectors
    after the patch: 0 points differ

The compare is random simulation, 32,768 vectors at each point, so it finds
the points but proves nothing. Sign-off's equiv check proves the ECO netlist
equal to the patched RTL's netlist at every register and output.

========================  ===========================  ==========================================
Change                    Cells                        Connections
========================  ===========================  ==========================================
QUIESCE refusal           none                         u_ahb._0303_/B2 from hwdata[8] to its
                                                       complement (net17600 to net17597)
Commit through a quiesce  tie spare_163_low_flop       u_core_control._3710_/C (the core's
                                                       quiesce) to the tie
CFG_NEEDED on a ready     spare_163_mux                S core_ready, A0 its complement, A1 "not
core                                                   landed"; drives u_core_control._3995_/B1
Interface version 2       spare_186_nor,               nor2 of two read-decoder nets gives the
                          spare_185_mux,               PARAMS select; the muxes drive _8223_/B
                          spare_186_mux                (bit 8 low) and _8318_/B (bit 9 to
                                                       read_phase)
APPLY_LINE 0 at a         spare_141_mux,               "cfg_apply or waiting" into
quiesce                   spare_142_mux                u_core_control._3727_/A2, and the wait
                                                       flag's D held only while accepting
========================  ===========================  ==========================================

Every spare is the nearest free one of its kind to the cell that it
changes, within 150 um (33 to 85 um), passing over a group that is the only
unused group in reach of some cell. The first build of the apply-line fix
took spare_152_mux, the nearest, and the flow's spare-pool check failed::

    spare pool: 5 of 317 groups used, 1.94% of cell area in unused groups,
    farthest cell 168.2 um from an unused group (rebuffer18211)

With the selection rule it took spare_141_mux and spare_142_mux, and the
farthest cell is 142.4 um from an unused group, as before the ECO.

Layout
------

``eco/eco_layout.tcl`` removed the 653,973 metal fill shapes of release 1.1,
made the edits, dropped the wires of the 27 touched nets and routed them
incrementally. The detailed route ended with no violation in about 3 s, and
its antenna step put one jumper (a layer change) on one net. The fill was
drawn again on Metal1 to Metal5.

=============================  ================  ================
Figure                         Release 1.1       ECO (134cfae)
=============================  ================  ================
Cells                          88,611            88,611
Cells added, removed, moved    n/a               0, 0, 0
Spare groups used              0 of 317          5 of 317
Spare area in unused groups    1.97%             1.94%
Farthest cell from a group     142.4 um          142.4 um
Setup, func slow (flow)        +0.530 ns         +0.530 ns
Hold, fast (flow)              +0.080 ns         +0.080 ns
Router violations              0                 0
Antenna violations             0                 0
=============================  ================  ================

The ECO's wires lie on Metal1 to Metal5 and Via1 to Via4 (read from the
DEF): the new nets use Metal1 to Metal4, and seven existing nets now reach
Metal4 or Metal5. No net of the ECO touches TopMetal1 or TopMetal2.
Sign-off's frozen check, run on this build, found 0 changes of ports, clock
tree, placement, base layers, pins, pin order and outline, and 0 cells
added, removed, resized or moved. Equiv, structure, antenna, slack (63 of
63), electrical and routing passed on it.

Pictures: ``elbaite_dvm_eco.png`` (whole block) and
``elbaite_dvm_eco_detail.png`` (core control on the left, AHB read decoder on
the right, every other net hidden).

Not run here: the whole sign-off, which the release run made.
