=============
Design review
=============

The architecture plan was reviewed before design work by working concrete
cases through it, and a second review of the plan added five more cases.
Each finding below held for the plan, and each fix is settled in the
specification. No requirement was eased.

Run names are the testbench's runs (see the verification plan). "passes"
means that the run passes on the RTL in sign-off's bench check and in gate
simulation of both netlists (run record signoff_release, layout of commit
c6325a7, for release 1.2 run record signoff_release_1_2, commit
96b53d7, and for release 2.0 run record signoff_release_2_0, commit
6ed40c2 with the layout of a9efffd). The twelve runs take about a minute there, over sign-off's 40 s
budget, which sign-off notes without failing the check. Run records are
under runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Four lanes reading 16 entries for each of 136 objects a line use
       every bank clock, so front writes and retirement reads stall the
       lanes and the stated rate is missed.
     - high
     - The throughput goal is the lane rate with the queue never empty and no
       front write. Bank port order is front write, retirement read (unclaimed
       only), lane read. Lanes stall alone. Per-bank budget given for the
       densest scene. LANES goes to 5 if the densest run overflows the queue.
     - throughput (FIGURE objects_per_line), workload (no RQ_FULL, no loss,
       FIGURE objects_per_line_densest); passes; FIGURE objects_per_line 136, objects_per_line_densest 63
   * - DR-2
     - Twenty rejects released together reach the wheel 16 clocks apart, so
       a delay taken from the 36-clock bound alone misses their slots.
     - high
     - VALVE_DELAY_MIN = max(SKEW_MAX, 1) - SKEW_MIN + 5, derived from the
       last object of a full queue with stalls, the release rule and the
       skew window. Late rejects are dropped and counted.
     - delay: 256 rear objects on one end line at VALVE_DELAY_MIN,
       every reject in its slot; passes
   * - DR-3
     - After reset a window of 64 entries with 5 written compares 59 random
       entries. One can win, and its claim retires the real partner as
       front-only.
     - high
     - Windows come from the line ring, which starts at 0 after
       initialization, so they cover only entries written since.
     - sparse: sparse traffic after reset, gate simulation from random and
       all-ones memory; passes on RTL; gate simulation not run yet
   * - DR-4
     - A rear-only defect at rear x 1,917 to 1,947 fired valves 119 to 121
       instead of 6 to 8.
     - high
     - The rear labeler mirrors boxes (x' = 2,047 - x) before the queue. Pairs
       use the hull, rear-only slots add SKEW_NOM.
     - match: all three kinds at both line ends, valves and slots;
       passes
   * - DR-5
     - BIST started in traffic changed A_BIST_EN under active ports, left
       flags pointing at overwritten entries and sent the march pattern on
       vw_mask.
     - high
     - BIST only from quiesce, A_MEN low a clock either side of each
       A_BIST_EN change, ERROR for a start in any other state,
       re-initialization with wheel clear when the quiesce ends.
     - bist: start in traffic gets ERROR, BIST from quiesce on all macros,
       traffic after it with no spurious valve; passes
   * - DR-6
     - A release synchronizer on hresetn kept the slave in reset two more
       edges while hreadyout was high, so a write in the first cycle got OKAY
       and was lost.
     - medium
     - hresetn is used directly in the hclk domain, with recovery and removal
       timed. Only core_rst_n has a release synchronizer.
     - host_reset: write and read in the first hclk cycle after hresetn; passes
   * - DR-7
     - hresetn during a commit loaded defaults or a mix into the core, and a
       toggle handshake could see a spurious request.
     - medium
     - Four-phase handshake, holding register without reset, ERROR for
       settings writes until the acknowledge is seen low (see second review
       case 4).
     - host_reset: hresetn in each cycle of a commit, old or new settings whole;
       passes
   * - DR-8
     - Both labelers in the west column gave 88% local density there and 23%
       in the east, and the north rows left gaps smaller than a halo.
     - medium
     - Rear labeler macros east beside the rear queue, rear stream registered
       at both ends of the port band, north rows packed with corridors
       elsewhere, every unit at 65% local density or less.
     - run record: trial placement (density map, global-route congestion);
       routed with 772 overflowed tracks, all on edges with free tracks, and a clean detailed route (layout_3); no overflow since the grid's via stacks were narrowed (layout_6, signoff_closing) until the 20-entry run queues, then 1 track after the global route's repairs (18 at its first pass, 17 beside the front accumulator's west end) in the release layout (layout_7, signoff_release); the density map is not recorded
   * - DR-9
     - SRAM input hold is 1.03 ns on A_DIN and 0.89 ns on A_ADDR at the slow
       corner, about -0.4 ns of slack on hundreds of pins a macro.
     - medium
     - A_BIST_BM tied high, A_BM tied high but on the two wheel macros
       (held-mask write-back), macro clock branch about 0.9 ns early,
       remaining delay cells counted in the budget.
     - run record: hold at slow and fast after the clock tree, with hold cell
       count; SRAM branch 0.88 ns early at slow, 1,471 and 1,014 hold cells, hold met at fast (layout_3)
   * - DR-10
     - A 200 um spare-cell grid gave 0.7 to 1.1% of cell area and left
       channel flip-flops over 150 um from a group.
     - medium
     - About 175 groups at about 110 um pitch, channels included, placed by
       query after global placement.
     - run record: spare-cell check on the final layout; flow check: 317 groups, 1.97% of cell area, farthest cell 142.4 um (signoff_release)
   * - DR-11
     - Start, end, area, class, score and label need 58 bits, more than the
       256x32 run table.
     - low
     - The run table holds start, end and label (30 bits). Area, class and
       score go to the accumulator when the run ends.
     - merge and workload against the reference model; passes
   * - DR-12
     - With 256 blobs open on line n and 256 disjoint runs on line n + 1, new
       runs found no free label.
     - low
     - Labels are freed within the line once the scan passes the closing
       blob's last run. Exhaustion joins the previous run's blob or drops
       the run, and is counted.
     - merge: alternating disjoint 256-run lines, waits and a drop; overflow:
       forced exhaustion and its counter; passes

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - In scan capture the test clock mux makes the paths between the clock
       domains synchronous, but func treats them as asynchronous and shift
       checks only scan inputs, so a hold failure there passes sign-off.
     - high
     - A capture mode (test_mode 1, scan_en 0, one 25 MHz clock, no clock
       groups or crossing exceptions) with setup and hold closed at both
       corners.
     - run record: capture-mode timing at slow and fast; sign-off slack passes in capture at slow and fast, +0.026 ns hold (layout_3)
   * - 2
     - A window ending at the write index at service time grows while rear
       objects wait, overflows 64 and turns valid pairs into single-view
       decisions, depending on stalls.
     - high
     - The window is [F(r + SKEW_MIN - 1), F(r + SKEW_MAX)) from the line
       ring, never the write index at service time.
     - delay: 256 rear objects on one end line at VALVE_DELAY_MIN with
       front writes during their service, every reject in its slot, and
       the line ring read at line age 63 in the clock that overwrites that
       entry; passes since the retirement fix of 2caaf40
   * - 3
     - The views' line numbers depended on when reset ended relative to the
       two markers, shifting the skew by one line.
     - high
     - After a commit lands, front line 0 is the first fs_line_start and rear
       line 0 the first rs_line_start in that clock or later. Earlier rear
       samples are ignored.
     - core_reset and both_resets: marker offsets from 0 to 2,175 clocks, reset released at
       several points, after reset and after quiesce; passes
   * - 4
     - An acknowledge raised only after the copy let a short hresetn start
       commit B while the core still copied A.
     - medium
     - The core raises the acknowledge when it first sees the request and
       holds it until the request is low and the copy has finished. The
       acknowledge synchronizers are not reset, and hresetn lasts at least
       8 hclk cycles, which covers the crossing delay.
     - host_reset: hresetn of minimum length in the first and last cycles
       of a commit, core holds old or new settings whole; passes. Reset
       sweep (make check-reset-sweep): hresetn, core_rst_n and both in every
       cycle of the commit, snapshot and BIST transfers; passes since the
       CTRL fix of 1e83ba8
   * - 5
     - After a core reset alone the core's settings were undefined while the
       host still read back the programmed values.
     - high
     - After core reset or quiesce the core ignores both streams until a
       commit lands, and STATUS.CFG_NEEDED (with its interrupt) tells the
       host.
     - core_reset: core reset alone in traffic, no valve until a commit,
       CFG_NEEDED seen; bist: the same after BIST; passes

Release 1.2
===========

Release 1.1 listed one weakness of the design itself: a commit held by a
stream stopped in mid-run keeps COMMIT_BUSY set, QUIESCE is refused, and only
core_rst_n leaves that state. Release 1.2 changes only metal, so the fix had
to be built from the spare groups near the changed logic (one nand2, nor2,
inverter, mux2 and scan flop with two tie cells per group). We counted the
gates of each candidate on the routed netlist of release 1.1 before writing
RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Candidate
     - Outcome
     - Spare gates
     - Decision
   * - Accept QUIESCE while COMMIT_BUSY, nothing else
     - A commit that the core first sees during the quiesce waits in its
       wait state until the quiesce ends. Clearing QUIESCE in mid-commit
       lands it while the core re-initializes, which clears CFG_NEEDED with
       both streams still ignored.
     - 0 (one tie)
     - rejected
   * - Accept QUIESCE, commit goes on through a quiesce, clearing QUIESCE
       refused while COMMIT_BUSY, CFG_NEEDED cleared only on a ready core,
       APPLY_LINE 0 when a quiesce ends the wait for the apply line
     - The commit always lands whole during the quiesce. hresetn, which
       clears QUIESCE, can still end the quiesce in mid-commit, and the
       landing then leaves CFG_NEEDED set.
     - 3 mux2 (two rewires, one tie)
     - chosen
   * - The same, but leaving the quiesce only once the commit is idle,
       in place of refusing the clear
     - Covers hresetn without the CFG_NEEDED change, but a cleared QUIESCE
       is then silently delayed, which the host sees only through
       QUIESCED.
     - 1 to 2
     - rejected, an ERROR is clearer to the host and matches BIST
   * - Cancel the commit at QUIESCE
     - The landing becomes "not at all", which needs the state machine to
       leave the copy, apply and settle states and a flag for the host.
     - about 6, and a spare flop in a scan chain
     - rejected
   * - A new CTRL command that applies at once
     - A new request needs its own synchronizer and handshake.
     - two spare flops and about 8 gates
     - rejected

The interface version rises from 1 to 2, so that host software can tell the
releases apart. PARAMS is read at data word 0x085, and two nets of the read
decoder already give "register block" and "word 5" (low active). A spare
nor2 joins them into the PARAMS select, and two spare mux2 cells force
hrdata[8] low and hrdata[9] to read_phase while it is high. The whole patch
uses six spare gates (five mux2 and one nor2) in five groups, one tie and
two rewires.

The first version of the patch left APPLY_LINE at the previous apply line
when QUIESCE came after a commit's apply had been issued at a front line
start in traffic and before the next one. The reset sweep on the patched
copy showed it, and two more mux2 cells end that wait with APPLY_LINE 0.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12-1
     - A stream stopped in mid-run with a commit in flight keeps
       COMMIT_BUSY set, and QUIESCE is refused (release 1.1).
     - medium
     - Release 1.2 accepts QUIESCE then, and the commit lands whole during
       the quiesce (specification, Settings commit).
     - bist: a commit held by streams stopped in mid-line ended by
       QUIESCE, COMMIT_BUSY clear 16 hclk cycles after the write (bound
       24), APPLY_LINE 0, restart against the model; reset sweep: QUIESCE
       in every hclk cycle of the commit, alone and with each reset, 1,668
       to 1,670 cases a kind; both pass on the patched copy (run record
       signoff_release_1_2)

Release 2.0
===========

Release 1.1's netlist came to 54.76% of the frozen core at scan size,
against the outline's 53.0%, because the run queues grew from 8 to 20
entries after RTL freeze (377ff69, 85,878 um2 of the 91,079 um2 added
since). Release 2.0 recovers the area inside the same outline with release
1.2's function. At 53.0% the core holds 1,549,540 um2 of standard cells at
scan size beside 1,036,579 um2 of macros. Release 1.2's RTL synthesizes to
1,639,585 um2, so about 90,000 um2 had to go, some 1,420 scan flops at
63.5 um2. The diagnosis and the figures of each step are in run record
r02_area_recovery. Each recovery was measured at synthesis before it was
made:

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - Recovery
     - Unit
     - At synthesis (um2, scan size)
     - How function is kept
   * - Synthesis at high effort in place of medium
     - all
     - 16,090
     - Same RTL. The placed cell area fell with it (run record
       r02_area_recovery).
   * - Units load their active settings straight from the holding
       register at their apply points, and their shadow copies and the
       settings bus go (698 flops and 24 clock gates)
     - both labelers, correlator, fusion, valve, core control
     - 56,199
     - The holding register changes only when a COMMIT is accepted,
       which is refused while COMMIT_BUSY is set, and the acknowledge
       falls only after every unit has applied. A shadow therefore always
       held what the holding register holds at the apply. The copy state
       keeps its 24 clocks, so the handshake keeps its length.
   * - Run queues of 16 entries in place of 20
     - both labelers
     - 28,457
     - Made and withdrawn. The line-end bound counted at most 16 runs
       waiting besides the head, but the lockstep comparison with release
       1.2 found a legal stream that held 19 in release 1.2's queue, and
       three runs were widened with 16 entries. The queues stay at 20.
   * - Tail word of the run queue in a register of its own, in place of a
       20-way read mux
     - both labelers
     - 9,462
     - The tail is the slot written last and is read only when every slot
       is taken; the register loads with every slot write and tail update.
       Proved equal to release 1.2's queue (``make check-run-fifo-tail``).
   * - Synthesis flat, without grouping the logic back into its modules
     - all
     - 9,261
     - Same RTL. Registers keep their names. The placed cell area fell by
       4,861 um2 with it.
   * - The merge pipeline's label cache read from run_label, which is
       loaded by the same gate with the same word
     - both labelers
     - 3,023
     - The two registers always held the same label.
   * - The pair score's sums kept as nets, for the rtl proof (not for area)
     - fusion
     - 239
     - Proved equal to the old arithmetic (run record rtl_check_reject).
   * - Candidates measured and left: effort max (368 um2 more), goal area
       (3,550 at medium), registers merged by synthesis without the keep
       policy (6,469, but the rtl check cannot follow merged registers;
       the one pair that was plainly equal, the label cache, is merged by
       hand above), run queues of 17 or 18 entries (not exact either)
     -
     -
     -

Release 2.0's netlist is 1,545,311 um2 at scan size in the cell count
(52.92% in the outline report, which counts 1,545,588 um2), and its
placement reads 55.1% against release 1.1's 57.0%.
The lockstep comparison bench (tests/compare) runs release 2.0's RTL beside
release 1.2's, extracted from 4a89e57, on the same random streams, AHB
traffic and resets, and compares every output in every clock.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20-1
     - The run queue's line-end bound (at most 16 runs waiting besides the
       head, rtl/dvm_labeler.sv) does not hold. In the lockstep comparison
       a commit's apply on the second line of a dense burst held 17 to 20
       entries in release 1.2's queue, and in two of five seeds both
       releases filled their 20 entries and widened runs at a line start
       (seed 2: 16 front and 13 rear runs, seed 5: 30 rear runs), which
       the specification does not allow (F_RUN_OVERFLOW counts only runs
       after the 256th of a line).
     - high
     - None in release 2.0, which keeps release 1.2's function and so its
       queue of 20. A deeper queue with a proven bound is for the next
       functional release.
     - lockstep comparison (make check-release-compare), seeds 2 and 5;
       listed as a known weakness of releases 1.2 and 2.0. Replayed as the
       cases of tests/run_queue and the directed streams of
       tests/run_queue/labeler (make check-run-queue, make
       run-queue-streams), which fail on release 2.0's RTL
   * - R20-2
     - Under RQ_FULL with dense rear bursts, the rear queue's two-entry
       bypass FIFO overflowed (its overflow assertion) in earlier runs of
       the comparison bench, alike in both releases, so an object may be
       lost without a count.
     - medium
     - None in release 2.0 (the unit is unchanged).
     - seen in development runs of the comparison bench; the scene
       rq_bypass (tests/rq_bypass, make check-run-queue) loses 88 objects
       on release 2.0's RTL

Release 2.1 plan
----------------

Release 2.1 is to remove R20-1 and R20-2 in release 2.0's outline. Both
were first reproduced as failing cases, then derived in the specification
(Run queue, and Rear queue full), and each candidate was measured at
synthesis and at placement before any was made (run record
r21_run_queue_bound).

.. list-table::
   :header-rows: 1
   :widths: 7 30 30 13 20

   * - ID
     - Cause
     - Candidates
     - Expected um2 at scan size
     - Function elsewhere
   * - R20-1
     - Inside a line release 2.0's engine holds an accumulator read for 3
       clocks after a write and falls behind in dense patterns (stream
       grow, 51 entries, in normal flow). At a line end it first passes
       the R runs of the line before that the scan could not pass (up to
       256, after a short line, a widened run or a late end), and with
       dropped runs in the table the next line's reader skips up to 256
       rows. The stream widened_late_end queues 253 entries.
     - Measured and left: queues of 128 entries (the storage every design
       needs in the long_run stream, as whole entries), 148 (release 2.0's
       engine, which does not hold the streams) and 260 (release 2.0's
       engine, about one line): 66.4%, 69.1% and 83.0% at scan size,
       69.3%, 72.1% and 86.3% at placement. Made (a388b1c): 150 entries and
       an engine that is release 2.0's until the queue first holds more
       than 20 entries, then in overload lets a read meet a write through a
       one-entry write buffer and skips the rows of dropped runs; 144
       entries are derived, 142 reached. No design with the 13 macros at
       their sizes meets 53.0%: at least 2,250 bits a labeler must sit in
       registers (58.8%).
     - +946,989 (the design made: 2,492,300 at scan size, 72.3%; 75.4% at
       placement); +658,430 (128), +787,740 (148), +1,466,735 (260)
     - Until overload the engine is release 2.0's clock for clock, so on
       every stream that release 2.0 passed without a widened run every
       port is release 2.0's; after it the objects equal those of release
       2.0's labeler with a queue too deep to fill (1,930 random streams of
       the labeler testbench, and the directed streams).
   * - R20-2
     - u_valve writes rejects for one wheel slot one every three clocks,
       and a burst of up to 256 rear-only rejects for one slot (one rear
       line's closes at a full queue) comes one every two clocks, or one a
       clock after a late start. The rear-only buffer must hold 98
       summaries (171 after a short line). The front table's buffer meets
       the same service (scene front_bypass: 160 objects lost).
     - Measured and left: a buffer of 104 entries (+19.6% cell area; it
       still loses the short-line burst). Made: until a bypass buffer
       meets a push at two summaries, where release 2.0 lost an object,
       u_valve, fusion and both buffers are release 2.0's. In overload
       fusion takes both buffers' heads in one clock (a second path for
       the front one) and u_valve gathers every reject into one of two
       held wheel masks (R21-1); each buffer holds 10 summaries (the count
       gives 6 with the bit-masked write-back of a held mask; at most 3
       used in the scenes, at most 5 in the unit testbench of u_valve).
     - +66,372 (10 entries and a join of rejects, e871bc0, since
       replaced); +315,442 (104 entries)
     - Until overload every port is release 2.0's (comparison, five
       seeds); rejects still land in their target line.
   * - R21-1
     - Both views in bypass at once (a rear object waiting for front line
       r + SKEW_MAX holds the front table full while the rear queue is
       full), and a short line in both views at the same time: 246 closes
       a view one a clock, two objects a clock against fusion's one. With
       10 entries 128 objects of each view are lost without a count
       (scene both_short). A front burst after a short line while the
       rear bypasses at all exceeds it too (scene dense_bypass).
     - Measured (run record r21_both_views_bypass): A, a second decision
       path for the front buffer in overload and two held wheel masks in
       u_valve; B, buffers of 124 entries. Made: A (4ecc362). Both scenes
       pass in ``make check-run-queue``. The held masks' write-back was a
       read and a whole-word write, so a burst behind rejects for four
       other slots needed up to 16 entries by the count (14 in the unit
       testbench); it is now one bit-masked write in the clock no reject
       hits a mask (ea96b24), which needs 6 by the count and 5 in the
       unit testbench (``make check-valve-stalls``), so the buffers stay
       at 10.
     - +36,794 (A, 74.44%); +705,491 (B, 88.15%); +37,596 (buffers of 16
       against 10, outline report)
     - A acts in overload only. There ``object_done`` marks a reject's
       entry into its held mask, and a front object on the second path has
       none (specification, Rear queue full).

The outline's 53.0% and a function that holds every legal stream cannot
both be met with the 13 macros at their sizes. Release 2.1 keeps the
function and the macros, so its utilization stands as an open item.

The whole sign-off of 3296ea8, the layout of the R20-1 and R20-2 changes,
passed every check but drc (run record signoff_2_1_first). The cases of
both faults pass there and in the own checks, so R20-1 and R20-2 are
removed in the RTL; they stay open for the block until a release of
record holds the change.

.. list-table::
   :header-rows: 1
   :widths: 7 30 30 13 20

   * - ID
     - Cause
     - Change
     - Expected um2 at scan size
     - Function elsewhere
   * - R21-2
     - At 77% of the rows in cells the wires and via landings leave only
       narrow channels on Metal2 and Metal3, and the flow's fill in five
       sizes left Metal2 to Metal4 at 31.7%, 32.2% and 34.0% against the
       kit's global 35%, with one Metal4 window under 25%.
     - Tried, not made (run record fill_density): fill in every pair of 14
       sizes from 1 to 5 um, 0.42 um from other metal, on Metal2 to
       Metal4: 35.26%, 35.55% and 42.95% on the same layout, but one BIST
       path then missed setup by 0.193 ns, since the setup ECO extracts
       before the fill. Next: that fill with a setup repair after it.
       Supply straps on Metal2 and Metal3 if the margin of 0.26 points on
       Metal2 does not hold.
     - none (fill only)
     - none; timing changes only through the fill's coupling

