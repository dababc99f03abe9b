Bypass buffers behind u_valve's write-back
==========================================

The specification (Rear queue full) counts up to 16 entries of a bypass
buffer of 10 for a burst that starts behind rejects for other wheel slots
and meets a line start. This record gives a unit testbench that reaches
such bursts, a mend of u_valve that passes it, and the layouts of that mend,
none of which met timing. The head's RTL and layout stay those of commit
6b40ee9.

Unit testbench
--------------

tests/valve_stalls drives u_valve alone in overload from fusion's side of
both lanes and counts each burst's stalled clocks (``make
check-valve-stalls``, 4 directed scenes and 8 seeds, 2.5 minutes). A burst
fails when it needs more than the buffers' 10 entries.

.. list-table::
   :header-rows: 1

   * - RTL
     - Worst burst
     - Verdict
   * - head (6b40ee9)
     - 13 stalled clocks, 14 entries (directed, lead of four other slots,
       line start one clock into a burst of 32); seeds up to 13 entries
     - fails 7 of 12 runs, listed in signoff/pending
   * - head with r27_valve_write_back.patch
     - 4 stalled clocks, 5 entries; seeds at most 2
     - passes, also with ``VALVE_STALLS_ENTRIES=6``

The patch writes a held mask back by one wheel write with the SRAM's bit
mask (``A_BM``) in the clock in which no reject hits it, so the mask is
free in that clock, and blocks only the readout's read and clear. It also
passed ``make check-run-queue`` (every bypass scene, at most 3 of 10
summaries). The patch also carries the specification's count for it (6
entries).

Layouts of the patch
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (flow's final report)
   * - b1
     - the patch
     - setup -0.80 ns (front labeler prefetch index to run table A_MEN),
       core_clk skew 0.432 ns; the repair after the tree stopped at -0.76 ns
       with every round after the second taken back
   * - b2, b3
     - b1 with the layout tool's price of area for speed set by
       environment
     - identical to b1: the setting did not reach the repair
   * - b4
     - b1 with the prefetch's rows below index kept decoded in registers
     - setup -1.41 ns, insertion 2.605 ns mean, skew 0.772 ns; dropped

The run table enable path is the one that bound the head at sign-off
(+0.197 ns), and every placement change so far has moved it by up to
0.8 ns. The patch is not taken into rtl/ until a layout of it meets timing.

Clock skew trials
-----------------

A scratch ECO on the head's routed database sized the tree's buffers and
inverters by the registers' arrivals (window 0.22 ns about the mean). By
estimate it took the skew from 0.360 to 0.220 ns, but after legalization and
routing the skew read 0.402 ns and setup -0.46 ns, since sized cells moved
up to 500 um in legalization. Moving late clock gates one buffer up the tree
gave 0.873 ns and hold -0.28 ns. Neither is kept, and the skew stays open.
The latest registers sit below run queue slot gates whose branches are
about 0.9 ns deep, with an sg13g2_inv_1 at their root.

Not run
-------

No whole sign-off of the patch. A ``signoff run --only drc`` of the head's
layout with signoff 1.6d, to try the TM2.c ``tool:`` row again, was started
and did not finish in this session.
