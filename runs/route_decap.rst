Decap before routing
====================

The first detailed route stopped before it started. Decap goes in ahead of the
router, so that its wires keep clear of the decap cells' Metal1, and the hook
filled the row gaps with decap cells only. The filler placement stopped on
a gap of 9 sites (4.32 um) between two input buffers at (253.44, 11.34) um.

Nine sites cannot be made of the 4-site and 7-site decap cells, and the filler
placement stops on the first gap that it cannot close exactly. The hook now
places decap cells and the 1-site and 2-site fill cells in one call. Every gap
of four sites or more still gets a decap cell, and the fill cells close the
rest, so the fill stage after the router finds nothing left to fill.

The global route of this run was judged before the change and did not move
with it:

============================  =============  ============
Global route                  Before repair  After repair
============================  =============  ============
Overflow (tracks on edges)    1133 on 705    1040 on 685
Setup worst slack             -0.078 ns      +0.45 ns
Hold worst slack              -0.067 ns      +0.10 ns
============================  =============  ============

The overflow is against the derated capacity (Metal2 0.65, Metal3 0.5, Metal4
and Metal5 0.15), and the router reports that every such edge still has free
tracks. Most of it is vertical Metal2 in two places: the channel between the
front labeler's run tables and its accumulator in the west (about 360 tracks),
and the mouths of the corridors beside bank 3 in the north (about 340). The
detailed route took it without trouble, so the adjustments were kept.
