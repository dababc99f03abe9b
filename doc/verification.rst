============
Verification
============

The top-level testbench (tb/elbaite_dvm_tb.sv, module ``elbaite_dvm_tb``)
drives ``elbaite_dvm`` at its ports only and checks it against the
specification, the interface specification and the reference model's cases
in tests/cases. It has twelve runs, chosen with ``+test=NAME``. A run reads
its case folder with ``$readmemh`` from the repository root, prints its
``FIGURE`` lines, and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and
the reason. It writes no file and does not look inside the design.

Testbench
=========

Clocks and resets
-----------------

core_clk runs at ``+period_ns`` (7.352 ns unless given) and hclk at 20 ns.
The hclk phase is a non-integer number of nanoseconds that moves with
``+seed``, and the two periods have no common multiple within a run, so the
crossings meet every alignment. Both resets are applied at the minimum
lengths of the specification (4 core_clk cycles, 8 hclk cycles). hresetn
asserts between edges and is released at a falling edge of hclk, as the
fabric releases it synchronously. At power-up both resets fall 1 ns after
time 0, so that a reset that acts on its edge in simulation sees one.
Nothing is judged before a reset has acted, because gate simulation starts
from random and all-ones states.

Inputs change at falling edges and outputs are sampled 2 ns before a rising
edge of hclk, or at the falling edge of core_clk, so the bench has no race
with the design's own edge in RTL or in a netlist without delays.

Stream sources
--------------

Each view expands its segment list into lines of 2,176 clocks: one line
start with the sample at x = 0, then 2,048 valid samples (or the count that
timing.hex gives), then blanking. The rear view follows the front view by
the offset in timing.hex. timing.hex can also give each view a gap in
``valid`` inside every line, as a sample position and a number of clocks.
The samples from that position on come that many clocks later, so the gap
takes clocks from the blanking. Outside valid samples the class,
confidence and line-start pins carry random values, which the design must
ignore. The densest scene and the throughput run drive zeros there
instead, so that the power figure comes from the scene alone.

Valve monitor
-------------

``vw_valid`` must be high exactly in the clock that follows edge 6 after
each accepted front line start, and low in every other clock. ``vw_mask``
must be zero whenever ``vw_valid`` is low. In strict mode every word is
compared with expected_valves.hex for the case line that was driven, and a
missing word fails too. Inside the event window of a run that restarts the
core, the bench cannot know when line 0 starts again, so a word may follow
any line start but must then be zero. Before line 0, during a reset and
while quiesced, ``vw_valid`` must stay low.

AHB-Lite master
---------------

Transfers run as lists with address and data phases overlapped, with
optional idle cycles between them. Every response is checked against the
rules of the interface specification:

* a write to CTRL takes exactly one wait state before its response, and
  every other transfer none;
* ERROR takes exactly two cycles, ``hreadyout`` low with ``hresp`` high and
  then both high;
* ``hrdata`` is zero in every cycle that is not the data phase of a read
  with OKAY, including idle cycles between lists.

Status checks
-------------

Counters are read through a snapshot and compared with expected_status.hex.
A word given as FFFFFFFF is a line word after a restart, APPLY_LINE,
RQ_PEAK or, in host_reset, a counter that depends on which commits landed.
Such a counter must be nonzero, and the other words are not compared.
STATUS.FAULT must match the fault counters of the case.

Runs
====

Each case line is 2,176 core clocks (16 us). The simulator's rate is set by
the design, so the sum of the lines below is what sets the bench time.

.. list-table::
   :header-rows: 1
   :widths: 13 33 37 17

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - 17 lines, densest scene of 256 runs a line on front lines 0 to 4
       and rear lines 0 to 3, thinning out after them (509 front and 445
       rear objects), then 256 runs a line in both views on front line 12
       with 256 rear objects ending on every rear line from 8 to 12 and a
       full rear queue (448 front and 1,280 rear objects); power is taken
       over front line 12
     - every valve word and counter, RQ_FULL counted and the other fault
       counters zero, every object decided once; the window's 256 runs in
       both views; prints FIGURE objects_per_line_densest from snapshots
       at lines 4 and 8
     - DR-1, DR-11, power
   * - throughput
     - 7 lines, 64 front and 256 rear objects on line 0
     - snapshots back to back from the start of front line 2 to that of
       line 3, no front write or retirement in between, a settle in every
       interval; prints FIGURE objects_per_line from the least-squares
       slope, fails under 136
     - DR-1
   * - match
     - 13 lines, 9 objects a view: pairs, front-only and rear-only objects
       at both line ends, SKEW_NOM 4, a pair at exactly PAIR_MIN, two
       candidates at equal distance, a rear class outside the mask
     - every valve word and counter
     - DR-4
   * - overflow
     - 31 front and 16 rear lines of 2,050 samples: late rejects, then
       widened runs, exhausted labels, window, queue and table overflows
       in a second settings phase
     - every valve word and counter, the commit at line 3
     - DR-2, DR-12
   * - delay
     - 66 front and 2 rear lines, 256 rear objects on one end line at
       VALVE_DELAY_MIN, 80 front writes while the queue drains; the rear
       stream stops after rear line 1 and the front runs on to line 65
     - every reject in its slot; no front entry past line 0 retires, also
       when the completion of front line 64 overwrites line ring entry 0
       at line age 63
     - DR-2, line ring at age 63
   * - sparse
     - 11 lines, 2 front and 6 rear objects right after reset
     - no phantom pair, every valve word
     - DR-3
   * - merge
     - 21 lines: merge chains, U shapes, disjoint 256-run lines, one-sample
       runs a clock apart, joins among 251 open blobs with a later run on a
       joined label, a gap of 127 clocks in ``valid`` before the last sample
       of every line, and two lines of 450 one-sample runs in both views
       that end just before that gap
     - every valve word and counter
     - DR-11, DR-12
   * - ahb
     - 9 lines; every register and ERROR case, transfer types, pipelined
       and foreign transfers, commands and their refusals, commit against
       snapshot, irq, then commit and snapshot and hresetn in traffic
     - responses, read data, reset values, access in the first hclk cycle
       after hresetn, snapshot with clear
     - DR-6
   * - bist
     - 10 lines; BIST_START in traffic, quiesce, BIST, traffic after it
     - ERROR in traffic and during BIST, PASS on all macros, no valve word
       while quiesced, CFG_NEEDED, every word after the resume line
     - DR-5, second review case 5
   * - core_reset
     - 10 lines; core_rst_n in each cycle of a commit, then once in traffic
     - ERROR to commands during and in the first cycle after it, counters
       and line numbers cleared, streams ignored, CFG_NEEDED and its
       interrupt, every word after the resume line, no word from before the
       reset
     - second review case 5
   * - host_reset
     - 66 lines of the probe scene; hresetn in each cycle of a commit in
       traffic
     - access in the first hclk cycles after each reset, the core running
       on, old or new settings whole in every line's valve word, line ring
       entries 25 and 57, the ring's line count past 64
     - DR-6, DR-7, second review case 4
   * - both_resets
     - 10 lines; both resets from the power-up state, in each cycle of a
       commit and of a snapshot, then in traffic
     - registers as after power-up, first-cycle access, every word after
       the resume line, no word from before the resets
     - DR-7

In the signoff run of 2026-12-26 (``--only lock,design,bench,coverage``)
workload printed objects_per_line_densest 63 and throughput objects_per_line
136. The densest figure was 47 before, because its window then ran to the
last line and took in the drain after the dense lines. It now lies inside
the dense lines, where 64 objects of each view end on every line.

The power figure is taken over front line 12 alone, between the times that
workload prints as FIGURE power_from_ns and power_to_ns. Both views carry
256 runs on that line, and the rear queue, which fills in line 10, never
runs empty, so the compare lanes never wait for an object.
``make check-power-window``, which CI runs, plays workload on the RTL with
a check bound into the correlator (tests/power/lane_busy_check.sv), which
counts every lane's clocks over the window and fails the run at the first
clock in which a lane has no object. A lane that has read its share of an
object counts as busy while a lane of the same object, refused its bank port
by a front write or a retirement read, still reads. On the RTL of 2d46e03
the window held 2,176 clocks and 132 objects: 8,448 of the 8,704 lane
clocks read, 64 were refused (the 16 front writes of each bank) and 192
waited for a refused lane. The same check on front line 9, before the queue
fills, failed at clock 914 with 3,652 lane clocks busy. Front line 3 of the
densest scene, where power was taken before, reads in 4,090 of its 8,704
lane clocks.

Runs with an event (ahb, bist, core_reset, both_resets) carry a pair, a
front-only and a rear-only object on line 0 and again on the resume line,
line 3. In ahb the second group is on line 2, because the core runs on. The
runs play their case without a break and place the event inside the case's
event window, which starts at line 1 (line 0 in ahb). At the start of the
resume line the bench takes a snapshot with clear, and expected_status.hex
counts from there.

In bist, core_reset and both_resets the event restarts the core, which
clears the wheel and drops every object in flight. The rejects of line 0
target line 6, after the resume line, so their words are expected to be
zero there. The case holds, from the resume line on, the words and counts
of the objects after the event window alone. A wheel that kept a reject
through the restart fails on line 6. In ahb the core runs on, and every
word is checked.

The gap in merge moves every line end to one clock before the next line
start, so the labeler must close the line while the next line's runs
arrive. In the earlier, longer version of this scene, with the run queue at
its former four entries, merge failed on F_RUN_OVERFLOW (577 against 476)
and R_RUN_OVERFLOW (438 against 388). A run that finds the queue full is
joined to the queued run before it. A front gap alone, without the two
lines of 450 runs, already gave 139 against 88 in the front view. With
eight entries both counts match.

The probe scene of host_reset is generated with the other cases. Every
line holds five one-line front objects, alternating between two groups of
valves. Settings A (settings.hex) and B (settings_2.hex) differ in the front
class mask, CONF_MIN and AREA_MIN, and each of the five objects is rejected
under a different combination of them, so each valve word shows which set
its line used and a mix of the two gives a word that neither set can give.
The area test of a one-line blob uses the AREA_MIN of the next line, in
whose scan the blob closes. The bench builds its own words for both sets and
first checks its words for set A against the case. It learns from
APPLY_LINE whether a cut commit landed and checks every later word against
that set.

A running core applies a commit at the second front line start after its
copy, so the handshake lasts a little over one line (831 hclk cycles) and a
commit is made every two lines, 76 clocks before a line start. The first
commit has no reset and gives the length of the handshake. The cut then
moves through every cycle of the handshake when it is 40 hclk cycles or
shorter, otherwise through its first 17 cycles, its last 11 and the cycle
after it, where the request and the acknowledge cross. The 30 commits take
60 lines. A stopped core applies at once, which core_reset and both_resets
use for their sweeps.

On front lines 26 and 58 a rear object of the line before lies exactly on
the always-rejected object. The probe settings never reject a pair, so that
valve stays clear in those two lines. Each pair's window starts at the line
ring entry of the line before (entries 25 and 57), and no other run reaches
entry 57. A wrong entry leaves the front object unclaimed, and it then fires
its valve. On lines 1 to 64 sixteen more front objects a line pass under
both sets and pair without a reject with a rear object on the line before.
They bring the front table past its last entry near line 50, so that the
lanes read across the end of their banks, and the run goes past line 64, so
that the ring's line count saturates. The table's wrap takes so many lines
that no other run reaches it. The ring's count saturates in delay too (below).

Line ring at age 63
-------------------

The correlator limits retirement to F(L), where L is the oldest end line of
a rear object not yet settled, minus one, plus SKEW_MIN (specification,
Front-only retirement). A listed weakness says that the RTL takes the age of
line L (newest completed front line minus L) one clock before it reads ring
entry L, so that with a full ring and an age of exactly 63, a front line
completed in that clock overwrites the entry being read with F(L + 64).

Retirement follows the rear stream, so L lags the newest completed front
line by the skew spread and a few lines of queue at most, about 50 lines in
a legal stream that keeps the rear view running (spread at most 48). The
age reaches 63 only when the rear view stops while the front view runs on
for 64 lines. host_reset cannot host this: its probe needs front-only
retirement in every line, and so the rear view in every line. The shortest
stream takes 66 front lines: the ring's count must be 64 and L at least 0
(at L = -1 the ring's count never exceeds the age).

delay therefore runs 66 front lines and 2 rear lines. The rear view
completes rear line 0 and stops, so L = 0 (SKEW_MIN 0) from front line 2 on.
The scan of front line 65, the last, completes front line 64 and writes ring
entry 0 while L = 0 is 63 lines old. The front entries of lines 2 to 4 (the
unclaimed 80 of lines 3 and 4) and one front-only reject on line 60, whose
slot 67 lies beyond the case, must never retire: the specification allows
retirement of entry k only once the rear labeler has completed rear line
Lf - SKEW_MIN. The case expects FRONT_ONLY 0, REJECTS 166 (the pairs and
rear-only objects of rear line 0), LATE_REJECT 0 and STATUS.FAULT 0, and
the final snapshot waits 2,340 clocks into line 65, past the completion of
line 64.

That the situation is reached was shown with a scratch copy of the RTL, not
committed, with a $display in dvm_correlator.sv: at 1,060,382.6 ns the ring writes entry 0 with F(64) =
120 (completion of line 64, completed count 64); in the next clock, at
1,060,390.0 ns, the retirement limit is loaded with retire_age 63,
count_3 64 and slot 0, which now reads 120 instead of F(0) = 22, and the
limit goes from entry 22 to entry 120 and is then held (age 64). A copy of
the case that ends after front line 64 (65 lines, line 64 never completed)
reaches age 63 with a full ring but no overwrite, and passes.

Result on the RTL, at 830c142 and again at 70dd6be (the settings reset,
which leaves the ring and retirement as they were): delay failed. At the
final snapshot (1,064,846.9 ns) LATE_REJECT read 48 (expected 0),
FRONT_ONLY 81 (0) and REJECTS 167 (166), and STATUS.FAULT read 1 at
1,063,967 ns (expected 0). The 81 unclaimed entries of lines 3, 4 and 60
retired as front-only at the end of line 65, 48 of them rejects for slots
10 and 11 that had long been sent, and one for slot 67. This was the
weakness, shown at the ports.

The correlator now holds the retirement limit in the clock after a front
line completes when the ring slot that it reads is the one just written, as
it does for any line more than 63 lines old. With that change delay passes
with every run of the bench (signoff run of 2026-12-26, ``--only
design,bench``).

Mutation survivors
==================

The sign-off mutant check draws 30 mutants over the whole design and 20 in
control logic. Of the main draw, 12 survived the first version of this
bench. The cases and the probe scene above were sharpened for them, and
each survivor now has one of the verdicts below. A mutant is caught when a
run fails.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Verdict
   * - 0
     - front run queue ``room`` stuck at 1
     - Not reachable in a legal stream. It acts only when an entry is
       pushed into a full run queue. With eight entries a legal stream did
       fill the queue at a line start (attempt 2 below), but then the
       unmutated RTL joined runs and failed the run itself. The queue now
       has 20 entries, and the line-end bound leaves at most 16 waiting
       besides the head, so no legal stream fills it (attempts 1 and 2).
   * - 1
     - ``copy_index[2]`` inverted
     - No port effect. The copy still takes all 24 words exactly once, in
       another order, and no unit loads its shadow before the copy ends.
   * - 4
     - fusion ``rear_low[9]`` stuck at 0
     - Caught by match. The pair at PAIR_MIN, whose REAR_WEIGHT times the
       low score nibble is 520, loses its reject.
   * - 5
     - bit 2 of SKEW_NOM in the rear-only slot stuck at 0
     - Caught by match. The rear-only rejects land four lines early.
   * - 7
     - ``claim_valid_delayed`` never reset
     - No port effect. It follows ``claim_valid``, which the reset holds
       low, at the first core_clk edge of every reset, and nothing reads it
       before the reset ends.
   * - 8, 14
     - line ring slots 25 and 57 load in every clock
     - Caught by host_reset, where the probe pairs on lines 26 and 58 and
       the filler pairs of those lines lose their partners. No other run
       reaches line 25.
   * - 16
     - prefetch reads slot 5 instead of slot 1
     - Caught by merge. The front one-sample runs of lines 15 and 16 no
       longer join into one blob.
   * - 17
     - rear queue takes an object directly only when the head is leaving
     - Latency only. An object that reaches an empty queue passes through
       the SRAM and reaches the head three clocks later. When a decision is
       made inside a line is free, so no port rule sees it, and every
       reject of the twelve runs, at VALVE_DELAY_MIN, reaches the wheel at
       least 4,073 clocks before its readout (attempt 3). RQ_PEAK shows it,
       but the specification sets no time from a close to the release
       (attempt 4).
   * - 20
     - rear class mask bit 151 stuck at 1
     - Caught by match. The rear object of class 151 becomes a rear-only
       reject.
   * - 24
     - BIST collar ``fail`` never reset
     - No port effect. Every BIST clears it before its first compare, and
       BIST_RESULT takes it only when a BIST ends. Set aside by sign-off's
       rule in the run of 2026-12-26 (below).
   * - 27
     - bit 5 of label 9's entry inverted in the merge compare
     - Caught by merge. Blob 9 joins blobs 36 to 41 when label 41 is
       merged away.

In the control draw, 102 (rear merge table entry 102 never rewritten) is
caught by merge through the run that names label 102 after its join. 105
(fusion REAR_ONLY_MIN loaded with settings words 20 and 21 too) has no port
effect, because word 22 is copied after them. 108 (the rear early-start
window flag never reset) has no port effect for the same reason as 7. 107
(a new front run taken as the end of a touched run when a label was assigned
in the clock before) is caught by merge, where the three new runs of front
line 10 are queued back to back. No label runs out, and a blob across most
of the line rejects on line 16.

Attempts on the survivors
-------------------------

Mutants 1, 7 and 24 change no port (table above). The attempts of
2026-12-26 on the two others, each measured with the bench on the RTL and,
for the queue depths and slacks, with a $display in a scratch copy of the
RTL that is not committed:

1. Mutant 0, a line end into a full queue. The only push into a full run
   queue that the unmutated RTL handles exactly is a line end onto a queued
   run, which it folds into that run. Stream: front line 0 with 255
   one-sample runs on the even x from 1,538 to 2,046, line 1 with 254 on the
   odd x from 1,539 to 2,045, each touching two runs of line 0, and the line
   end in the clock after the last run. At most one entry was queued at the
   line end. The merge engine dispatches one event a clock, and this, the
   densest pattern of runs, needs exactly one (two touches every two
   clocks). The port rules that hold a dispatch back (a read three clocks
   after a write, a touch two clocks after a label assignment) were worked
   through for runs of three samples over one-sample runs and for single
   touches inside this pattern: each held clock is paid for by an event
   that the pattern leaves out, so the queue does not grow inside a line,
   and a queue of eight at x = 2,047 was not reached. Not caught.
2. Mutant 0, a full queue at a line start. Scene ``run_queue``
   (``python3 model/make_cases.py --scratch run_queue --out DIR``, then
   ``+test=sparse +case_root=DIR``): front line 0 holds 256 one-sample
   blobs from x = 6, line 1 starts with three new runs before any close
   (two wait, one is dropped) and ends one clock before line 2 starts (gap
   in valid before its last sample), and line 2 starts with one-sample runs
   on every odd x up to 71, then a lone front-only reject at x = 73. The
   two label grants at the end of line 1 hold the engine while the runs of
   line 2 arrive, the queue fills, and 13 runs between x = 17 and 73 find
   it full. The unmutated RTL joins each to the run queued before it: the
   valve word of front line 8 is 0000001F instead of 00000010 (at
   133,416.7 ns, the lone reject joined to the blob of the odd runs), and
   the final snapshot reads F_RUN_OVERFLOW 13 (expected 0), F_OBJECTS and
   FRONT_ONLY 225 (226). The specification has no run queue:
   F_RUN_OVERFLOW counts only intervals after the 256th run of a line, and
   label exhaustion is stated not to depend on clock timing. The same scene
   passes without the gap (at most one entry queued) and without the
   waiting runs (at most two). This was an RTL fault, not a catch of
   mutant 0. It was fixed at its cause (377ff69): the run queue now holds
   20 entries, sized from the line-end bound that ``rtl/dvm_labeler.sv``
   gives (the engine takes the first run of the next line at most 36
   clocks after the line end entry, so at most 16 runs wait besides the
   head). A second scene, ``run_queue_end``, adds a dense end to line 1:
   74 one-sample runs on the odd x from 1,901 to 2,047, each touching two
   runs of line 0, all in the last 149 clocks of the line after a gap of
   128 clocks in valid. On the eight-entry queue it failed like run_queue
   (13 runs joined, FAULT set, F_OBJECTS 150 against 151); on the 20-entry
   queue both scenes pass. A scratch copy of the RTL with a 256-entry queue
   and an occupancy $display, not committed, read at most 15 entries in
   use in run_queue, run_queue_end, run_queue_end with the runs of line 2
   on the even x, and a scene of eight lines of 256 one-sample runs each
   touching two of the line before (at most 6). ``make check-run-queue``
   runs both committed scenes on the RTL and is part of ``make signoff``.
   They stay outside the twelve runs, whose bench time is over budget
   already.
3. Mutant 17, a late reject. The mutant delays by three clocks only an
   object that reaches an empty rear queue. The slack of every written
   reject to the readout of its slot, over all twelve runs, all at
   VALVE_DELAY_MIN, is at least 4,073 clocks (delay, the pairs of slot 7;
   throughput 4,732, workload 5,578). A lone object has more. With
   SKEW_MAX of 2 or more it reaches the empty queue lines before it is
   eligible, which absorbs the three clocks. With SKEW_MAX 0 or 1 it is
   decided within tens of clocks of its close, and even the latest close
   that the stream rules allow (rear line r + 1 starting 2,175 clocks after
   front line r + 1, pe_max 2,047) leaves about two lines before slot
   r + SKEW_MAX + 5 is read; the analysis of the shortest valve delay keeps
   0.93 line in reserve even for a full queue. Three clocks cannot make a
   reject late. Not caught.
4. Mutant 17, RQ_PEAK. The mutant keeps an object that reaches an empty
   queue three clocks longer. Two one-sample rear objects on rear line 0 at
   rear x = 100 and 103 (or 104), closing three or four clocks apart, with
   rear line 1 starting 2,100 clocks after front line 1 so that both are
   eligible at once and the lanes free, read RQ_PEAK 1 on the RTL and 2
   under mutant 17 (scratch copy of the bench that prints RQ_PEAK, on the
   mutant build). The specification bounds no time from a close to the
   release, so a peak of 1 is no rule that the bench may check, and the
   check was not added. A bound on that time in the specification (for an
   object that reaches an empty queue eligible, with free lanes) would make
   this a check that catches mutant 17.

With the retirement fix of 2caaf40 every run passes, and the mutant check
(signoff run of 2026-12-26, ``--only lock,design,bench,coverage,mutants``
on 2caaf40) catches 26 of 30 in the main draw and 18 of 20 in the control
draw, which meets both bars. The caught mutants are those of the last whole
sign-off (25 of 30, 18 of 20) but one: sign-off set mutant 24 aside in this
run, without a proof, under its rule for changes of a RAM's idle pins,
unused reads or scan mode, and drew mutant 30 instead (bit 6 of
``take_lower`` stuck at 0 in the front label table's entry 118), which
workload catches. So the bar is met by the draw, not by a new catch. The
survivors are 0, 1, 7 and 17 in the main draw, and 105 and 108 in the
control draw (above). The attempts above caught none of them.

Running
=======

The sign-off command builds the bench from design.json and runs it once for
each plusargs entry, from the repository root. A build by hand needs the
kit's cell models (sg13g2_udp.v, sg13g2_stdcell.v) and, with FUNCTIONAL
defined, its SRAM models (RM_IHPSG13_1P_core_behavioral_bm_bist.v and the
256x64 and 256x32 macros), then the RTL with rtl/dvm_pkg.sv first, then
tb/elbaite_dvm_tb.sv. A run takes ``+test=NAME``, ``+seed=N`` and
``+period_ns=7.352``.

``+failure_limit=N`` lets a run go on past the first eight failures, and
``+ahb_trace`` prints every sampled bus cycle. ``+case_root=DIR`` reads the
cases from another folder, which is how the valve and status checks were
seen to fail on a corrupted case.

``make bench-four-state`` runs the twelve runs in the four-state simulator,
which sign-off does not. On the RTL of 377ff69, the RTL of release 1.1,
all twelve ended BENCH PASS (2026-12-26, 38 s in all while a sign-off ran
beside them; 16 s alone on the RTL of 1a84212).

Limits
======

* The observation points of the interface specification are not used,
  because the bench must not reach inside the design. The bound of 36 clocks
  from release to wheel write is therefore not asserted, and only shows as
  a late reject in delay and workload.
* FT_OVERRUN in the overflow case is exact for LANES = 4 only.
* Whether a settings write gets ERROR while the core is not ready is not
  checked, because the interface specification lists it only for the cycle
  after hresetn.
* Scan, test_mode and the SRAMs' timing are outside this bench.
* A commit made while the streams are stopped stays busy until a line
  start (the specification's known weakness), so the ahb run re-initializes
  the core through a quiesce before each such commit.
* The twelve runs simulate 4.57 ms together, 267 lines of 2,176 clocks,
  and took 57 to 76 s in sign-off's bench checks of 2026-12-26 (``--only
  design,bench`` and ``--only lock,design,bench,coverage,mutants``, on a
  machine shared with other runs), against the 40 s that sign-off allows.
  delay takes 12 to 17 s of them. Before it was lengthened from 12 to 66
  lines for the line ring at age 63, the runs simulated 3.71 ms, 213 lines,
  and took 54 to 60 s. The design simulates at 50 to 90 us of simulated time a second,
  so a line costs 0.2 to 0.3 s. The design has 829 latch-based clock
  gates, each of which makes its register bank a clock of its own in the
  simulator, and this is the likely cause of the low rate.
* host_reset and delay take 66 lines each and 12 to 17 s each. The probe
  pair of host_reset must reach line ring entry 57, which line 58 first
  uses, and the ring's line count saturates only after line 64. The 30
  commits of its sweep, two lines each, fit in the same lines. delay needs
  64 completed front lines after its rear view stops (Line ring at age 63).
  The other ten runs take 135 lines, and most of a run's length is its
  valve delay of 5 or 6 lines after its last object, so none of them can
  lose much more without losing what it tests.
* Gaps in ``*_valid`` are driven only in merge, as one gap before sample
  2,047 of every line. Only the rear run of line 12 (x = 0 to 2,047) spans
  it. Short or repeated gaps, and gaps in the other runs, are not driven.

Reset sweep
===========

``make check-reset-sweep`` (tools/reset_sweep.mk, outside the twelve runs
and outside CI) runs tests/resets/reset_sweep_tb.sv, which like the main
bench drives and observes the ports only. One process for each reset kind,
hresetn alone, core_rst_n alone and both together, each at its minimum
length (8 hclk cycles released at a falling edge, 4 core_clk cycles), cuts
four transfers between the clocks in every hclk cycle:

* the commit in traffic, written 76 clocks before a line start (829 hclk
  cycles from the end of the CTRL write to COMMIT_BUSY low);
* the first commit, on a core that waits for one after a quiesce (15);
* the snapshot with SNAPSHOT_CLEAR (5 to 7);
* the BIST from BIST_START to BIST_BUSY low: request, march and the return
  of the result (948).

Each length is measured first without a reset. The cuts then run from three
cycles before the end of the CTRL write (its address phase, wait state and
last cycle) to three cycles after the busy flag fell, at a fraction of the
cycle that moves with the offset and the seed: 1,826 or 1,827 cuts a kind. Each
process prints every transfer's length, the offsets it cut and how many cuts
ended each way, and ``SWEEP PASS`` or ``SWEEP FAIL``; the recipe ends with
one of them for all three.

Every line of the scene holds 19 one-line objects a view. Settings A and B
differ in every word of both class masks, in CONF_MIN and in AREA_MIN, and
each object is rejected under another combination of them, so a valve word
shows which set its line used, and a mix gives a word that neither set
gives. After each cut the bench checks:

* valves: every word against the sets of its line; vw_valid only six clocks
  after a line start, and every one while the core runs; none from a core
  reset or quiesce to front line 0, which must be the first line start after
  the landing; words of lines 0 to 5 after it zero;
* hresetn: a write while it is low has no effect and the slave shows
  hreadyout high, hresp low and hrdata 0; an access in the first cycle after
  it is served and the registers read their reset values; a settings write
  there is refused while COMMIT_BUSY shows an acknowledge; the core runs on;
  a commit cut inside its CTRL write does not land and one cut two or more
  cycles after it lands whole (APPLY_LINE and the valve words); the
  snapshot's clear is all or nothing, by the same rule; a BIST that the core
  started ends with its result, then the core re-initializes;
* core_rst_n: commands refused in it and right after it; the cut handshake
  ends with its DONE bit; the request is served after the initialization if
  the cut came before the host could see the acknowledge (offset 0 or less),
  and not if after it (5 or more); the copies are either the snapshot from
  before the reset or one with cleared counters; QUIESCE stays; BIST_RESULT
  never shows a failing macro; after the restart the counters are cleared,
  line 0's objects are counted under the new set and its words follow;
* both: registers as after power-up, settings words 0, no BIST.

Two more transfers place the reset at points inside a clock, at the two
crossings where a reset meets flops of the other domain:

* clear, with hresetn alone. A SNAPSHOT with SNAPSHOT_CLEAR is written at
  clock 1,000 of a line, and hresetn falls at ten points of each core clock
  from the rise of snap_req on, around the core clock that takes the
  snapshot. Every counter must then read either its count after a clear at
  the write or its count without one, all of them the same one, and FAULT
  must read 0 after the clear and 1 without it.
* decision, with core_rst_n alone. core_rst_n falls at nine points of each
  hclk cycle from the address phase of a CTRL write to the cycle after it,
  so that it meets the edge that ends the wait state from either side, for
  COMMIT in traffic, SNAPSHOT, BIST_START on a quiesced core and QUIESCE on
  a running one. OKAY must come with the command taken (its busy flag or
  QUIESCE set behind the write, then the commit landed, the snapshot
  served with cleared counters, BIST_BUSY and BIST_DONE, or the core
  quiesced after its initialization), and ERROR with none of these and
  the copies and BIST_RESULT unchanged.

Zero-delay simulation cannot show the uneven fall of a reset at the
endpoints of a crossing, which is what these transfers guard against, so
both pass also on the RTL before 2d46e03, which changed the slave. They
check that the outcome at the ports is whole, and the crossing entries of
the sign-off configuration give the reasons.
``RESET_SWEEP_ARGS='+transfers=clear,decision +break=whole'`` expects both
outcomes the wrong way round, and the sweep must then end in SWEEP FAIL.

The start state is random: the simulator runs in its two-state mode with
every register and SRAM word at a random value, seeded for each process
(tools/reset_sweep.mk). It simulates this bench at 350 to 450 us of
simulated time a second, about 20 times faster than in four states, which
gave the same results on a part of the commit sweep. In two-state RTL an asynchronous reset acts on its falling
edge, so a core reset synchronizer that powers up at 0 sees none, and the
status counters, behind closed clock gates, then keep random values (3 of 16
start states with the resets 1 ns after time 0, ``+reset_at_start``), which
silicon and the gate models, clearing on the level, would not. The bench
therefore lets the clocks run three core clocks from the random state, with
the design's assertions off, before the power-up resets.

The whole sweep simulates 185 to 285 ms a kind and takes about 11 minutes of
wall time on three cores. ``RESET_SWEEP_SEED`` gives another start state and
hclk phase; ``RESET_SWEEP_KINDS`` and ``RESET_SWEEP_ARGS`` (``+transfers=``,
``+kmin=``, ``+kmax=``) run a part. With ``RESET_SWEEP_ARGS='+break=expect'``
the landing and clearing rules are turned round, and the run must fail.

In its first runs the sweep failed at offset -1 with hresetn and at offset 0
with core_rst_n, and nowhere else. The slave raised a command's request at
the end of the CTRL write's wait state, a cycle before its data phase ends:
hresetn in the write's last cycle then did not stop a commit or a BIST, and
core_rst_n in the cycle after the write could meet an acknowledge already in
the host's synchronizer, so the request was not served after the
initialization. The slave now holds an accepted command until the end of the
data phase, and the sweep passes for all three kinds (make
check-reset-sweep, seed 1, 706 s of wall time). The sweep also counts,
without failing, CTRL writes answered OKAY though core_rst_n met their last
cycle (4), BIST cuts by core_rst_n that raise BIST_DONE without a result
(949), and snapshots after core_rst_n, before front line 0, whose FRONT_LINE
and REAR_LINE read 0, as the specification now gives them. Settings words 18
to 23 are the same in both sets, so a mix in them would not show. The sweep
runs the RTL only, at one hclk phase a process, and resets a cycle shorter
than the minimum (``+break=short``) pass there too, since the RTL clears at
once: it does not show that the minimum lengths are needed.

Release 1.2
===========

Release 1.2's bench, model, cases and reset sweep were a patch applied to
a copy of the tree, beside release 1.1's files. They were merged into the
tree at 4a89e57, and the specification's lock now holds that bench, its
cases and the sweep. The sections above describe the merged files.

Changes to the twelve runs
--------------------------

* Every run reads PARAMS and expects interface version 2.
* ahb expects QUIESCE to be taken during a commit and its clear to be
  refused, then leaves the quiesce and commits again. Its commit is made on
  a core that waits for its first commit, so it checks the responses only.
* bist gains the directed case, after its BIST part. It commits set A in
  traffic and takes a snapshot (APPLY_LINE 2), stops both streams at clock
  1,000 of a front line, writes set B and COMMIT, and checks a line and 400
  clocks later that COMMIT_BUSY is still set. It then writes QUIESCE (OKAY),
  a clear of QUIESCE (ERROR, with STATUS still showing COMMIT_BUSY after
  it) and BIST_START (ERROR), and waits for COMMIT_BUSY to fall within 24
  hclk cycles of the QUIESCE write (40 core clocks, the synchronizers, the
  write and one poll). COMMIT_DONE, QUIESCED, APPLY_LINE 0 in a snapshot,
  PARAMS version 2 and a BIST from this quiesce follow. It then clears
  QUIESCE, checks CFG_NEEDED and settings word 23, commits again without
  rewriting the words and restarts both streams. Every valve word and the
  final status words after the restart are compared with the model's case
  for set B (settings_2.hex, written by the generator).

The bist run grew from 169 to 287 us of simulated time, and the other runs
are unchanged in length. On the patched copy all twelve pass in the four-state
simulator (42 s in a row) and in sign-off's bench check (``--only
lock,design,bench`` took 56 s of wall time on the copy of 96b53d7, and CI's
step ``eco_function`` passed on a clean clone of the same commit).

Changes to the reset sweep
--------------------------

A fifth transfer writes QUIESCE with its address phase in every hclk cycle
from one cycle before the end of the COMMIT write to three cycles after the
commit's own length, in two passes: QUIESCE alone, and QUIESCE followed two
cycles after its write by the process's reset. Alone, a clear of QUIESCE
follows at once and must be refused while the commit is in flight and taken
after it, COMMIT_BUSY must fall within 21 hclk cycles of the QUIESCE write,
COMMIT_DONE and QUIESCED must be set, and a snapshot in the quiesce must
read APPLY_LINE 0, or the apply line in traffic if QUIESCE came after the
units' line start. With hresetn, QUIESCE reads 0, the core re-initializes
and CFG_NEEDED is still set a line later with no valve word. With
core_rst_n, COMMIT_DONE, CTRL.QUIESCE and a new quiesce after the
initialization follow, and the request is not served again from offset 1 on.
With both, the registers read as after power-up. Each cut ends with QUIESCE
cleared, the new set committed and the restart checked.

Settings sets A and B now differ in every word from 18 to 23 (SKEW_MAX,
MATCH_DIST, the weights, PAIR_MIN, the single-view minima and MARGIN). Only
MARGIN shows at the valves: under set B each reject also opens the valves
either side of its own. The bench's table of stream lines grew to 65,536,
since the sweep now simulates 525 to 590 ms a kind.

On the patched copy the sweep passed for all three kinds (seed 1, 1,845 s
of wall time on three cores, 2026-12-26 in the working checkout of
96b53d7). Per kind it cut 1,668 to 1,670 QUIESCE cases on top of the 1,826
or 1,827 cuts of the older transfers, the commit ended by QUIESCE alone
cleared COMMIT_BUSY at most 13 hclk cycles after the write, and no
APPLY_LINE was wrong.

With the first RTL patch (b2885b2) the sweep failed on APPLY_LINE alone:
QUIESCE after a commit's apply had been issued at a front line start in
traffic, and before the next line start, left APPLY_LINE at the previous
apply line (1,599 cases with hresetn, about 800 with each other kind). The
RTL patch now ends that wait with APPLY_LINE 0 (134cfae).

Seen to fail
------------

* The new bench on release 1.1's RTL: bist fails 24 checks and ahb 96
  (QUIESCE refused, clear taken, COMMIT_BUSY stuck, APPLY_LINE 2).
* bist with set A's file in place of settings_2.hex: the valve words of
  lines 13 and 14 and status word 21 fail.
* The new sweep transfer on release 1.1's RTL fails for all three kinds.
* The patched RTL with release 1.1's CFG_NEEDED rule: the hresetn pass fails
  at offsets -1 to 3, so the sweep reaches a commit that lands while the
  core re-initializes.
* The expected valve words without set B's margin: the sweep fails.

Limits of the release 1.2 checks
--------------------------------

* A commit that lands whole in the quiesce is not seen directly at the
  ports. The restart needs a new COMMIT, which copies the words again, so a
  partial landing in the quiesce would pass the bench and the sweep. Sign-off's
  equiv proof of the ECO netlist and its rtl check stand for the landing
  itself.
* The directed case covers one stop point, one seed and one hclk phase. A
  commit made before the streams stop and held by the stop is not run.
* The BIST_START refusal in the directed case does not isolate the
  COMMIT_BUSY rule, since BIST_START is also refused while QUIESCED is
  clear.
* No snapshot is taken while COMMIT_BUSY is still set in the quiesce.
* In the sweep the reset always falls two cycles after the QUIESCE write.
  QUIESCE during the first commit, during a snapshot or with other commands
  is not swept, and the sweep runs one seed in the two-state mode only.
* Of the differences in words 18 to 23, only MARGIN changes a valve word.

Release 2.0
===========

Release 2.0 keeps the bench, cases and reset sweep of release 1.2 as they
are locked. Its RTL changes must keep release 1.2's function at the ports
and registers, which three checks of the project show beside sign-off's.

Lockstep comparison with release 1.2
------------------------------------

``make check-release-compare`` (tests/compare/release_compare_tb.sv,
tools/compare.mk) extracts release 1.2's RTL from 4a89e57 with git archive,
gives every module and the package the prefix ``r12_``, and runs it beside
the tree's RTL in one bench on the same inputs. The bench was written from
the interface specification, not from the RTL changes:

* both streams with gaps in valid, early line starts, objects over a few
  lines with a mirrored twin, and dense bursts after the model's run-queue
  scenes (256 one-sample blobs, a line that ends in the clock before the
  next starts, then one-sample runs on every odd x);
* an AHB-Lite master with settings writes, COMMIT, SNAPSHOT with and
  without clear, QUIESCE set and clear, BIST_START, INT_ENABLE and
  INT_STATUS writes and reads of every register and status word, the status
  words read after every snapshot, and words 18 to 23 changed only while
  STATUS.IDLE is set, as the specification asks;
* hresetn and core_rst_n at random times, at their minimum lengths and
  longer, alone and together, some of them with a commit in flight.

Every output port is compared 0.1 ns before every rising edge of both
clocks, and the run stops at the first difference. Four seeds start from
zeros and one from random register values, 1,000 front line starts each,
in about 3.5 minutes on four threads. On the release RTL all five pass:
about 100,000 AHB transfers, 330 to 340 landed commits, 930 to 1,050
snapshots, 34 to 44 quiesces, 18 to 28 BISTs and 46 to 52 resets a seed,
and 81 to 149 valve words with a reject. The random start gives 17 port
differences before the power-up resets and none after them.

Seen to fail: with the reference's run queues cut to 4 entries, or with
the reference taking COMMIT while COMMIT_BUSY is set, every seed fails.
The RTL with run queues of 16 entries, the third recovery first made,
failed three of five seeds on R_RUN_OVERFLOW, where release 1.2's queue
held 17 to 20 entries. The same bench on the release RTL with the run
queue's ``room`` stuck at 1 in both labelers (sign-off's surviving mutant
0) fails seeds 2 and 5.

The comparison also showed a fault of release 1.2 that release 2.0 keeps.
In seeds 2 and 5 both designs fill their 20-entry run queues at a line
start and widen runs (seed 2: 16 front and 13 rear runs, seed 5: 30 rear
runs), which the specification does not allow (design review R20-1).

Reset sweep on release 2.0
--------------------------

The locked sweep passed on release 2.0's RTL in the release run (seed 1,
1,409 s of wall time), and its summary lines (each transfer's length, the
offsets cut, the outcomes, the QUIESCE notes and the counts of valve words
and lines) equal, for all three kinds, those of the same sweep on release
1.2's RTL (4a89e57), run beside it with the same seed.

Run queue proof
---------------

``make check-run-fifo-tail`` (tests/formal/run_fifo_tail, tools/formal.mk)
proves release 2.0's run queue, whose tail word is held in a register of
its own, equal at every output in every clock to release 1.2's, taken from
4a89e57, for every input sequence and every start value of the slot and
tail words. Output equality alone is not inductive, so the miter also
asserts that both queues hold the same pointers, count and head and the
same word in every queued slot, and that the tail word equals the newest
queued slot whenever the queue holds an entry. SBY's k-induction at depth 4
(smtbmc with z3) proves all of it in 13 s, with the slot and tail words
starting free and independent in each design and the kit's scan clock gate
modelled by its function (tests/formal/run_fifo_tail/sg13g2_slgcp_1.sv).
The tail matters below a full queue too, because a clock with scan_en high
loads every slot from it. With ``FORMAL_BREAK=tail`` the tree's tail word
loads on slot writes only: the induction step fails on the tail assertion,
and the check's bounded search from reset (depth 50, ABC's bmc3, every word
starting at zero, scan_en held low) finds event_overflow differing at step
24, after one push into the head, 20 pushes that fill the queue, a widen
with a run and a line end, and a widen without a run. Unbounded proofs by
PDR, on the output equality alone and with the invariant, ran 7 to 28
minutes each without an answer and are not part of the check.

Mutation survivors of release 2.0
---------------------------------

The draw comes from each expression's own text, so release 2.0's draw is
release 1.2's but where the RTL changed. In a check run on the release RTL
before the extra bench below (``--only mutants``, 2026-12-27) sign-off
caught 26 of 30 in the main draw, with mutant 24 set aside by its rule and
redrawn, and 19 of 20 in the control draw. In the whole release run of
a9efffd, and in CI on d998e7a where the mutant check ran beside the layout,
sign-off's analysis of mutant 24 (a BIST collar's fail flag never reset)
did not end in its time, the mutant stayed a survivor, and the main draw
read 25 of 30 against the bar of 26.

Mutant 17 now has a better test. The model's scratch scene rq_peak
(``python3 model/make_cases.py --scratch rq_peak``, committed as
tests/rq_peak) puts two one-sample rear objects on rear line 0 at rear
x = 100 and 103. Rear line 1 starts 2,100 clocks after front line 1, so both
are eligible when they close three clocks apart, and the lanes are free.
Each goes straight to the head of the empty queue and leaves before the
next arrives, and release 1.2 reads RQ_PEAK 1, which release 2.0 must keep.
The testbench runs the scene as ``+test=sparse +case_root=tests/rq_peak``,
and sign-off runs it as an extra bench (signoff/elbaite_dvm.toml), which
counts for coverage and mutants but not at a release. It passes on release
1.2's RTL and on release 2.0's, and with mutant 17 in the RTL it fails:
``status word 25 is 2, expected 1``. With it the function checks on
a7ad091 (``--only lock,design,bench,coverage,mutants``, clean checkout)
caught 26 of 30 and 19 of 20 with mutant 24 a survivor. CI runs the
function checks alone before the layout, and checks that the scene's files
are current.

The whole sign-off of 6ed40c2 (run record signoff_release_2_0) then
caught 26 of 30 in the main draw and 19 of 20 in control, with mutant 24 a
survivor. Sign-off notes that the design's own bench alone catches 25 of
30 (83.3%), which is what binds at a ``--release`` run, since the extra
bench does not count there; no such run was made.

The survivors are then 0, 1, 7 and 24 in the main draw and 107 in the
control draw:

* 0 (run queue ``room`` stuck at 1): reachable now. Legal streams of the
  lockstep comparison fill the queue, and that bench catches the mutant in
  seeds 2 and 5. Sign-off's mutant check runs the locked bench and the
  extra bench, whose runs do not fill the queue, and the comparison's runs
  are too long for it.
* 1 (``copy_index[2]`` inverted): no port effect. In release 2.0 the index
  only counts the copy step, and with the bit inverted it still passes
  through 24 values before the last, so the step keeps its length.
* 7 and 24: as in release 1.2 (table above).
* 107 (the rear run extraction's quiet flag never reset): no port effect,
  read from rtl/dvm_labeler_runs.sv and rtl/dvm_core_control.sv. The flag
  loads ``accept && (line_begin || hold > 1)`` in every clock, and the
  labeler's accept is a register that the reset clears and that rises only
  at a clock edge. At that edge the mutant's flag loads the old accept, 0,
  as the unmutated flag does, so both agree from the first clock in which
  accept is high. Before it the flag reaches only ``line_begin`` and
  ``early``, which both need accept, and the enable of the window counter's
  clock gate, whose counter clears whenever accept is low. This is the
  reasoning of release 1.2's mutant 108 (table above), the same change; no
  bench was run on it.

Run queue and bypass buffers (release 2.1)
==========================================

Release 2.1 removes the two faults of the function that the lockstep
comparison found in releases 1.2 and 2.0 (design review, R20-1 and R20-2).
Each was first turned into cases that fail on release 2.0's RTL, then
derived in the specification (Run queue, Rear queue full), then fixed.

Replayed and directed streams
-----------------------------

* tests/run_queue: the lines around each run queue overflow of comparison
  seeds 2 and 5 (front line 295, rear lines 87, 287, 494 and 601), kept as
  patterns converted from the comparison's run dump of release 2.0's
  labelers (``make run-queue-patterns`` reruns both seeds and diffs them)
  and turned by the model into cases with per-line valid spans. On release
  2.0's RTL every case widens as many runs as the comparison did (16, 13,
  16, 3 and 11) and fails (run record run_queue_cases); on release 2.1's
  all five pass.
* tests/rq_bypass and tests/front_bypass: a burst of 256 rear-only or
  front-only rejects for one wheel slot at a full rear queue or front
  table. Release 2.0 loses 88 and 160 objects without a count; release 2.1
  passes both with at most 3 summaries held.
* ``make check-run-queue`` plays the model's scenes run_queue and
  run_queue_end and all ten committed cases with an RTL-only bind file
  (tests/run_queue/run_queue_checks.sv) that fails the run at any run
  joined to a full run queue before the 256th run of its line and at any
  push into a full bypass buffer, printing the view or unit, the line and
  the occupancy. The testbench itself reports a run overflow count above
  the model's as runs widened before the 256th run, which also works on a
  netlist. Both checks were seen to fail with the run queues cut to 4
  entries and with a bypass buffer's pop tied low.
* tests/run_queue/labeler: one labeler driven by a stream file, run by
  ``make run-queue-streams`` on the five directed streams of the
  specification (grow, short, long_run, widened, widened_late_end). It
  prints the queue's peak and the merge engine's line-end phases and fails
  on a widened run or an accumulator write buffer overflow. On release
  2.0's labeler every stream widens runs; on release 2.1's none does, and
  the peaks are 21, 137, 134, 78 and 142 against the derived 144.

Function kept
-------------

* The merge engine, fusion and u_valve are release 2.0's, clock for clock,
  until the run queue first holds more than 20 entries or a bypass buffer
  meets a push at two entries, exactly where release 2.0 widened a run or
  lost an object. The lockstep comparison now runs release 2.0's RTL
  (6ed40c2) as its reference and compares every port in every clock from
  the first reset up to the reference's first widened run: seeds 1, 3 and 4
  equal in every clock, seeds 2 and 5 up to rear lines 87 and 287, where
  the replayed cases take over.
* In overload the labeler's objects equal those of release 2.0's labeler
  copied with a queue too deep to fill, in the labeler testbench with
  ``+objects``, on 2,930 random streams of a scratch generator (dense
  segments, short lines, gaps in valid, late line ends); the generator was
  not committed.
* The twelve runs pass unchanged on release 2.1's RTL.

* tests/both_bypass: the rear queue and the front table full together,
  and 256 bypassed rejects in each view from late line starts, two clocks
  apart. On the RTL of 641173e, where fusion took the two buffers in turn,
  it made 254 rear and 253 front takes while both held a summary, each
  buffer held at most 7, and scratch copies of that fusion that always took
  the rear buffer first, or the front one, failed the scene (turn check,
  then a buffer overflow at 12 and 13 summaries). On the present RTL fusion
  takes both heads in one clock in 11 clocks, and the buffers hold at most
  3 and 1 summaries. The run-queue bind file still fails a run in which
  fusion passes over one buffer at two takes in a row in overload, and
  counts a take of both as a turn for each.
* tests/both_short: a short line of 20 samples in both views at once while
  the front table and the rear queue are full (design review R21-1), so
  that 246 objects of each view close one a clock, two objects a clock,
  which fusion takes on its two decision paths. On the RTL of
  641173e 48 pushes met a full buffer in each view, and 128 objects of each
  view were lost without a count (FRONT_ONLY 1,152 against 1,280,
  REAR_ONLY 384 against 512, REJECTS 256 against 512). On the RTL of
  2d46e03 it passes with at most 3 summaries in the front table's buffer
  and 2 in the rear queue's, and fusion takes 246 summaries of each buffer
  while both hold one.
* tests/dense_bypass: both views in bypass with dense lines of one-sample
  objects in every class, as a sorter's stream can bring them, with short
  front lines 3, 7 and 11. The 160 blobs of front line 10 right of line
  11's end close one a clock into the full table from the start of front
  line 12, while the rear view bypasses one object every 16 clocks, about
  1.07 bypassed objects a clock. The model expects FT_OVERRUN 244, RQ_FULL
  643, WIN_OVERFLOW 256, FRONT_ONLY 2,003, REAR_ONLY 899, REJECTS 1,247
  and no pair. On the RTL of 641173e the front table's buffer took a push
  at 10 of 10 summaries 131 clocks after front line 12 started, and the
  valve word of line 23 lacked valves 71 to 75. On the RTL of 2d46e03 it
  passes with at most 3 summaries in the front table's buffer and 1 in
  the rear queue's.
* Both scenes are played by ``make check-run-queue``, and CI checks that
  their files are what the model generates.

Not done: no formal proof of either bound (the specification says why), and
no gate-level run of the new cases.

Front table ring at six lanes
-----------------------------

tests/table_ring fills the front table after the rear stream stops, so
that FT_OVERRUN gives the ring's size. With the skews at 0, front lines 0 to
13 hold unpaired objects and 392 that pair with rear objects of the same
line, every entry of them retires, and the windows of lines 7 and 11 run
across the end of a ring of 1,024 and of one of 1,536. The rear stream then
stops after rear line 14, and front lines 14 to 24 bring 2,200 objects that
cannot retire. The model expects FT_OVERRUN
664 at six lanes and 1,176 at four, and PAIRS 392 at both.

``make check-lanes`` generates the case with the model for six lanes and
for four, compares it with the committed one, and plays it as the sparse run
on an RTL build of as many lanes with the RTL checks. The testbench fails a
run in which PARAMS gives another lane count than the build. CI runs it. On
the RTL of 641173e six lanes failed with FT_OVERRUN 1,176 against 664,
FRONT_ONLY 2,611 against 2,099 and REJECTS 963 against 825, and four lanes
passed. On the RTL of 2d46e03 both pass. Two scratch copies of the RTL, not
committed, failed at six lanes: the ring in the table with the correlator
still counting positions modulo 1,024 (PAIRS 224 against 392, WIN_OVERFLOW
112), and PARAMS giving four lanes on a build of six (at the first read of
PARAMS).

Valve scheduler stalls
----------------------

``make check-valve-stalls`` (tests/valve_stalls, in CI and in the own
checks of ``make signoff``) drives u_valve alone in overload from fusion's
side of both lanes, with the bursts of the specification's count (Rear
queue full) swept over the line start's offset and the other view's change
of slot, and eight seeds of random bursts. It fails a run in which a burst
needs more entries than the bypass buffers' 10, or in which a valve word or
REJECTS and LATE_REJECT differ from its scoreboard. On the RTL of 9c72e00,
whose write-back was a read and a whole-word write, it failed 7 of 12 runs
with bursts of 14 entries; on ea96b24 every run passes with at most 5
(run record r27_valve_write_back). With control mutant 106 made by hand it
fails on the scoreboard (Mutation survivors of release 2.1).

RQ_PEAK in the sparse run
-------------------------

The check of the rq_peak scene is now part of the design's own bench. Rear
line 6 of sparse gets three one-sample objects at rear x = 2,034, 2,036 and
2,038 that do not reject, and rear line 7 pauses 120 clocks before sample
2,030 (valid spans), so they close two clocks apart after front line 6 is
complete and reach an empty queue eligible. Releases 1.2 and 2.0 read
RQ_PEAK 2 (sparse's own two rear objects of line 0 wait together, so 1 is
not possible in this run), and mutant 17 reads 3: ``BENCH FAIL sparse:
status word 25 is 3, expected 2``. The other eleven runs were unchanged by
it. On release 2.0's RTL the own bench then caught 26 of 30 and 19 of 20,
the same as with the rq_peak extra bench, so sign-off runs no extra bench
any more; tests/rq_peak stays as the smallest case of the check. Like the
scene, the check depends on how quickly the RTL releases objects, which the
specification does not bound: an RTL that released them a clock or two
slower would read 3.

Overload in the twelve runs
---------------------------

Before this change no run of the bench entered either overload. The skip of
dropped rows in the labeler's reader, the accumulator's write buffer and
u_valve's joins were reached only by the replayed cases and the bypass
scenes, which sign-off does not run, and mutant 4 of the main draw (bit 21
of the reader's row mask stuck at 1 in the rear labeler) survived. We put
both overloads at the end of two runs, after everything those runs checked
before, because each overload holds until accept falls or until quiesce.

* merge, lines 21 to 25 of both views (27 lines instead of 21). Line 21
  takes every label with 256 one-sample blobs, line 22 has 256 runs left of
  them, so 254 are dropped, and the runs of line 23 arrive one every two
  clocks while the labeler still ends line 22. The run queue passes 20
  entries and the reader skips the dropped rows. In line 25 each run
  continues one two-sample run of line 24, and its write meets the read for
  the next. merge is the run for this because its gap in valid puts every
  line end just before the next line start, so the queue reaches the
  derived peak, and its AREA_MIN of 3 turns a lost write into a discarded
  blob. Lines 0 to 20 give the same valve words and counts as before.
* overflow, front lines 20 to 24 (no line added). The 255 objects of line 24,
  which find the front table full, are now front-only rejects for slot 30,
  two samples apart and right of line 23. They close one every two clocks,
  faster than u_valve writes one slot outside overload. The objects of
  lines 20 to 23 move to six-sample spacing to make room. Only REJECTS
  (277 against 23) and the valve word of line 30 change.

In the labeler testbench a four-line version, with the two-sample runs in
place of line 23, caught the lost write but not the missing skip (queue
peak 106). Line 20 cannot take the blobs of line 21, because the labels
that line 19 merged away are held through line 20 and the model then drops
252 of them too.

A bind module in a scratch folder, not committed, printed the overload
flags on the RTL of 0bef7c1, before the second path replaced the joins
(two-state and four-state simulator, both runs pass):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Overload on the RTL
   * - merge
     - front labeler from 373,683.8 ns and rear labeler from 381,043.1 ns,
       each on its line 23 with 21 entries queued. Queue peak 142 in each,
       255 reads met a write in each, and each reader skipped 254 rows. The
       top's ``overload`` stays low.
   * - overflow
     - top's ``overload`` from 416,935.6 ns, 124 joins, at most 3 summaries
       in the front table's bypass buffer. Neither labeler enters overload.

Seen to fail, with scratch copies of the RTL that were not committed. The
mutant check runs the RTL without assertions, so the runs were repeated
without them, and the counts below are those.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Change
     - Run
     - Result
   * - reader's ``row`` ignores overload
     - merge
     - BENCH FAIL. The queue reaches 150 and each view widens 103 runs
       (F_RUN_OVERFLOW 579 against 476, R_RUN_OVERFLOW 491 against 388)
   * - a write that meets a read is not buffered
     - merge
     - BENCH FAIL. F_OBJECTS 265 against 520, R_OBJECTS 507 against 762,
       WIN_OVERFLOW 0 against 256
   * - ``join_write`` and ``join_next`` tied to 0, bypass buffers of 2
     - overflow
     - BENCH FAIL. FRONT_ONLY 260 against 340, REJECTS 197 against 277.
       With assertions the bypass FIFO's own check stops the run first
   * - the same with buffers of 10
     - overflow
     - BENCH FAIL. The same counts, and the valve word of line 30 lacks
       valve 111
   * - mutant 4, from sign-off's mutant build
     - merge
     - BENCH FAIL. R_RUN_OVERFLOW 1,007 against 388, R_OBJECTS 505
       against 762
   * - fusion's ``front_turn`` tied to 0
     - merge, overflow
     - pass, not reached

Fusion's second path is not reached by the twelve runs. It needs both
bypass buffers to hold a summary at once, so the front table and the rear
queue must be full together. While a rear head waits, only front entries
from its window's first line on are held, and 1,024 of them with a burst
after them need a skew spread of at least four lines. overflow holds the
queue and the table full at different times, with a spread of one line.
The scenes both_bypass, both_short and dense_bypass, with settings of
their own, reach it in ``make check-run-queue`` (above), which sign-off's
mutant check does not run.

Mutation survivors of release 2.1
---------------------------------

With these cases sign-off (``--only lock,design,bench,coverage,mutants``)
catches 26 of 30 in the main draw (86.7%, bar 85%) and 19 of 20 in the
control draw (95%), where the previous cases caught 25 and 19. Mutant 4 is
now caught by merge. With the bit stuck, a reader in overload whose index
has passed row 21 finds row 21 labeled again and reads it over and over, and
in merge the reader of line 23's 256 labeled rows does so during line 24.
Line coverage is 99.5% (1,747 of 1,756) and branch coverage 97.2% (695 of
715), against 99.2% and 95.5% before. The twelve runs took 97 and 106 s in
all in two bench checks on a loaded machine, against 102 s with the previous
cases, so the six lines of merge (about 2 s) are within the spread. The whole
sign-off of 3296ea8 (run record signoff_2_1_first) drew the same: 26 of 30
and 19 of 20 with these survivors, coverage 99.49% and 97.20%, bench 105 s.

On the head's RTL (fusion's second path, u_valve's held masks with their
bit-masked write-back, the ring of 256 x LANES, the AHB mends) with the
workload's full-lane lines, the whole sign-off of 015b28e (run record
signoff_write_back) catches 26 of 30 in the main draw, with survivors 0, 1,
7 and 24, and 18 of 20 in the control draw, with survivors 106 and 108.
Control survivor 106 ties u_valve's merge of a held mask at the readout of
its slot to 0: no run of the design's bench reaches overload with a held
mask whose slot is read out before it is written back. With the mutant
made by hand in a scratch copy of the RTL, ``make check-valve-stalls``
fails (scene directed_rear_edge, 3 scoreboard errors) and ``make
check-run-queue`` passes, so the unit testbench of u_valve catches it and
the bypass scenes do not; sign-off's mutant check runs the design's bench
alone, so it stays a survivor there, a listed weakness. Control survivor
108 ties the run queue's widening of its tail slot to 0, which needs a
full queue, as mutant 0 below.
The survivors of the main draw are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Verdict
   * - 0
     - front run queue ``room`` stuck at 1 at the store
     - Not reachable in a legal stream. ``room`` is low only in a clock
       where the queue holds 150 entries and none is taken. The
       specification (Run queue, Overload) bounds the queue at 144 entries
       besides the head. In overload the merge engine keeps up with the
       scan inside a line, and after the longest line end (289 clocks) at
       most 145 runs enter before it takes the first of them. No formal
       proof was made, so the bound rests on that derivation and on the
       runs that come near it. The directed streams peak at 21, 137, 134,
       78 and 142, the five replayed cases at 22 to 36, and merge at 142
       in both views. None reaches 150, so ``room`` stays high in every
       clock. A full queue is a fault that the bench reports by itself, as
       merge does with the skip broken.
   * - 1
     - ``copy_index[2]`` inverted
     - No port effect. Only ``copy_last`` reads the index. With the bit
       inverted it passes through 4, 1, 6, 3, 0 and so on, every value from
       0 to 23 once, and reaches 23 after 24 clocks, so COMMIT_COPY keeps
       its length.
   * - 7
     - ``claim_valid_delayed`` never reset
     - No port effect, as mutant 7 of release 1.2. It loads
       ``claim_valid`` in every clock, which the reset holds low, so it is
       low after the first core_clk edge of every reset, and nothing reads
       it before the reset ends.
   * - 24
     - BIST collar ``fail`` of the rear labeler's run table 1 never reset
     - No port effect, as in release 1.2. Every BIST clears the collars
       before its first compare, and BIST_RESULT takes the flags only when
       a BIST ends.
   * - 108 (control)
     - ``widen && !tail_closed`` stuck at 0 in the load of slot 104 of the
       front run queue
     - Not reachable, as mutant 0. ``widen`` is a store into a full queue.
