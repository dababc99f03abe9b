Bypass buffers behind u_valve's write-back
==========================================

The specification (Rear queue full) counted up to 16 entries of a bypass
buffer of 10 for a burst that starts behind rejects for other wheel slots
and meets a line start. This record gives a unit testbench that reaches
such bursts, the mend of u_valve that passes it, the change of the labeler
prefetch that let the mend's layout meet timing, and the layouts. The mend
is in rtl/ from commit ea96b24; runs/r27_valve_write_back.patch is the same
change against 6b40ee9's RTL, kept as it was measured (it no longer applies
to the head and is not used by the build or CI).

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
   * - 6b40ee9 (write-back by a read and a whole-word write)
     - 13 stalled clocks, 14 entries (directed, lead of four other slots,
       line start one clock into a burst of 32); seeds up to 13 entries
     - fails 7 of 12 runs
   * - ea96b24 (one bit-masked write-back a clock)
     - 4 stalled clocks, 5 entries; every seed at most 2 entries
     - passes, also with ``VALVE_STALLS_ENTRIES=6``

The mend writes a held mask back by one wheel write with the SRAM's bit
mask (``A_BM``) in the clock in which no reject hits it, so the mask is
free in that clock, and blocks only the readout's read and clear. On
ea96b24 ``make check-run-queue`` passes (every bypass scene at most 3 of
10 summaries) and sign-off's bench passes 16 of 16 (``signoff run --only
lock,design,bench``, 63 s).

Layouts
-------

Each run is ``make layout`` of a scratch copy of the tree in a build
folder of its own, at four to six threads; b runs start from synthesis,
c2 to c5 from the clock tree of c1's placement. Figures are the flow's
final report and ``make check-clocks`` on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - b1
     - the mend on 6b40ee9
     - setup -0.80 ns (front labeler prefetch index to run table A_MEN),
       core_clk skew 0.432 ns; the repair after the tree stopped at
       -0.76 ns with every round after the second taken back
   * - b2, b3
     - b1 with the layout tool's price of area for speed set by
       environment
     - identical to b1: the setting did not reach the repair
   * - b4
     - b1 with the prefetch's rows below index kept decoded in registers
     - setup -1.41 ns, insertion 2.605 ns mean, skew 0.772 ns; dropped
   * - c1
     - the mend and the prefetch's next labeled row in two levels of
       sixteen (69f40fe)
     - setup +0.19 ns; skew 0.437 ns, insertion 2.460 ns (2.45), macro
       advance 1.109 ns (0.75 to 1.05): one buffer ahead of the register
       tree took the advance from 0.85 to 1.011 ns before routing
   * - c3
     - c1 with the buffer ahead of the register tree taken back where it
       overshoots (3e56037)
     - setup +0.35 ns, hold ok; skew 0.457 ns, insertion 2.355 ns, macro
       advance 0.897 ns; sign-off's slack and electrical checks pass
       (setup +0.003 ns, hold +0.051 ns)
   * - c2, c4, c5
     - c3 with the tree builder told to copy clock gates, to make no skew
       on purpose, or to spend no skew on paths
     - the tree identical to c3's at every figure; stopped
   * - x1
     - c3 with three clock gates a run queue slot, one a field
     - skew 0.313 ns, insertion 2.640 ns, macro advance 1.208 ns, setup
       +0.28 ns, 26,264 um2 more cell area at synthesis; not used
   * - x2
     - c3 with two clock gates a run queue slot, {start, end} and the
       rest
     - skew 0.391 ns slow and 0.277 ns fast, insertion 2.437 ns, macro
       advance 1.091 ns (one buffer ahead of the register tree kept),
       setup +0.30 ns, 13,529 um2 more cell area at synthesis; not used

The prefetch change is equivalent to the old RTL: the equivalence checker
proved the module synthesized from the new RTL equal to the old RTL, and
refuted a copy with one group mask widened. Synthesized alone with a
4.0 ns output budget on ``read`` and ``read_address``, the old form missed
it by 0.71 ns and the new one met it with 0.30 ns to spare.

c3's sign-off setup slack (+0.003 ns) is far below the flow's (+0.35 ns).
Its worst path runs from u_valve's upper wheel output register through a
sg13g2_buf_1 that drives 242 fF (slew 1.53 ns) to the BIST collar's fail
flag; the flow's extraction of those nets is lighter than sign-off's.

Clock skew
----------

No run of this RTL meets the core_clk register skew of 0.25 ns. The
latest registers are run queue slots of the rear labeler, whose bits lie
up to 1,000 um apart behind one clock gate, with an sg13g2_inv_1 at the
root of the gated branch. The tree builder reports 221.5 ps of skew before
routing on c1 to c5. Three gates a slot (x1) took the skew to 0.313 ns but
made the tree 0.28 ns later, so the insertion delay and macro advance
failed; two gates a slot (x2) gave 0.391 ns and failed the fast corner's
skew and the advance. Earlier trials (run record layout_10, a scratch ECO on 6b40ee9)
sized tree cells by arrival (0.402 ns after routing) or moved late gates
one buffer up (0.873 ns).

Not run
-------

A ``signoff run --only drc`` of 6b40ee9's layout with signoff 1.6d, to try
the TM2.c ``tool:`` row again, was started in an earlier session and did not
finish; the row is tried again by the whole sign-off of the head.
