Sixth layout
============

The global route of the layout of run record ``eco_1`` overflowed by 148
tracks, 95 on Metal2 and 53 on Metal4, every one of them on a vertical gcell
edge. The detailed route was clean, but as run record ``layout_4`` found, the
clock nets that go round a congested place spread the routed tree. With the
test clock change of run record ``layout_5`` alone, the route overflowed by
99 tracks and the routed macro branch missed its spread target.

Where
-----

The overflowing gcells of the congestion report were drawn over the placement.
In the layout of ``eco_1`` the overflow was not across the rear labeler,
where the earlier derates had put it:

* 79 tracks at the two ends of the front labeler's accumulator, 34 of them
  in the 15 um between the macro and the core's west edge and 45 at its east
  end over run table 1.
* 29 at the west end of front table bank 3.
* 12 in the rear labeler's corridor between the wheel and the rear SRAMs.
* 28 in single gcells elsewhere.

The runs below are from a later netlist. With the same scripts its route
overflowed by 82 tracks, 29 of them at bank 3's west end, 21 at the wheel's
west end, 5 in the rear labeler's corridor and the rest in single gcells. The
places move from one placement to the next, but each is where north-south
nets pass the end of a macro row, since no signal layer crosses a macro
upright. 155 to 166 nets have pins both just below and just above the front
accumulator, bank 3 or the lower wheel, and go round an end of it.

Cause
-----

The global router had 408,468 vertical tracks on Metal2 and 537,185 on
Metal4, against 829,576 horizontal ones on Metal3. The supply vias from the
Metal1 rails to the TopMetal1 straps were arrays of 24 cuts, as wide as the
10 um straps, one under each strap in every other row. Their landings on
Metal2 and Metal4 closed every upright track under the straps. With a strap
of each net every 45 um, 44% of the core's width had no vertical route on
those layers, and the congestion report shows gcell edges there with 2 or 3
tracks against 21 elsewhere. 51 of the 82 tracks of overflow, and 59 of the
148 in the layout of ``eco_1``, were on edges with 8 tracks or fewer, and the
rest on the open edges beside them.

A deeper channel under the accumulator was tried first, raising it by 60 um
so that the logic at its pins could sit under it. With the first version of
the test clock change in place, the overflow beside it fell from 23 to about
13 tracks, but that at bank 3's west end rose from 22 to about 65, and the
total from 96 to 133. It was judged at the global route and dropped.

Fix
---

The stacked vias from the rails to TopMetal1 are now four cuts wide, about
1.5 um across the strap. The straps, their pitch and the rest of the grid are
as the specification's Power grid section gives them.

All runs are from the same netlist (63,057 cells after synthesis, from the
RTL before 2caaf40). Wire and vias are the detailed route's. The detailed
route ran at six threads in the first run and at three in the others, so its
CPU time is given.

===============================  ========  ======  ======  =================  =========  =======  =======  ============
Run                              Overflow  Metal2  Metal4  Vertical tracks    Wire (um)  Vias     DRT CPU  check-clocks
===============================  ========  ======  ======  =================  =========  =======  =======  ============
Scripts before these changes     82        53      29      408,468 / 537,185  6,289,308  754,514  69 s     pass
First test clock version         96        65      31      408,468 / 537,185  n/a        n/a      n/a      pass
Same, accumulator 60 um higher   133       75      53      409,287 / 538,276  n/a        n/a      n/a      n/a
Test clock change alone          99        59      40      408,468 / 537,185  6,295,659  750,915  65 s     fail
Test clock change, new vias      0         0       0       633,932 / 834,151  6,061,837  683,384  46 s     pass
===============================  ========  ======  ======  =================  =========  =======  =======  ============

The accumulator run stopped at the global route, and its overflow also had
4 tracks on Metal3 and 1 on Metal5. The wire and via counts of the first
test clock version were not kept.

Result
------

From the global route of the last run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          633932        148611           23.44%             0 /  0 /  0
    Metal3          833300        228760           27.45%             0 /  0 /  0
    Metal4          834151        213229           25.56%             0 /  0 /  0
    Metal5         1111841        248058           22.31%             0 /  0 /  0
    Total          3413224        838658           24.57%             0 /  0 /  0

The vertical tracks rose by 55% on Metal2 and on Metal4. The detailed route
left no violation, the antenna check none, and the tree meets every target of
the specification (make check-clocks): register skew 0.207 ns slow and
0.102 ns fast, insertion 2.330 ns, macro advance 0.964 ns, macro branch
spread 0.074 ns. The timing figures of this layout are in run record
``layout_5``.

Sign-off's grid and IR checks passed on it. The worst static drop is 0.297%
(3.57 mV, VSS), against 0.253% (3.04 mV) in run record ``signoff_third``,
and the limit is 1.6%.

The densest gcells are still at the ends of the macro rows. A deeper channel
under the accumulator or the upper wheel is left for a later floorplan, since
it moves the specification's macro positions.

Not checked
-----------

The kit's DRC decks were not run on the new via stacks. The router's own
check and sign-off's slack, clocks, electrical, grid and IR checks were.
