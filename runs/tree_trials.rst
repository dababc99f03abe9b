Clock tree trials
=================

Three trees were built by hand on the placed database (16,477 flops, 13
macros), to settle how the SRAM clock pins reach their early branch before the
flow's clock stage was written. Times are at the slow corner.

First tree
----------

The tree builder was run with only the kit's fanout limit (sink clusters of
eight). It put the 26 macro clock pins into the register tree and spent skew
on timing. The registers' latency ran from 1.46 to 2.35 ns, a skew of 890 ps,
and the macros landed in the middle of them (bank 3 of the front table at
1.55 ns, run table 0 of the rear labeler at 2.39 ns).

The SRAM inputs thus had none of the planned advance, and an 890 ps skew would
move the port registers far from the mean arrival that the port budgets count
from.

Second tree
-----------

The macro clock pins were moved to a net of their own before the tree, the
register tree was built with a skew bound of 0.2 ns (skew 167 ps), and the macro net
was then given its own tree from a buffer on the clock port. With the default
cells that tree took 1.23 to 1.47 ns, which left an advance of only 0.55 to
0.80 ns over the registers' mean of 2.25 ns.

Third tree
----------

The macro tree was built from 8x and 16x buffers with a skew bound of 0.1 ns. All 26
pins then arrived within 19 ps (1.43 to 1.45 ns), an advance of 0.81 ns. The far
macros bound it, so the flow adds buffers ahead of the register tree's root
until the advance reaches 0.87 ns or more. The port budgets follow the
registers' mean, so this costs no port time.

=================================  =============  ==================  ========
Tree                               Register skew  Macro arrival (ns)  Advance
=================================  =============  ==================  ========
One tree, no skew bound            890 ps         1.54 to 2.39        none
Own macro tree, default cells      167 ps         1.45 to 1.70        0.55 to 0.80
Own macro tree, 8x and 16x cells   167 ps         1.43 to 1.45        0.81
=================================  =============  ==================  ========

These trials ran on one corner without the flow's repair, so they show the
tree alone.
