Run queue bound and candidates for release 2.1
==============================================

The lockstep comparison filled the labelers' run queues of 20 entries in
legal streams (design review, R20-1). Before any change we measured what
the queue must hold, in a labeler-only testbench (tests/run_queue/labeler)
that plays a stream of (valid, line start, reject) per clock into one
dvm_labeler and prints the queue's peak occupancy, its widened runs and the
merge engine's line-end phases. It ran on the RTL of 78d1570 (release 2.0's
labeler) and on a copy with the queue's DEPTH set to 255, so that the peak
is seen rather than cut at 20.

Streams
-------

The comparison's seed 2 front lines 292 to 296, replayed from the stage
where samples are classified (a scratch replay, now the committed case
seed2_front_295 of run record run_queue_cases), widened 16 runs, as in the
comparison; the
256th run of line 294 is the widened run, it stays open to the line end,
and 45 runs of line 293 beyond it are passed only after the line end entry,
while the runs of line 295 already arrive. That led to the directed
streams of the specification (Run queue), each a legal stream:

.. list-table::
   :header-rows: 1

   * - Stream
     - Peak, 255 entries
     - Widened, 20 entries
     - Labels exhausted
   * - grow
     - 51
     - 27
     - 0
   * - short
     - 137
     - 117
     - 0
   * - long run
     - 134
     - 195
     - 0
   * - widened
     - 204
     - 184
     - 254
   * - widened, late end
     - 253
     - 233
     - 254

grow needs no gap, short line or widened run: the engine serves 2 runs in 5
clocks against 2 arriving in 4, because a dispatch that reads the
accumulator waits 3 clocks after a write. In the others the line end's
passes (up to 256, one a clock) and, where runs were dropped, the next
line's reader skipping their rows (up to 256 clocks) hold the engine off
line n + 1. Scratch random searches (not committed) on the 255-entry copy found nothing
above these: 600 streams of two random dense lines after two empty lines
peaked at 20, and 900 streams of three random lines inside x = 300 to 1,800
peaked at 17, a grow pattern.

Candidates at synthesis and placement
-------------------------------------

Each candidate is release 2.0's RTL (78d1570) with the queue's DEPTH
changed in both labelers, run through ``make synth`` and ``make place``
(four threads) into its own build folder, and ``make check-floorplan`` on
its placement. Utilization at
scan size counts the cell count's scan area and the 1,036,579 um2 of
macros over the 4,879,500 um2 core.

.. list-table::
   :header-rows: 1

   * - Queue
     - Holds
     - Scan area um2
     - At scan size
     - check-floorplan
   * - 20 (release 2.0)
     - not the streams above
     - 1,545,311
     - 52.91% (outline report 52.92%)
     - 55.1%
   * - 128
     - the storage lower bound as whole entries
     - 2,203,741
     - 66.41%
     - 69.3%
   * - 148
     - the line-end bound, with an engine that keeps up inside a line and
       stores no dropped run
     - 2,333,051
     - 69.06%
     - 72.1%
   * - 260
     - about one line, release 2.0's engine
     - 3,012,046
     - 82.97%
     - 86.3%
   * - 150, overload (made, a388b1c)
     - the derived 144 with an engine that keeps up in overload and
       skips dropped rows
     - 2,492,300
     - 72.32%
     - 75.4%

Every candidate fails the outline's 53.0%, and the specification shows
that every design with the 13 macros at their sizes does: at least 2,250
bits a labeler must sit in registers in the long-run stream (58.8% at scan
size), 1,100 in normal flow (55.8%). None was routed. The detailed
placement read 69.7%, 72.5% and 86.7% for 128, 148 and 260 entries, each
after a global placement that ended at an overflow of 0.10.

The design made
---------------

The queue of 150 entries with the overload of the specification (Run
queue) was synthesized from the RTL of a388b1c (90,513 cells, 29,362
registers; the timing estimate met the clock with 0.02 ns to spare, its
latest path in the reader's skip of dropped rows) and placed
(``make place``, detailed placement at 75.8%, check-floorplan 75.4%).
``make run-queue-streams`` on it:

.. list-table::
   :header-rows: 1

   * - Stream
     - Peak
     - Line end, clocks of passes / to finish / to the first event
   * - grow
     - 21
     - 129 / 8 / 293
   * - short
     - 137
     - 256 / 16 / 4
   * - long_run
     - 134
     - 258 / 8 / 5
   * - widened
     - 78
     - 258 / 24 / 5
   * - widened_late_end
     - 142
     - 258 / 24 / 5

The objects of the design made were compared with those of release 2.0's
labeler copied with 255 entries (so that it never widens), in the labeler
testbench with ``+objects``, on random streams of dense segments, short
lines, gaps in valid and late line ends (a scratch generator, not
committed): 1,930 streams with the engine at 255 entries and then
1,000 more with it at 150 (a388b1c), every object equal and in the same order, no
widened run and no accumulator port fault. ``make check-run-queue`` on
a388b1c: run_queue, run_queue_end and the five replayed cases pass,
rq_bypass fails (R20-2, not yet fixed). Sign-off's bench (``--only
lock,design,bench``): 16 of 16 passed.

The lockstep comparison, now against release 2.0's RTL and up to its first
widened run (``make check-release-compare`` on a388b1c, 237 s): seeds 1, 3
and 4, where release 2.0 widens nothing, pass with every port equal in every
clock from the first reset; seeds 2 and 5 pass up to release 2.0's first
widened run (rear lines 87 and 287, the replayed cases seed2_rear_87 and
seed5_rear_287), where this RTL's rear queues then peak at 33 and 36.

A global route of the placement (``make global-route``, four threads)
left a first-pass overflow of 677 (Metal3 460, Metal5 206), its tightest
gcell at 125% of what detailed routing can fill and 0.3% of the die over
100%, with no setup violation on the global-route estimate (worst slack
+0.31 ns). Release 2.0's first pass had 17 (run record layout_8).

What was not done: no formal proof of the bound, and the peaks are those of
the directed streams and the searches above. The design was not routed in
detail.

Rear-only buffer (R20-2)
------------------------

The scene rq_bypass (tests/rq_bypass) fills the rear queue and then closes
256 rear-only rejects for one wheel slot. ``make check-run-queue`` on the
RTL of 78d1570 ends with it failing beside the five replayed cases, while
run_queue and run_queue_end pass::

    BYPASS rear queue: object of line 2 meets a full bypass buffer (count 2 of 2), with 256 of 256 entries in use
    BENCH FAIL rear queue bypass buffer overflowed by an object of line 2, 256 of 256 entries in use (at 68766.932 ns)

The expected status words read REAR_ONLY 512 and REJECTS 260; the RTL gives
424 and 172, so 88 objects are lost without a count. A clock-by-clock count
of the buffer against u_valve's service of one reject for a slot every
three clocks (specification, Rear queue full) gives 88 for the scene, as
the RTL does, and 98 for a line start 36 clocks late. A buffer of 104
entries was synthesized (``make synth``, flat, in its own folder) and
passed the scene and the twelve runs (``signoff run --only bench``, 16
items): cell area 1,293,052 to 1,546,049 um2, 1,545,311 to 1,860,753 um2 at
scan size, so 59.4% of the core. It was left, because the merge in u_valve
that the specification names would hold the burst in a few entries.
