Fill density
============

The kit's density deck (run_drc.py with only its density rules, 24 minutes on
two threads) failed the fill of the third layout::

    Violated rules are : {'M5.j', 'M2.j', 'M4Fil.h', 'M2Fil.h', 'M3Fil.h', 'M4.j', 'M3.j'}

The platform's fill rules place 5 x 2 um shapes 1.2 um apart and 1.0 um from
any other metal, which left every routing layer under the kit's 35% global
density, and 72 windows of 800 um under 25%. Those rules also fill TopMetal2,
which belongs to the chip.

The flow now has its own fill rules (``flow/fill.json``): squares of 5, 3 and 2
um, 0.6 um apart and 0.45 um from other metal (the kit asks for 0.6 and 0.42),
and nothing on TopMetal2. The platform's settings overwrite FILL_CONFIG in the
configuration, so the Makefile gives it on the flow's command line; the first
try, from the configuration alone, changed nothing.

Global density of the merged GDS, with fill, measured by a merge of each
layer over the die (the deck's figure for the third layout matched it to
0.1%):

=========  ========  =============  ==============  ============
Layer      Platform  Own, 0.7/0.6   Own, 0.6/0.45   Kit minimum
=========  ========  =============  ==============  ============
Metal1     41.1%     41.1%          41.1%           35%
Metal2     18.9%     30.7%          33.6%           35%
Metal3     24.5%     30.2%          33.2%           35%
Metal4     21.9%     39.9%          42.4%           35%
Metal5     31.7%     41.4%          45.7%           35%
TopMetal1  44.3%     44.3%          44.3%           35%
=========  ========  =============  ==============  ============

The spacings in the heading are to other fill and to other metal, in um.

Adding 2 x 5 and 5 x 2 shapes took space from the squares and lowered Metal2
to 33.3%, so it was dropped. Metal2 and Metal3 still miss by about 1.5 points.
The kit's deck was not run again on the last fill, and the 800 um windows
(MxFil.h) are unchecked since then. Setup slack at the slow corner fell from
+0.43 to +0.37 ns with the denser fill.

Smaller squares
---------------

The kit's filler rules allow squares down to 1 um, 0.42 um from other
metal. Squares of 1.5 and 1 um were added after the 5, 3 and 2 um ones on
Metal2 and Metal3, with the spacings unchanged, and the layout of 7efe1bf
was rebuilt with them (clock tree to GDS):

=========  ==============  ===========
Layer      Before          1.5 and 1 um
=========  ==============  ===========
Metal2     33.6%           38.4%
Metal3     33.2%           36.8%
=========  ==============  ===========

The kit's density deck (run_drc.py --density_only, 19 minutes on two
threads) then found only TM2.c::

    Violated rules are : {'TM2.c'}

so the global rules M2.j and M3.j and every 800 um window rule pass. The
final report's slow-corner setup slack moved from +0.37 to +0.36 ns and the
fast-corner hold slack stayed at +0.05 ns.

Sizes in small steps (release 2.1)
----------------------------------

Release 2.1's netlist fills 77% of the rows at placement, and the fill of
its first layout left Metal2, Metal3 and Metal4 at 31.7%, 32.2% and 34.0%,
under the kit's 35% (run record signoff_2_1_first). Its open areas are the
narrow channels between wires, and the flow's fill places only the sizes it
is given. A trial used every pair of 14 sizes from 1 to 5 um (5, 4.5,
4, 3.5, 3, 2.75, 2.5, 2.25, 2, 1.8, 1.6, 1.4, 1.2 and 1), 196 rectangles
from the largest area down, on Metal2 to Metal4, 0.42 um from other metal
as the kit's MFil.c allows and 0.6 um apart. On the same routed layout the
finish stage alone then gave, by a KLayout script that merges each layer
over the die and that read the deck's figures to 0.01% on the first
layout:

=========  ===========  ===========  ===========
Layer      First fill   81 shapes    196 shapes
=========  ===========  ===========  ===========
Metal2     31.65%       34.32%       35.26%
Metal3     32.17%       34.89%       35.55%
Metal4     33.99%       42.04%       42.95%
=========  ===========  ===========  ===========

The flow's final setup slack fell from +0.18 to +0.07 ns with the denser
fill, and sign-off's slack check on the trial (``signoff run --only
slack,electrical``, 13 minutes) failed one end by 0.193 ns::

    fail setup/func/slow_1p08V_125C: -0.19346 ns (at least 0),
      u_bist.bist_expect_code[0]$_DFF_PN0_/Q to u_front_table.u_bank_0.u_collar.fail$_DFFE_PN0P_/D

On that path a sg13g2_nor2_1 (_098359_) drives 173 fF with a slew of
2.2 ns, 1.69 ns of delay: the fill now runs 0.42 um beside a long wire
through open rows, and sign-off's extraction counts its coupling. The same
end had +0.945 ns or more with the first fill, and every other path moved
by a few ps. The setup ECO extracts before the fill, so it cannot see this.
With 0.45 um to other metal Metal2 reached only 34.86%, and with 23 sizes
and 0.5 um 34.17%.

The fill was withdrawn from the flow (flow/fill.json keeps the first
fill), because the layout it gives misses setup. The next layout needs
both the fill in many sizes and a setup repair that sees the fill, for
example an ECO after the fill that removes the fill round the cells it
changes and fills again. The kit's decks were not run on the trial.
