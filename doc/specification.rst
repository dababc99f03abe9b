=========================================
Elbaite-DVM dual-view reject matcher
=========================================

Elbaite-DVM is the reject matcher of an optical sorter's vision chip. Two
cameras image a free-falling product stream, one from each face. An upstream
classifier delivers each view as one classified sample a clock. The block
finds the reject objects in each view, pairs the objects that the two views
see of the same product, decides which products to reject, and schedules a
bank of 128 valves that blow them out of the stream.

The block is one flat level, ``elbaite_dvm``, in IHP SG13G2 at 136.0 MHz,
with about 63,000 standard cells (planned at 31,000, corrected at trial
synthesis) and 9 + LANES single-port SRAM macros (13 at the planned four
lanes). Settings, status and BIST are reached over a
32-bit AHB-Lite slave on the fabric clock. Ports, registers and pin timing are
in the interface specification. This document is the plan that the RTL, the
reference model and the testbench are written from.

.. contents::
   :local:
   :depth: 1

Normal data flow
================

A line of the sensor has 4,096 pixels. A sample covers two adjacent pixels,
so a line is 2,048 samples, x = 0 to 2,047, delivered in the first 2,048 of
the line's 2,176 clocks. The rest is blanking. Both views run at the same
line rate (62.5 kHz) with their own line markers.

1. Each view's labeler classifies samples, cuts each line into runs of reject
   samples, joins runs 8-connected with the previous line's runs into blobs,
   and accumulates a record for each open blob.
2. A blob closes when no run of the next line continues it. The front
   labeler writes closed front blobs into the front object table. The rear
   labeler mirrors the box into front coordinates and writes the object into
   the rear queue.
3. When the front view has closed every blob that a rear object could pair
   with, the object leaves the queue. The correlator compares it with the
   front entries of its window, LANES entries a clock, and picks the closest
   candidate.
4. Fusion turns a matched pair, an unclaimed front entry or an unmatched rear
   object into a reject decision with a box and a target line.
5. The valve scheduler ORs the reject's valve mask into the timing wheel
   slot of its target line. At each front line start it sends that line's
   slot on ``vw_mask`` and clears it.

From the rear queue onwards every x is in front coordinates, valve 0 is at
x = 0, and every line number that selects a wheel slot is a front line
number.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Instance
     - Memories (kit macro)
     - Job
   * - u_front_labeler
     - run_table_0, run_table_1 (256x32), accumulator (256x64)
     - runs, merge, blob records, closing, front view
   * - u_rear_labeler
     - the same three
     - the same for the rear view, output mirrored
   * - u_front_table
     - bank_0 .. bank_{LANES-1} (256x64)
     - closed front objects in closing order, matched flags, retirement
   * - u_rear_queue
     - queue (256x64)
     - closed rear objects until release
   * - u_correlator
     - none
     - line ring, window, LANES compare lanes, reduction
   * - u_fusion
     - none
     - pair and single-view decisions
   * - u_valve
     - wheel_lo, wheel_hi (256x64)
     - mask, slot, wheel write, line readout and clear
   * - u_ahb
     - none
     - AHB-Lite slave, settings holding register, status copies, interrupt
   * - u_bist
     - none
     - March C- controller and one collar per macro

The 256x32 macro is RM_IHPSG13_1P_256x32_c2_bm_bist and the 256x64 macro is
RM_IHPSG13_1P_256x64_c2_bm_bist. A_DLY is tied to 1. A_BIST_BM is tied high.
A_BM is tied high on every macro but u_valve's two wheel macros, where the
write-back of a held mask in overload writes only the mask's bits (Rear
queue full); every other write is a whole word. Every macro data output
feeds a flip-flop with no logic between.

LANES is a parameter of 4, 5 or 6, set after trial synthesis (the value
nearest 31,000 cells, and at least 5 if the densest-scene run overflows the
rear queue at 4). Every rule below is written for any LANES. Numbers worked
out for LANES = 4 are marked so.

Sample classification
=====================

A sample of a view is accepted when the view's ``valid`` is high at a rising
edge of core_clk and the view is streaming (see `Line numbering and
alignment`_). It is a reject sample when

* bit ``class`` of the view's 256-bit reject-class mask is 1, and
* ``conf`` is at least the view's CONF_MIN (unsigned 8-bit compare).

A sample with ``line_start`` high starts a new line at x = 0, unless it comes
less than 2,176 clocks after the previous accepted line start of the same
view. Such an early line start is ignored (the sample is treated as the next
sample of the current line) and counted in F_EARLY_START or R_EARLY_START.
Each further accepted sample of the line has x one greater than the one
before. Clocks with ``valid`` low carry no sample and do not advance x.

* Samples with x beyond 2,047 are ignored. A line in which this happens
  counts once in F_X_OVERRUN or R_X_OVERRUN.
* A line that ends (at the next accepted line start) with fewer than 2,048
  samples is completed with non-reject samples and counts once in
  F_SHORT_LINE or R_SHORT_LINE.

Run extraction
==============

A run is a maximal interval [s, e] of reject samples in one line. The run
table of the line being written holds one 30-bit entry a run: start s
(11 bits), end e (11 bits) and label (8 bits). The two run tables alternate
each line between the line being written and the previous line being read.

The area, leading class and score of a run go to the accumulator when the
run ends.

* area: the number of samples in the run.
* leading class and score: of the run's samples, the one with the highest
  ``conf`` gives the score (its conf) and the class. Between samples with
  equal conf the lower class code wins.

Run table overflow
------------------

A line holds at most 256 runs. The 256th run of a line becomes the widened
run: it extends from its start s256 to e_last, the last reject sample of the
line, both for the merge with the previous line and as the run that the next
line sees. Its record takes only the reject samples from s256 on: area counts
them, class and score follow the rule above over them, and its box is
[s256, e_last]. Every further maximal interval of reject samples after the
first one of the widened run counts once in F_RUN_OVERFLOW or
R_RUN_OVERFLOW.

8-connected merge
=================

A run [s, e] of line n touches a run [ps, pe] of line n - 1 when
``ps <= e + 1`` and ``pe >= s - 1``. Touching runs belong to the same blob.
Runs of one line never touch each other.

For each run of line n, in x order:

* If it touches no run of line n - 1, it starts a new blob and takes a free
  label.
* If it touches runs of one blob, it takes that blob's label.
* If it touches runs of several blobs, those blobs merge into one. The merge
  table (256 entries of 8 bits, flip-flops) maps every merged label to the
  surviving label in one clock. Which label survives is free, because labels
  are not visible outside the labeler.

Blob records and their merge rules
----------------------------------

The accumulator holds one 64-bit record for each open label.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Rule
   * - [10:0]
     - x_min
     - smallest x of any run of the blob
   * - [21:11]
     - x_max
     - largest x of any run of the blob
   * - [29:22]
     - class
     - leading class
   * - [37:30]
     - score
     - conf of the leading sample
   * - [53:38]
     - area
     - number of reject samples, saturating at 16,383
   * - [63:54]
     - reserved
     - written 0

Adding a run to a blob, or merging two blobs, combines the records:
x_min and x_max by minimum and maximum, area by saturating sum, and (class,
score) from the record with the higher score, or on equal scores from the
one with the lower class. The result is therefore independent of the order in
which runs and merges are applied, and the model may apply them in any
order.

Closing order
=============

A blob is open while it has a run in the line being scanned or the line
before. When line n is scanned, a blob with runs on line n - 1 closes if none
of its runs on line n - 1 is touched by a run of line n. This is known once
the scan has passed x = pe_max + 1, where pe_max is the end of the blob's
rightmost run on line n - 1. Its end line is n - 1.

Blobs close in ascending end line, and within one end line in ascending
pe_max. No two closing blobs share a pe_max. This is the closing order, and
it is the order of the front object table and of the rear queue.

A closed blob whose area is below the view's AREA_MIN is discarded and
counted in F_SMALL or R_SMALL. The AREA_MIN is the one active for line n, the
line in whose scan the blob closes. Every other closed blob counts in F_OBJECTS or
R_OBJECTS and is passed on.

A blob closes only while the next line is scanned. When a view's stream stops,
its last blobs stay open until its next line.

Label recycling within the line (DR-12)
=======================================

Labels are 8 bits, so at most 256 labels of a view are in use at once. A
label is in use from the run that takes it until it is freed:

* The label of a blob that closes while line n is scanned is freed when the
  scan passes pe_max + 1, so it is free for every run of line n that starts
  at pe_max + 2 or later. A blob discarded under AREA_MIN frees its label in
  the same way.
* A label merged away while line n is scanned stays in use through line
  n + 1, whose lookups still name it, and is freed at the end of line n + 1.

A run takes a new label only when it starts a new blob. Which free label it
gets is free, since labels are not visible outside the labeler. The RTL must
keep the accumulator's operations on a label in order, so that a reused
label's new record never meets the old one.

Label exhaustion
----------------

A run that starts a new blob and finds no label free can wait for one. At
most two runs wait at a time, and they are served oldest first. The labeler
takes the events of line n in scan order: the runs of line n in ascending
start, each one after the closes of the blobs whose pe_max + 1 is below its
start. For each run that starts a new blob, with F labels free at that point:

* If no run is waiting, it takes a label when F > 0 and waits otherwise.
* If runs are waiting and F > 0, the oldest waiting run takes a label and
  this run waits.
* If one run is waiting and F = 0, this run waits too.
* If two runs are waiting and F = 0, this run is dropped.

A label freed while runs wait is therefore taken only at the next run that
starts a new blob, or at the line end. At the end of line n the remaining
blobs of line n - 1 close, the labels merged away in line n - 1 are freed,
and then every waiting run in turn takes a label if one is free and is
dropped otherwise.

A dropped run adds to no record, so its samples belong to no object. It stays
in the run table without a label, and the next line treats it as no run. Each
dropped run counts in F_LABEL_EXHAUSTED or R_LABEL_EXHAUSTED.

The outcome depends only on the order of runs and closes, not on clock
timing, because a label closed one or two clocks before it is needed is handed
over directly and the waiting runs are served at the line end only once the
merge engine has drained. No run of line n waits or is dropped when
B + A + N <= 256, where B is the number of blobs with runs on line n - 1, A the
number of labels merged away in line n - 1 and N the number of runs of line n
that start new blobs.

Run queue
=========

Run extraction and the merge engine are joined by the run queue, 150
entries besides the head. An entry is a run (start, end, class, score,
widened flag), a line end, or both, so 41 bits. The merge engine takes the
events of line n in scan order and can start on line n + 1 only after line
n has ended, so runs of line n + 1 wait in the queue while the engine still
finishes line n. A run that found the queue full could not wait, and would
be joined to the newest queued run, a widened run before the 256th run of
the line that `Run table overflow`_ does not allow. No legal stream fills
the queue, by the bound below.

Arrival and service
-------------------

A run needs one reject sample and a sample or line end after it, so runs
enter at most one every 2 clocks, and a line has at most 256 of them and one
line end. The engine acts once a clock (a dispatch, or the pop of a
previous-line run), and every read and write of a blob record goes through
the accumulator's single port, one access a clock. Over any stretch of a
line every action and every access can be charged to one run of the
stretch (the previous line's runs take the pass or first touch and the read,
the line's own runs take the label and the write), and runs of either line
lie at least 2 samples apart, so a stretch of s samples needs at most s + 1
actions and s + 1 accesses. The engine therefore has no spare capacity
in the densest patterns.

Release 2.0's queue had 20 entries, and two things filled it in legal
streams.

Growth inside a line. A dispatch that reads the accumulator waits while a
write dispatched 3 clocks earlier would meet its read at the port. With
runs of 3 samples and 1-sample gaps on line n - 1, and one-sample runs on
every odd x of line n, each run of line n ends with a write and every second
one also reads, and the engine serves 2 runs in 5 clocks while they arrive 2
in 4. The queue grows by one entry every 10 clocks, 51 entries over the
line's 256 runs, in a stream with no gap, no short line and full blanking.

Work at a line end. When the line end entry reaches the head, the engine
first passes every run of line n - 1 that the scan could not pass during the
line, one a clock, and each may close a blob. A run of line n - 1 can be
passed only once the scan is past its end plus one with no reject sample
that could still reach it, so R of them remain at the line end:

* beyond the last sample of a short line;
* beyond the last reject sample of the widened run, which extends to the
  last reject sample of the line, wherever that comes;
* beyond the position where a gap in valid holds the scan, when the line's
  last samples come just before the next line start.

R reaches 256. In release 2.0 a run that was dropped for want of a label is
also stored in the run table, and the reader of line n + 1 reads every such
row before the first labeled one, one a clock, which adds up to 256 clocks.

Overload
--------

The merge engine works exactly as release 2.0's until its queue first holds
more than 20 entries after accept rises, which is where release 2.0 joined a
run to a full queue. So on every stream that release 2.0 passed without a
widened run, every clock and every port is release 2.0's. From that store
until accept falls the labeler is in overload:

* A read may meet a write at the accumulator's port. The read takes the
  port, and the write waits in a buffer of one entry and goes out in the
  next clock without a read. The engine lets a read meet a write only when
  the buffer is empty and no other read on its way meets one, so the buffer
  never holds two writes. A read that misses the waiting write, or the
  write of the clock after it, gets the newer of them by forwarding.
* The reader of the line before goes straight to the next labeled row, by
  a flag written with each row of each run table, instead of reading the
  rows of dropped runs one a clock.

In overload the engine keeps up with the scan inside a line, since it meets
the charge of s + 1 actions and accesses a stretch with one of each a clock,
and delays a read only while the buffer is busy. The stream grow stays at
21 entries, where overload begins. The queue is therefore fullest at a line
start after the longest line end:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - From the line end entry at the head
     - Clocks
   * - passes of the R runs left of line n - 1, and 2 to start
     - R + 2, at most 258
   * - drain (pipeline and write buffer), age, check
     - 9
   * - two waiting runs, each a grant, a drain and a check
     - 16
   * - finish the line
     - 1
   * - restart the reader to the first event of line n + 1
     - 5
   * - total
     - at most 289

Line n's last sample can come in the clock before line n + 1 starts, so its
line end entry reaches the head 4 clocks after that start at the earliest,
and line n + 1's runs enter from 4 clocks after its start, one every 2
clocks. At most 145 enter before the engine takes the first of them, 144 of
them queued besides the head, against the queue's 150 entries. LANES does
not enter the bound, so it holds for LANES = 4 and any other value.

No formal proof of the bound was made. The labeler's state holds two run
tables, an accumulator and a merge table of 256 entries each, and a legal
stream spans thousands of clocks, so k-induction on it is not expected to
decide. The bound rests on the derivation above and on the runs below.

Directed streams
----------------

Each stream below is legal, and each is run by ``make run-queue-streams``
(tests/run_queue/labeler). Release 2.0's peak is that of its labeler with
the queue made deep enough not to fill (a copy with 255 entries); with its
20 entries every stream widens runs. The last column is this labeler's.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Stream
     - Lines
     - Widened, release 2.0
     - Peak, release 2.0
     - Peak
   * - grow
     - runs of 3 samples with 1-sample gaps from x = 300, then one-sample
       runs on odd x from x = 301, no gaps
     - 27
     - 51
     - 21
   * - short
     - 256 one-sample runs on even x from x = 512, then a short line of 100
       samples with one run, then 256 runs from x = 2
     - 117
     - 137
     - 137
   * - long_run
     - one run over x = 0 to 600 and 255 one-sample runs beyond it, then 256
       runs on it whose last is widened, ending in the clock before the next
       line start, then 256 runs touching them
     - 195
     - 134
     - 134
   * - widened
     - 256 one-sample runs from x = 512, then 256 runs from x = 0 (labels
       exhausted, 254 dropped), then 256 runs from x = 1
     - 184
     - 204
     - 78
   * - widened_late_end
     - as widened, with the line of dropped runs ending in the clock before
       the next line start
     - 233
     - 253
     - 142

widened_late_end comes within 2 entries of the bound (256 passes and two
waiting runs). Release 2.0's engine needed about one line of entries for it.

What any design must hold
-------------------------

The long-run stream bounds every design that keeps the 13 macros at their
sizes. At the end of line n the 255 blobs of line n - 1 beyond the widened
run close, in closing order before any blob of line n. Each close needs its
record, one accumulator read, and the run table of line n - 1 is read once a
close, so for 255 clocks both ports are busy, and the accumulator cannot
take a record of line n + 1 either. The run table of line n holds its 256
labeled runs, which line n + 1 still needs. Line n + 1's runs that arrive in
those clocks, about 125 when line n's last sample comes in the clock before
the line start, have nowhere to go but registers, and each carries its class
and score (16 bits) and its position. Held as a bitmap of the samples plus
16 bits a run, that is at least 2,250 bits a labeler, and as queue entries
of 41 bits, 5,125. At 63.5 um2 a scan flop the bitmap alone is 142,900 um2 a
labeler, 5.9% of the core for both, which puts the block at 58.8% at scan
size against the outline's 53.0%. In normal flow, with 128 clocks of
blanking after the last sample, about 127 closes and 61 runs fall after the
next line start, and the bound is 1,100 bits a labeler, 55.8%.

No design within the outline's 53.0% holds every legal stream. The queue of
150 entries with the overload above is the smallest that we found for these
macros, and it puts the block at 72.3% at scan size (design review, Release
2.1 plan).

Mirrored coordinates (DR-4)
===========================

The rear labeler works in rear coordinates. When it passes a closed object
on, it mirrors the box into front coordinates with x' = 2,047 - x, so
x_min' = 2,047 - x_max and x_max' = 2,047 - x_min. Closing order is the rear
labeler's own scan order and is not changed by mirroring.

Object entries
==============

Front table entries and rear queue entries have the same 64-bit layout, which
is also the record that a labeler passes on.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - x_min
     - in front coordinates
   * - [21:11]
     - x_max
     - in front coordinates
   * - [33:22]
     - end_line
     - end line in the view's own line numbers, modulo 4,096
   * - [47:34]
     - area
     - reject samples, saturating at 16,383
   * - [55:48]
     - class
     - leading class
   * - [63:56]
     - score
     - leading score

Line numbers are 12-bit and wrap. Every comparison of line numbers uses the
signed 12-bit difference, which is exact while the two line numbers are
within 2,047 lines of each other. Every rule below keeps them far closer.

Line numbering and alignment
============================

After core reset, after a quiesce (and so after BIST), the core ignores both
streams until a commit lands (second review, case 5). STATUS.CFG_NEEDED is
set in that time.

Once a commit has landed, the first accepted ``fs_line_start`` is front line
0. Rear line 0 is the first ``rs_line_start`` in the same clock or later
(second review, case 3). Every rear sample before it is ignored. From then on
each accepted line start advances its view's line number by one. The
alignment holds until the next core reset or quiesce. A later commit does not
change it.

With constant marker offsets, rear line n therefore starts 0 to 2,175 clocks
after front line n.

Front object table
==================

The table is a ring of 256 x LANES entries over LANES banks, 1,024 at the
planned four lanes. The k-th front object written since initialization
(k = 0, 1, 2, ...) is entry k, held in bank ``k mod LANES`` at address
``(k div LANES) mod 256``. Each bank is one 256x64 macro and feeds one
compare lane. The write index W is the number of entries written so far.

Matched flags
-------------

One flip-flop per ring slot records that some rear object has claimed the
entry. The flag is cleared when the entry is written and set by every claim.
A claimed entry is never a candidate for a later rear object, so a front
entry pairs with at most one rear object. Rear objects settle strictly in
queue order, as if one at a time, so a claim made by one rear object is
seen by every later one, however the compares of two objects overlap in the
pipeline.

Front-only retirement
---------------------

The retire index R counts retired entries. Entries retire strictly in write
order. Entry k, with end line Lf, retires when both hold:

* the rear labeler has completed rear line Lf - SKEW_MIN, that is, every
  rear object with end line up to Lf - SKEW_MIN has closed and been queued,
  bypassed or discarded (before rear line 0 the completed rear line is -1),
  and
* every rear object with end line up to Lf - SKEW_MIN has settled, that is,
  none is in the rear queue or in the correlator.

No rear object that comes later can reach entry k, because its window only
covers end lines from its own end line + SKEW_MIN on. At retirement an
unclaimed entry is read from its bank and passed to fusion as a front-only
object. A claimed entry retires without a read.

Front table full
----------------

An entry can be written only while W - R < 256 x LANES. A front object that
closes while the table is full (its slot still holds an unretired entry,
whether claimed, unclaimed or not yet reached by any window) is not written.
It goes to fusion at once as a front-only object and counts in FT_OVERRUN. W
does not advance, so no window and no line ring entry includes it.

Whether the table is full at a given close depends on how far the correlator
has got. The outcome is exact when the rear stream is stopped, because then R
cannot advance. In any other scene near capacity the model may treat each
such object either way, and the testbench checks only the counter and that
the object is decided once.

Rear queue
==========

The queue is a FIFO of 256 entries in rear closing order. End lines never
decrease along the queue, so only the head needs a test.

Eligibility and release
-----------------------

A labeler completes line L of its view when it has passed on every object
with end line up to L. That happens while it scans line L + 1, and ends
within the blanking after the last sample of line L + 1. The front labeler
then stores the line ring entry F(L) (below). Before line 0 the completed
line of a view is -1.

The head, with end line r, is eligible when the front labeler has completed
front line r + SKEW_MAX. It is released when it is eligible and the lanes can
take a new object. Release is the clock in which the head leaves the queue
(``release_valid`` of u_rear_queue, see the interface specification). Objects
are released one at a time, in queue order.

Rear queue full
---------------

A rear object that closes while 256 entries are in the queue is not queued.
It goes to fusion at once as a rear-only object and counts in RQ_FULL. As
with the front table, the outcome is exact only when the queue cannot drain
(front stream stopped). The status word RQ_PEAK keeps the highest occupancy
since it was last cleared.

Such an object waits for fusion in a buffer of rear-only summaries inside
u_rear_queue, 10 entries (two in release 2.0). Fusion takes the buffer's head
before any other object, so the buffer drains as fast as u_valve finishes
decisions, and it fills as fast as the rear labeler closes blobs.

* Closes. A close is the merge engine's pass over the blob's rightmost run,
  so at most one comes a clock. While the engine keeps up with the scan the
  closes come at most one every two clocks, because runs of one line are
  two samples apart. After a late line start the engine closes L blobs one
  a clock, and after a short line or a widened run up to 256 (specification,
  Run queue). One scan closes at most 256 blobs, all with the same end line.
* Service. Every object of such a burst is a rear-only reject for one wheel
  slot when REAR_ONLY_EN is set, and outside overload (below) u_valve
  passes written rejects for one slot one every three clocks, as release
  2.0's did: a read may not start in a write clock or
  right after a read of the same slot, nor in a front line start's readout.
  A front line start and the four decisions already in fusion and u_valve
  add a few clocks.

In release 2.0 u_valve wrote the rejects for one slot one every three
clocks. Counted clock by clock, its buffer had to hold 86 summaries when the
closes came one every two clocks, 98 when the engine started 36 clocks late,
and 171 when all 256 closed one a clock after a short line. Its two entries
overflowed at the eighth close of a burst, and every further object of the
burst was lost without a count (scene rq_bypass, tests/rq_bypass: 88 lost).
A buffer of 104 entries would have held all but the short-line case at
315,000 um2 at scan size, 6.5% of the core. The front table's buffer of two
entries met the same service (scene front_bypass, tests/front_bypass: 160
front-only objects lost of a burst of 256).

u_valve, fusion and both buffers still work as in release 2.0 until the
first push that finds either buffer holding two summaries with no pop in
the same clock, which is where release 2.0 lost an object. That push sets
overload, which holds until quiesce or core reset. On every stream without
such a push every port is therefore release 2.0's. In overload:

* While both buffers hold a summary, fusion takes both heads in the same
  clock, the rear one on its decision path and the front one on a second
  path of two stages. The second path carries only the front threshold
  result, the box and the end line, which is all that a bypassed object
  needs. Front-only objects from retirement and pairs are taken only while
  the rear buffer is empty, as in release 2.0. The retirement walk and the
  correlator hold them meanwhile.
* u_valve passes the two decisions of a clock together, as two lanes that
  stall together. Every reject ORs its mask into one of two held masks,
  each for one wheel slot, and needs no wheel access of its own. A held
  mask that no reject hits in a clock is written back in that clock, by one
  wheel write whose bit mask is the held mask (the SRAM's ``A_BM``), and is
  free for a new slot in the same clock. The wheel takes one write-back a
  clock, in every clock but the readout's read and clear and the write of a
  read-modify-write started before overload. A held mask for the slot being
  read out is not written back between its read and its clear: it is ORed
  into ``vw_mask`` at the clear and freed. Nor is a held mask written back
  in the clock after a read-modify-write of its slot has read, whose whole
  word write would undo it. A reject for a slot that neither mask holds
  takes a free one. With too few free, both lanes stall.
* The late-reject rule is applied to both lanes at the port stage. REJECTS
  and LATE_REJECT can count two in one clock.

A reject in overload reaches the valve word through its held mask, by the
write-back or at the readout of its slot, so it still lands in its target
line. Its ``object_done`` marks the clock in which it enters the mask. A
front object on the second path has none.

Each buffer holds 10 summaries. A view closes at most one object a clock,
and in overload fusion pops both buffers in every clock in which u_valve
advances, so a buffer grows only in clocks in which u_valve stalls or in
which fusion has not yet seen a push. u_valve stalls only in a clock in
which a lane brings a slot that neither held mask holds and too few masks
are free. A lane that brings a new slot hits no mask, and the other lane
hits at most one, so at least one mask is not hit and is written back in
that clock whenever the port allows it. We count the stalled clocks of a
burst of closes one a clock in one view while the other view also
bypasses:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Cause
     - Entries
   * - summary pushed in the clock before fusion sees it
     - 1
   * - a front line start in the burst: the readout's read and clear take
       the port, and the mask of the slot read out stays between them
     - 3
   * - both lanes bring a new slot in one clock while both masks hold
       others: the burst's first reject and the other view's one change of
       slot, each at most once
     - 2
   * - total
     - 6

A new slot in one lane alone costs no clock outside a readout, however many
follow one another, since the mask that the other lane does not hit is
written back and taken in the same clock. Rejects for other wheel slots
ahead of the burst in fusion and u_valve therefore add nothing. Accepted
front line starts are at least 2,176 clocks apart and a scan closes at most
256 blobs with one end line, so a burst sees at most one readout and one
change of slot in the other view. Overload begins with three summaries in
one buffer and both masks free.

The 10 entries therefore hold every burst with 4 to spare. No scene of the
block's testbench reaches the count: its RTL checks assert on any push into
a full buffer, and the bypass scenes (tests/rq_bypass, tests/front_bypass,
tests/both_bypass, tests/both_short and tests/dense_bypass) hold at most 3
summaries in either buffer. The count is a derivation, not a proof. The
unit testbench of tests/valve_stalls drives u_valve alone with the bursts
of the count and with seeded streams of the same kind, and checks that no
burst needs more than the buffer's entries (``make check-valve-stalls``).

With buffers of 10, fusion's second path and u_valve's held masks with
their bit-masked write-back the block is 2,593,591 um2 at scan size in the
outline report, 74.40% of the core (run record signoff_write_back),
against 2,558,964 um2 with the join of e871bc0.

Line ring and window (DR-3, second review case 2)
=================================================

The line ring holds 64 entries in flip-flops. When the front labeler
completes front line L it stores F(L), the write index W at that moment,
which is the number of front entries with end line up to L. For L < 0,
F(L) = 0.

When a rear object with end line r is released, its window is the entry
range [S, E) with

* S = F(r + SKEW_MIN - 1)
* E = F(r + SKEW_MAX)

Both values come from the stored line indices, never from the write index
at service time, so the window does not depend on how long the object waited
or on port stalls. The window holds exactly the front entries whose end lines
lie in [r + SKEW_MIN, r + SKEW_MAX]. After initialization F starts at 0, so
no window reaches an entry that was not written since (DR-3). A window never
reaches back beyond the last 256 x LANES writes, because such entries have
retired only after every rear object that could reach them had settled.

Window overflow
---------------

If E - S > 64, the object is not compared. It goes to fusion as a rear-only
object and counts in WIN_OVERFLOW. The same happens, and is counted the
same way, if the ring entry for line r + SKEW_MIN - 1 has already been
overwritten (the line is 64 or more lines older than the newest completed
line). With legal settings (SKEW_MAX - SKEW_MIN <= 48) that second case
cannot occur, because an object is released within four lines of becoming
eligible.

Correlator candidate and winner rule
====================================

For a rear object with box [rx_min, rx_max] and a window entry k with box
[fx_min, fx_max], the distance is

``d = | (fx_min + fx_max) - (rx_min + rx_max) |``

computed on 12-bit unsigned sums (0 to 4,094), giving a 12-bit result in
half-samples. Entry k is a candidate when it is unclaimed and ``d <= MATCH_DIST``. The skew bound
holds for every entry in the window by construction.

Lane j reads the entries of the window in bank j, one a clock, and keeps its
best candidate. The winner is the candidate with the smallest d, and between
equal d the one with the smallest k (the oldest). The reduction across lanes
uses the same rule, so the winner is independent of LANES.

A full window of 64 entries takes ``ceil(64 / LANES)`` lane clocks (16 at
four lanes). A lane that loses its bank port for a clock stalls alone, and
the reduction waits for the slowest lane.

* Winner found: the entry's matched flag is set and fusion gets a pair.
* No winner, or an empty window: fusion gets a rear-only object.

The object has settled when its decision has been handed to u_valve.

Bank port
=========

Each bank has one port. Requests meet on it in this fixed order: the front
write, then the retirement read, then the lane read. Front writes pass
through a small buffer whose depth is free. The interface specification
gives the outcome for each pair of requests.

Per-bank budget for the densest scene (DR-1)
--------------------------------------------

The densest scene is the workload run's case. It has 256 runs in every
line of both views. Column i (i = 0 to 255) holds front objects three
samples wide and four lines tall: on line n its run covers
x = 8i + 4 (floor((n + p) / 4) mod 2) + {0, 1, 2}, with phase p = i mod 4.
The run moves by 4 samples every fourth line, so successive objects of a
column, and neighbouring columns, are always at least 2 samples apart and
never 8-connected. Because the phases are staggered, 64 front objects end
on every line. SKEW_MIN, SKEW_NOM and SKEW_MAX are 1 and MATCH_DIST is 4,
so the window of a rear object with end line r holds the 64 front objects
that end on front line r + 1, every lane reads 16 entries for every object
at four lanes, and a rear object pairs only with a front object of its own
box (the nearest other one is at least 8 half-samples away).

The scene has two parts:

* Front lines 0 to 4 and rear lines 0 to 3 carry 256 runs, and the lines
  after them thin out. The rear stream is the mirror of the front stream
  (rear x = 2,047 - front x), one line ahead, so every rear object lies on
  a front object in front coordinates and pairs with it, 64 rear objects
  end on a line, and no entry retires unclaimed. These lines are
  limited by arrivals, since a window holds at most 64 entries. FIGURE
  objects_per_line_densest is measured in this part.
* Front lines 9 to 15 keep the front columns, and rear lines 8 to 12 each
  hold 256 rear objects one line tall. They arrive faster than the 136 a
  line that four lanes settle, so the rear queue fills in line 10 and does
  not run empty before line 14, and RQ_FULL counts. The lanes never wait
  for an object there. Power for the IR limit (Power grid) is taken over
  front line 12.

In each line, at four lanes, each bank sees:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Use
     - Front lines 0 to 4
     - Front line 12
   * - Front writes (64 / 4)
     - 16 (0.7%)
     - 16 (0.7%)
   * - Retirement reads
     - 0
     - 0
   * - Lane reads (objects x 64 / 4)
     - 1,024 for 64 objects (47.1%)
     - 2,112 for 132 objects (97.1%)
   * - Waiting for a lane of the same object that a front write refused
     - 0
     - 48 (2.2%)
   * - Free
     - 1,136 (52.2%)
     - 0

A front write refuses one lane for a clock, and the other lanes of the same
object wait for it in that clock, so each write costs one clock of every
lane. Over the four lanes front line 12 holds 8,448 reads, 64 clocks refused
by front writes and 192 waiting, of 8,704 lane clocks, and every lane is
busy in every clock. The lane rate is measured separately by the throughput
run.

The worst case for stalls in any scene is 256 front writes and 256
retirement reads a line, 2 x ceil(256 / LANES) = 128 clocks a bank at four
lanes, which leaves 2,048 lane clocks and 128 objects a line.

Throughput goal
---------------

FIGURE objects_per_line is the number of rear objects that settle in 2,176
consecutive clocks, measured while the rear queue is never empty, every
window holds 64 entries, and no front write and no retirement read happens in
the measured clocks. At one object per ceil(64 / LANES) clocks this is
2,176 / 16 = 136 at four lanes (167 at five, 197 at six). The goal is at
least 136.

Capacity cases
==============

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Case
     - Outcome
     - Counter
   * - more than 256 runs in a line
     - widened last run
     - F/R_RUN_OVERFLOW
   * - no free label
     - run waits for a label (not counted), or is dropped
     - F/R_LABEL_EXHAUSTED
   * - samples beyond x = 2,047
     - ignored
     - F/R_X_OVERRUN
   * - line with fewer than 2,048 samples
     - completed with non-reject samples
     - F/R_SHORT_LINE
   * - line start within 2,176 clocks of the last
     - ignored, line continues
     - F/R_EARLY_START
   * - front table full (unretired entry in the slot)
     - new front object decided front-only at once
     - FT_OVERRUN
   * - rear queue full
     - new rear object decided rear-only at once
     - RQ_FULL
   * - window over 64 entries, or window start no longer in the line ring
     - rear object decided rear-only without compare
     - WIN_OVERFLOW
   * - wheel slot already sent, or beyond the wheel
     - reject dropped
     - LATE_REJECT
   * - box widened past x = 0 or 2,047
     - clamped to the line
     - none

None of them loses an object without a count.

Fusion
======

Fusion gets three kinds of object and applies integer rules.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Kind
     - Reject when
     - Box
     - Target line
   * - Pair
     - ``FRONT_WEIGHT * sf + REAR_WEIGHT * sr >= PAIR_MIN``
     - hull of both boxes
     - Lf + VALVE_DELAY
   * - Front-only
     - ``FRONT_ONLY_EN`` and ``sf >= FRONT_ONLY_MIN``
     - front box
     - Lf + VALVE_DELAY
   * - Rear-only
     - ``REAR_ONLY_EN`` and ``sr >= REAR_ONLY_MIN``
     - rear box (mirrored)
     - r + SKEW_NOM + VALVE_DELAY

sf and sr are the 8-bit scores, the weights are 8-bit, each product is
16-bit and the sum is 17-bit, all unsigned. PAIR_MIN is 17-bit. Lf is the
front entry's end line and r the rear object's end line. The hull is
[min(fx_min, rx_min), max(fx_max, rx_max)]. Objects sent to fusion by an
overflow (FT_OVERRUN, RQ_FULL, WIN_OVERFLOW) use the single-view rule of
their view. Every decision counts in PAIRS, FRONT_ONLY or REAR_ONLY.

Valve mask and slot
===================

For a reject with box [x_min, x_max] and margin m = MARGIN:

* lo = max(0, x_min - m), hi = min(2,047, x_max + m), on 13-bit signed
  values, so the widened box never leaves the line;
* valves lo >> 4 to hi >> 4 are set in the 128-bit mask (valve v covers
  x = 16v to 16v + 15).

The target line T is 12-bit. The slot is ``T mod 256``. Bits 63:0 of the
mask go to wheel_lo and bits 127:64 to wheel_hi, at address ``T mod 256``.

Late-reject rule
----------------

Let N be the front line whose slot was read out most recently. A reject is
written when 1 <= T - N <= 255 (signed 12-bit difference). Otherwise it is
dropped and counts in LATE_REJECT: its slot has already been sent
(T - N <= 0) or lies beyond the wheel (T - N >= 256). A written reject counts
in REJECTS. A reject is never sent in a line other than T. With a legal
VALVE_DELAY no reject is late in a scene within the stream rules.

Wheel readout and clear
-----------------------

At each accepted front line start, line N, slot ``N mod 256`` is read from
both wheel macros, driven on ``vw_mask`` with ``vw_valid`` high for one
clock, and cleared to zero. The clock offset from the line start to
``vw_valid`` is fixed (interface specification). An OR-write whose slot is
being read in the same clocks is ordered by the late-reject rule: it is in
the mask sent for line N only if it was written before the readout,
otherwise T - N <= 0 and it is dropped and counted.

After core reset and after a quiesce the valve scheduler clears all 256
slots of both macros before CORE_READY rises, and ``vw_valid`` stays low
until front line 0.

Shortest valve delay (DR-2)
===========================

Every reject must reach the wheel before the readout of its target line.
The worst case is the last object of a full rear queue whose partners end at
the earliest line of their window. With a nominal stream (2,048 samples and
2,176 clocks a line) the steps are, in front lines:

1. A rear object with end line r is in the queue before the start of rear
   line r + 2, which is before front line r + 3 starts, because rear line n
   starts less than one line after front line n.
2. It becomes eligible when front line r + SKEW_MAX is completed, before
   front line r + SKEW_MAX + 2 starts. With step 1, the first object of its
   group can be released before front line r + A starts, with
   A = max(SKEW_MAX, 1) + 2.
3. The queue holds at most 256 objects, each taking ceil(64 / LANES) lane
   clocks, plus at most 2 x ceil(256 / LANES) stalled clocks a line on any
   bank, plus 36 clocks from release to wheel write. At four lanes this is
   255 x 16 + 3 x 128 + 36 = 4,500 clocks, 2.07 lines, so the last object
   reaches the wheel before front line r + A + 3 starts. Five and six lanes
   are faster.
4. A pair or rear-only object targets line T >= r + SKEW_MIN + VALVE_DELAY.
   A front-only object with end line Lf retires after the rear objects with
   end line Lf - SKEW_MIN have settled (step 3 with r = Lf - SKEW_MIN), plus
   at most ceil(256 / LANES) retirement reads and 36 clocks, which still fits
   in the 0.93 line left by step 3. Its target is Lf + VALVE_DELAY, the same
   bound.

So the target line must be at least r + A + 3, which gives

``VALVE_DELAY_MIN = max(SKEW_MAX, 1) - SKEW_MIN + 5``

For SKEW_MIN = SKEW_MAX = 0 this is 6 lines. The largest legal skew spread
(48) gives 53. Bypassed objects (FT_OVERRUN, RQ_FULL) are decided while the
next line is scanned and need only 3 lines. A bypassed rear-only object with
SKEW_NOM + VALVE_DELAY above 256 lies beyond the wheel and is counted late.

Release to wheel write bound
============================

Without contention a rear object reaches the wheel within 36 clocks of its
release. An assertion in the top level checks this on the following internal
events, which the units pass to the top as ports. The testbench never reaches
inside the design, so its runs only provide the traffic that exercises the
assertion.

* release: the clock in which ``u_rear_queue.release_valid`` is high;
* wheel write: the clock in which ``u_valve.object_done`` is high for that
  object, with ``done_kind`` pair or rear-only. u_valve issues the wheel
  write of a reject in that clock, and for a non-reject or late object the
  pulse marks its final decision.

Rear objects reach u_valve in release order, so the k-th release pairs with
the k-th ``object_done`` of kind pair or rear-only. The bound is checked
for every object in whose interval from release to release + 36 no bank
sees a front write or retirement read, no line-start readout happens and no
front-only or bypass decision reaches u_valve. The number of clocks from the
release edge to the ``object_done`` edge must be at most 36.

Settings
========

The 64 settings words are listed in the interface specification. Their
legal ranges:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Width
     - Legal range
   * - FRONT_CLASS_MASK, REAR_CLASS_MASK
     - 256 each
     - any
   * - CONF_MIN (each view)
     - 8
     - 0 to 255
   * - AREA_MIN (each view)
     - 14
     - 0 to 16,383 (0 and 1 keep every blob)
   * - SKEW_MIN, SKEW_NOM, SKEW_MAX
     - 8 each
     - SKEW_MIN <= SKEW_NOM <= SKEW_MAX <= 255, SKEW_MAX - SKEW_MIN <= 48
   * - MATCH_DIST
     - 12
     - 0 to 4,095 half-samples
   * - FRONT_WEIGHT, REAR_WEIGHT
     - 8 each
     - 0 to 255
   * - PAIR_MIN
     - 17
     - 0 to 130,050
   * - FRONT_ONLY_MIN, REAR_ONLY_MIN
     - 8 each
     - 0 to 255
   * - FRONT_ONLY_EN, REAR_ONLY_EN
     - 1 each
     - 0 or 1
   * - VALVE_DELAY
     - 8
     - VALVE_DELAY_MIN to 255
   * - MARGIN
     - 8
     - 0 to 255 samples

The hardware does not check the ranges. Outside them every port protocol and
counter still works, but the decisions and valve timing are not specified.
VALVE_DELAY 0 and 1 are the exception: every reject is then late, dropped and
counted, which the testbench uses to test the late-reject rule.

Settings commit
===============

Settings cross from hclk to core_clk through a four-phase handshake.

1. The host writes the settings words, which are hclk-side registers that
   hresetn clears.
2. The host writes CTRL.COMMIT. At the end of the write's data phase the
   AHB side copies the words into the holding register, which no reset
   clears, raises ``commit_req`` and sets COMMIT_BUSY. hresetn in any cycle
   of the write cancels the command. From now until the end of the handshake a write to a settings
   word gets an ERROR response and changes nothing.
3. The core synchronizes the request. In the first core clock in which it
   sees the request high it raises ``commit_ack`` (second review, case 4).
   It then runs its copy step of 24 core clocks, one a settings word. It
   starts the copy at once, unless the previous commit has been applied by
   some units but not yet by all. It then waits until they have, which
   takes at most one line while both streams run.
4. The AHB side drops the request when it sees the acknowledge high.
5. The core drops the acknowledge when the request is low, the copy has
   finished and every unit has applied the new settings. The commit has
   landed when the copy has finished.
6. The AHB side clears COMMIT_BUSY and sets INT_STATUS.COMMIT_DONE when it
   sees the acknowledge low.

While a stream is stopped in mid-run, a unit of that view cannot reach its
apply point, so COMMIT_BUSY stays set. Releases 1.1 and 1.2 differ in how the
host ends such a commit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Behaviour
     - Release 1.1
     - Release 1.2
   * - Setting QUIESCE while COMMIT_BUSY is set
     - ERROR, so only core_rst_n ends the commit, and it does not land
     - accepted, and the commit lands whole during the quiesce
   * - Clearing QUIESCE while COMMIT_BUSY is set
     - cannot arise (QUIESCE and a commit in flight exclude each other)
     - ERROR, as while BIST_BUSY is set
   * - Commit state machine when the core is quiescing or quiesced
     - waits with the copy until the quiesce has ended
     - copies, applies and lands as on a stopped core
   * - Commit that lands while the core re-initializes
     - cannot arise
     - lands whole but leaves CFG_NEEDED set (only hresetn can cause it)
   * - PARAMS interface version
     - 1
     - 2

In release 1.2 a commit in flight is ended as follows.

1. The host sets CTRL.QUIESCE. The core stops accepting both streams in the
   clock in which it sees the request.
2. With no stream accepted, every unit applies at once. The commit state
   machine finishes the copy if it has not, applies, waits its four settle
   clocks and drops the acknowledge once the request is low. This takes at
   most 40 core clocks after the core sees QUIESCE.
3. COMMIT_BUSY clears and INT_STATUS.COMMIT_DONE is set after the
   acknowledge crosses. The commit has landed whole and every unit holds the
   new settings. APPLY_LINE in a later snapshot reads 0 if the front units had
   not yet applied when the quiesce stopped the streams. If they had (for
   example with only the rear stream stopped), it reads the front line at
   which they applied.
4. The host clears QUIESCE once COMMIT_BUSY is clear. The core
   re-initializes and sets CFG_NEEDED, and a new COMMIT (of the same or new
   settings) restarts the streams at front line 0 and rear line 0.

A commit cut by core_rst_n does not land at all, in both releases. The
registers then read CORE_READY 0 and CFG_NEEDED 1, and the settings words and
holding register keep the host's values for the next COMMIT.

A landed commit clears CFG_NEEDED. Each unit loads its active settings from
the holding register in one clock. In a running stream the core waits, after
the copy step, for the next accepted fs_line_start, which starts front line
L, and the units apply from there. A line start during the copy applies
nothing. The points are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Unit
     - Applies at
   * - u_front_labeler (front mask, CONF_MIN, AREA_MIN)
     - the accepted fs_line_start of front line L + 1
   * - u_rear_labeler (rear mask, CONF_MIN, AREA_MIN)
     - the first accepted rs_line_start at least one clock after the
       fs_line_start of front line L at the ports (a rear line start in the
       same clock applies nothing)
   * - u_correlator, u_fusion, u_valve
     - the accepted fs_line_start of front line L + 1

A commit in a running stream therefore applies one front line after the
first line start that follows the copy. While the front stream is stopped no
unit applies, the rear labeler included.

A line is processed whole with the settings active at its start. For objects
already in the rear queue or the correlator when correlator, fusion or valve
settings change, each setting may take its old or new value, and the testbench
changes those settings only while STATUS.IDLE is set. The front line number
of the last apply is kept in the status word APPLY_LINE, which reads L + 1
after an apply in a running stream and 0 after one on a stopped core.

A core that accepts no stream, as after core reset or a quiesce, has every
unit apply when the copy step ends. COMMIT_BUSY then clears and COMMIT_DONE
is set without any line start, and the settings are in force from front line
0 and rear line 0.

core_rst_n sets every active setting to zero, so that nothing in the core
reads an undefined setting before the first commit.

The holding register changes only when a COMMIT is accepted, which is
refused while COMMIT_BUSY is set, and COMMIT_BUSY stays set until the
acknowledge falls after every unit has applied. The units therefore read the
holding register across the clock boundary only while it is stable, and their
active settings are loaded directly from it. Releases 1.1 and 1.2 copied the
words over a settings bus into a shadow register in each unit first, which
held the same values at every apply. Release 2.0 removed the shadows and the
bus (about 56,000 um2 at scan size) and kept the copy step's length, so that
a commit's handshake takes as long as before.

Status snapshot
===============

The status counters are 16-bit, saturating at 65,535, and live in the core.
The host reads them from hclk-side copies loaded by a snapshot.

1. The host writes CTRL.SNAPSHOT (with CTRL.SNAPSHOT_CLEAR if it wants the
   counters cleared). The AHB side raises ``snap_req`` and sets SNAPSHOT_BUSY.
2. In the first core clock in which the core sees the request, it copies
   every counter and line word into its snapshot register in that one clock,
   and clears the counters in the same clock if asked, so no event is lost or
   counted twice. It then raises ``snap_ack``. The core snapshot register is
   not reset and changes only at a snapshot.
3. When the AHB side sees the acknowledge high it loads its status copies
   from the core snapshot register in one hclk clock and drops the request.
4. The core drops the acknowledge when the request is low. The AHB side
   clears SNAPSHOT_BUSY and sets INT_STATUS.SNAPSHOT_DONE when it sees it low.

All status words therefore come from the same core clock. The counters are
cleared by core reset and by a snapshot with clear, and by nothing else
(quiesce and BIST leave them).

Status counters
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Word
     - Name
     - Counts
   * - 0
     - F_RUN_OVERFLOW
     - front runs absorbed into a widened run
   * - 1
     - R_RUN_OVERFLOW
     - rear runs absorbed into a widened run
   * - 2
     - F_LABEL_EXHAUSTED
     - front runs dropped for want of a free label
   * - 3
     - R_LABEL_EXHAUSTED
     - rear runs dropped for want of a free label
   * - 4
     - F_X_OVERRUN
     - front lines with samples beyond x = 2,047
   * - 5
     - R_X_OVERRUN
     - rear lines with samples beyond x = 2,047
   * - 6
     - F_SHORT_LINE
     - front lines with fewer than 2,048 samples
   * - 7
     - R_SHORT_LINE
     - rear lines with fewer than 2,048 samples
   * - 8
     - F_EARLY_START
     - front line starts ignored as early
   * - 9
     - R_EARLY_START
     - rear line starts ignored as early
   * - 10
     - FT_OVERRUN
     - front objects decided front-only because the table was full
   * - 11
     - RQ_FULL
     - rear objects decided rear-only because the queue was full
   * - 12
     - WIN_OVERFLOW
     - rear objects decided rear-only because the window was over 64
   * - 13
     - LATE_REJECT
     - rejects dropped by the late-reject rule
   * - 14
     - F_SMALL
     - front blobs discarded under AREA_MIN
   * - 15
     - R_SMALL
     - rear blobs discarded under AREA_MIN
   * - 16
     - F_OBJECTS
     - front objects passed on
   * - 17
     - R_OBJECTS
     - rear objects passed on
   * - 18
     - PAIRS
     - pair decisions
   * - 19
     - FRONT_ONLY
     - front-only decisions
   * - 20
     - REAR_ONLY
     - rear-only decisions
   * - 21
     - REJECTS
     - rejects written to the wheel
   * - 22
     - FRONT_LINE
     - current front line number, 0 from core reset to line 0, kept through a
       quiesce until the new line 0 (not cleared)
   * - 23
     - REAR_LINE
     - current rear line number, 0 from core reset to line 0, kept through a
       quiesce until the new line 0 (not cleared)
   * - 24
     - APPLY_LINE
     - front line of the last settings apply (not cleared)
   * - 25
     - RQ_PEAK
     - highest rear queue occupancy, 0 to 256

Words 0 to 13 are fault counters. Any increment of one of them sets the
core's FAULT flag, which a snapshot with clear also clears.

Quiesce and BIST (DR-5)
=======================

BIST runs only from a quiesced core.

1. The host sets CTRL.QUIESCE. The core then ignores both streams, lets
   every started memory access finish, and holds every functional A_MEN low.
   Within 16 core clocks it raises ``quiesced`` (STATUS.QUIESCED). Objects
   and blobs in flight are abandoned, and ``vw_valid`` stays low.
2. The host writes CTRL.BIST_START. This is accepted only when QUIESCED is
   set and no commit, snapshot or BIST is busy. In any other state it gets an
   ERROR response and nothing starts.
3. u_bist raises A_BIST_EN on all macros at once, at least one clock after
   the last functional A_MEN was low, runs March C- (ten operations a word,
   256 words, about 2,600 clocks) on every macro in parallel, and drops
   A_BIST_EN. Functional A_MEN stays low for at least one clock after.
4. The result (one fail bit per macro) is kept, STATUS.BIST_BUSY falls and
   INT_STATUS.BIST_DONE is set.
5. The host clears CTRL.QUIESCE. The core re-initializes as after core reset,
   except that the counters are kept: all pipelines and flags are cleared,
   the wheel is cleared with CORE_READY low, CFG_NEEDED is set and the line
   numbering restarts at the next commit.

Clearing QUIESCE while BIST runs gets an ERROR response. If hresetn clears
QUIESCE while BIST runs, BIST finishes first, then the core re-initializes.
Leaving quiesce always re-initializes, with or without BIST.

Resets
======

Both resets assert asynchronously. core_rst_n is released through a
two-stage synchronizer in the core domain, bypassed in test_mode.
hresetn is released synchronously to hclk by the fabric and is used
directly in the hclk domain (DR-6).

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Clears
     - Leaves
     - Minimum length
   * - core_rst_n alone
     - every core flip-flop except the core snapshot register, all counters, the core side of every handshake,
       the hclk-side core-ready flag (asynchronously), the active settings
       (to zero)
     - the hclk side, settings holding register, SRAM contents
     - 4 core_clk cycles, hclk need not run
   * - hresetn alone
     - the AHB slave, request flip-flops, CTRL.QUIESCE, INT_STATUS,
       INT_ENABLE, BIST_RESULT, status copies (read 0)
     - the core and its active settings, settings holding register,
       the snapshot's clear flag (snap_clear), the hclk-side
       synchronizers of acknowledges and live status bits
     - 8 hclk cycles (160 ns), with core_clk running (about 22 cycles)
   * - both
     - all of the above
     - settings holding register and snap_clear (unknown after power-up),
       SRAM contents
     - each its own minimum, with overlap

Derivation of the minimum lengths:

* core_rst_n clears every core flip-flop asynchronously, so it needs no
  edge to clear. Four cycles let both stages of the release synchronizer and
  of the core's request synchronizers clock a known value while reset is
  held, so a release from any start state is clean in gate simulation. The
  hclk side sees the core unavailable at once, because its core-ready flag
  is cleared asynchronously, and for at least the 256 clocks of the wheel
  clear after release (about 94 hclk cycles), so hclk need not run.
* hresetn must cover case 4 of the second review. A request that falls at
  hresetn may still be seen by the core: 2 core clocks of synchronizer plus
  1 to register the acknowledge. The acknowledge then needs up to 3 hclk
  cycles to cross (2 stages plus the first sampling edge). That is
  3 x 7.352 + 3 x 20 = 82.1 ns, 4.2 hclk cycles. The acknowledge
  synchronizers are not reset, so when hresetn ends they already show an
  acknowledge that the core raised, and the AHB side waits for it to fall
  before it accepts a settings write, a new commit or a new snapshot. Eight
  cycles cover this with margin and also load the synchronizers from an
  unknown power-up state.
* hresetn leaves snap_clear as it is. The core reads it without a
  synchronizer, in the clock in which its synchronized snap_req first shows
  the request, and that can be up to two core clocks after hresetn has
  cleared snap_req. snap_clear changes only with a new snapshot request,
  which the slave takes only after the core's acknowledge of the last one
  has fallen, and the minimum length above makes sure that the acknowledge
  of a request seen late is in the slave's synchronizer when hresetn ends.
  The flag is therefore stable whenever the core can act on it, and a
  snapshot that the core has seen is taken whole, with its clear if the
  write asked for it.

First cycle after each reset:

* core_rst_n released: the synchronizer holds the core in reset for two more
  edges. The core then clears the wheel (256 clocks) and the label free list
  and sets CORE_READY. CFG_NEEDED is set from the assertion of reset, and
  both streams are ignored until a commit lands. ``vw_valid`` and ``vw_mask`` are 0 from the assertion of reset on.
* hresetn released: the slave takes an access in the first hclk cycle with
  zero wait states. A settings write or commit in that cycle gets ERROR if
  COMMIT_BUSY shows an acknowledge still high, or if the core is not ready.
* hresetn alone never disturbs a running core. The core keeps its last
  committed settings, a commit that the core had seen lands whole, and a
  snapshot that it had seen is taken whole.
  Only a set QUIESCE, which hresetn clears, makes the core re-initialize.

Clocking and modes
==================

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Clock
     - func
     - shift
     - capture
   * - core_clk
     - 7.352 ns (136.0 MHz), uncertainty 0.22 ns setup, 0.05 ns hold
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - hclk
     - 20 ns (50 MHz), asynchronous to core_clk, 0.6 ns setup,
       0.05 ns hold
     - not used, its registers run on core_clk
     - not used, its registers run on core_clk

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Timing
   * - func
     - 0
     - 0
     - two asynchronous clocks, crossings bounded by max delay
   * - shift
     - 1
     - 1
     - one clock, scan paths only
   * - capture
     - 1
     - 0
     - one clock on every register, no clock groups or crossing exceptions,
       setup and hold at both corners (second review, case 1)

The test clock mux is a wrapper cell that clocks every hclk register from
core_clk when test_mode is 1, so one clock shifts all eight chains and no
lock-up latches are needed. In capture the paths between the two domains are
synchronous and are timed for setup and hold like any other path. The
snapshot and BIST result registers feed the fabric's status registers with
no logic between, and on a balanced tree the 5% derates on the clock path
that the two ends do not share took their hold slack to 0.02 ns. The fabric
branch therefore leads the core's registers by 0.07 ns at the fast corner in
test mode (within 0.02 ns after the tree, FABRIC_TEST_LEAD in the flow's
settings). An ECO on the routed design then pads only the hold paths of
capture mode that are still under 0.08 ns, timed on extracted parasitics.
In test_mode the core release synchronizer is bypassed, so scan controls the
reset. Clock gates (sg13g2_slgcp_1 behind a wrapper) sit on every register
bank, with their test enable from scan_en. The SRAM clock pins sit on an
early branch of the core_clk tree, about 0.9 ns ahead of the mean flip-flop
arrival at the slow corner, for the macros' input hold (DR-9).

The clock trees are held to the targets below on the final layout, save one:
the head's layout misses the register skew target of core_clk at the slow
corner, an open item whose figure and cause stand in the project overview
(Elbaite-DVM, The head in work). Arrivals are taken midway between early and
late, with the final report's parasitics. The register tree is built with a
skew bound of 0.2 ns, and the limit leaves room for the repair that follows
it. The insertion delay is kept within a third of the period, so that the
chip's tree can balance the block against its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Figure
     - Definition
     - Target
   * - Register skew
     - spread of the arrivals of core_clk, or of hclk, over every register
       clock pin, at each corner
     - at most 0.25 ns
   * - Insertion delay
     - mean core_clk arrival at the registers, slow corner
     - at most 2.45 ns
   * - Macro advance
     - mean register arrival less the mean arrival at the 26 SRAM clock pins,
       slow corner
     - 0.75 to 1.05 ns
   * - Macro branch spread
     - spread of the arrivals over the 26 SRAM clock pins, at each corner
     - at most 0.10 ns

Clock-domain crossings, all behind synchronizer wrappers:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Kind
   * - commit_req, snap_req, bist_req, quiesce
     - hclk to core
     - level, two stages
   * - commit_ack, snap_ack, bist_ack, quiesced, core_ready, cfg_needed,
       bist_busy, idle, fault
     - core to hclk
     - level, two stages; core_ready also cleared asynchronously, and read
       into one flop (error_first) at the end of a CTRL write's wait state
   * - settings holding register
     - hclk to core
     - stable while commit_req or commit_ack is high
   * - snap_clear
     - hclk to core
     - not reset, stable while snap_req or snap_ack is high
   * - core snapshot register, BIST result
     - core to hclk
     - stable while snap_ack, or bist_busy low after bist_ack

No chain ends on a synchronizer's first stage.

Floorplan
=========

Outline
-------

Utilization is the standard-cell area of the scan-inserted netlist before
the clock tree, plus the macro area, over the core area. The requirements
set 53% at 1.6:1 with the long side south. The plan sized the core from an
estimate of 30,000 cells. Trial synthesis gave 62,170 cells (run record
r01_trial_synthesis), so the floorplan script derived the outline from the
synthesized netlist instead, and the outline was frozen at RTL freeze
(commit 830c142).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Item
     - Plan
     - RTL freeze
     - Release 1.1 netlist
     - Release 2.0 netlist
     - Head netlist
   * - Standard cells at scan size
     - 0.89 mm2 (about 30,000 cells)
     - 1.550 mm2
     - 1.635 mm2 (66,319 cells)
     - 1.545 mm2 (59,651 cells)
     - 2.593 mm2 (94,813 cells)
   * - Macros (nine 256x64, four 256x32)
     - 1.037 mm2
     - 1.037 mm2
     - 1.037 mm2
     - 1.037 mm2
     - 1.037 mm2
   * - Core
     - 2.412 x 1.508 mm (3.636 mm2)
     - 2.794 x 1.746 mm (4.879 mm2), frozen
     - the frozen core
     - the frozen core
     - the frozen core
   * - Utilization
     - 53%
     - 53.0%
     - 54.76%
     - 52.92%
     - 74.39%

The RTL freeze column follows from the frozen core at 53%. The release
columns are the floorplan script's outline report in the release sign-offs
(run records signoff_release and signoff_release_2_0) and, for the head,
the outline report of its whole sign-off (signoff_function_faults).
Placement of those netlists reads 57.0%, 55.1% and 77.5% in ``make
check-floorplan``. The head's run queues hold every legal stream, and no
design that keeps the 13 macros at their sizes does so within 53% (Run
queue). Release 1.2
kept release 1.1's layout. Release 2.0 recovers the area that the run
queues added after RTL freeze (run record r02_area_recovery). The die adds
21 sites and 3 rows on each side (2,814.24 x 1,769.04 um). Every figure
below scales with the frozen core.

Macro placement
---------------

The placement follows the data flow: stream pins and labelers west and east
at the bottom, the object table across the top, the wheel in the middle above
the valve pins. Every macro is R0, so its pins face south and its Metal4
supply pins run vertically under the horizontal Metal5 straps. The halo is
20 um, channels between macro rows are at least 60 um, and a port band 190 um
deep along the south edge holds no macro. The channel between each
labeler's run tables and its accumulator, into which the accumulator's pins
face, is kept for wires: a soft placement blockage covers its rows between
the halos. The two accumulators stand 35 um from the core edge, where the
other macros stand 15 um from it, because the labeler's nets to their pins
pass round their outer ends (release 2.0, run record layout_8). The
floorplan script finds the
macros by query and places them at these lower-left corners (core
coordinates at the planned outline):

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Macro
     - x (um)
     - y (um)
     - Note
   * - u_front_table bank_0
     - 15
     - 1,376
     - north row, packed
   * - u_front_table bank_1
     - 813
     - 1,376
     - north row
   * - u_front_table bank_2
     - 1,611
     - 1,376
     - north row
   * - u_front_table bank_3
     - 813
     - 1,180
     - second row, west slot left open as corridor
   * - u_rear_queue queue
     - 1,611
     - 1,180
     - second row, beside the rear labeler
   * - u_rear_labeler accumulator
     - 1,590
     - 760
     - east (DR-8)
   * - u_rear_labeler run_table_1
     - 1,978
     - 580
     - east (DR-8)
   * - u_rear_labeler run_table_0
     - 1,978
     - 400
     - east (DR-8)
   * - u_valve wheel_hi
     - 1,000
     - 400
     - above the valve pins
   * - u_valve wheel_lo
     - 1,000
     - 220
     - above the valve pins
   * - u_front_labeler accumulator
     - 35
     - 400
     - west
   * - u_front_labeler run_table_0, run_table_1
     - 15, 492
     - 220
     - west, above the front stream pins

A fifth and sixth bank, if LANES is raised, go in the open west slot of the
second row and east of bank_3's row respectively, and the outline is
re-derived. Three banks in one row leave gaps of about 13 um, less than a
halo, so the north rows are packed on purpose and the north-south corridors
are the open west slot of the second row, the gap between the front group
and the wheel, and the gap between the wheel and the rear group. Signals stop
at Metal5, which is horizontal, so no signal crosses a macro row north to
south. Every unit's logic is budgeted at 65% local density or less, hold
cells, tree and repair included. The rear stream is registered at both ends
of the port band on its way east. Long buses (front objects to the banks)
get a register stage at each end of a corridor. The settings reach their
users straight from the holding register, which is held for the whole
commit handshake, so they cross the die without one.

Pins
----

Every signal pin is on the south edge, on Metal2 and Metal4, west to east in
this order: front stream (fs_valid, fs_line_start, fs_class[7:0],
fs_conf[7:0]), rear stream (rs_*), core_clk, core_rst_n, valve word
(vw_valid, vw_mask[127:0]), AHB-Lite (hclk, hresetn, hsel, haddr[11:0],
htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready, hrdata[31:0],
hreadyout, hresp, irq), test (test_mode, scan_en, scan_in[7:0],
scan_out[7:0]). Buses run from bit 0 westward to the highest bit eastward.
That is 274 pins, about 8.8 um apart on average. The other three edges abut
the pad ring.

Power grid
----------

* Metal1 followpins on every row.
* Horizontal Metal5 straps and vertical TopMetal1 straps, each net covering
  at least 20% of the width on TopMetal1.
* A Metal5 macro grid over every SRAM, crossing its Metal4 VDD!, VDDARRAY!
  and VSS! pins.
* Nothing on TopMetal2, which belongs to the chip.
* Five taps a rail on TopMetal1 at the north edge, at about 0.1, 0.3, 0.5,
  0.7 and 0.9 of the width, VSS offset from VDD. These are the only feed
  points in the IR analysis.

The static IR limit is 2% at 1.25 times the densest scene's power, which is
taken over the workload's front line 12 (Per-bank budget for the densest
scene). Static drop is linear in current, so this is 1.6% at the densest
scene's own power, which is the sign-off limit (19.2 mV at 1.2 V). The first estimate is 60 to
100 mW at the typical corner and about 10 mV of drop. The labelers and the
port band are furthest from the taps, and the straps are sized again from the
first IR map.

Scan, spare cells, decap and fill
---------------------------------

* Full scan in eight chains whose lengths differ by at most one flip-flop,
  stitched by location after global placement. About 11,000 flip-flops give
  about 1,375 a chain, 55 us of shift at 25 MHz.
* Spare-cell groups (nand2, nor2, inverter, mux2 and a scan flip-flop, tied
  off, about 100 um2) make up about 2% of cell area: about 175 groups at a
  pitch of about 110 um, channels included, so every instance is within
  150 um of one. They are placed by query after global placement and checked
  on the placed design.
* Decap goes into every row gap that fits one after the last ECO, then metal
  fill to the kit's density rules.

What the model reproduces
=========================

A line-by-line model reproduces exactly, for any legal settings and any
stream within the stream rules: the mask sent with every ``vw_valid``, the
line in which it is sent, and status words 0 to 21 after a snapshot taken
while STATUS.IDLE is set (RQ_PEAK depends on service timing). It needs no clock-level detail beyond the line starts
accepted in each view. The following are free, and the testbench checks them
only by the rules given above:

* when inside a line a decision is made, and which label a blob gets;
* the order of decisions that reach the wheel within one line;
* FT_OVERRUN and RQ_FULL near capacity while both streams run;
* the settings that an object in flight uses across a commit that changes
  correlator, fusion or valve settings;
* which lines the first apply after a commit hits, relative to the AHB
  timing (APPLY_LINE reports it).

Verification runs
=================

The testbench's twelve runs, what each drives and what it checks are listed
in the verification plan. The design review table names the run that covers
each finding.
