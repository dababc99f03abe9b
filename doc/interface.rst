=============================
Elbaite-DVM interface
=============================

This is what Elbaite-DVM shows at its ports and registers: the pins, the two
classifier streams, the valve word, the AHB-Lite slave and its register map,
and the outcome wherever two requests meet on one resource. The function
behind it is in the specification, whose names are used here.

Ports
=====

Every signal pin is on the south edge, west to east in the order of this
table. Input and output delays are relative to the named clock at the
boundary.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 9 22 40

   * - Port
     - Width
     - Dir
     - Clock
     - Timing budget
     - Meaning
   * - fs_valid
     - 1
     - in
     - core_clk
     - input 2.9 ns
     - front sample present
   * - fs_line_start
     - 1
     - in
     - core_clk
     - input 2.9 ns
     - sample is x = 0 of a new front line (with fs_valid)
   * - fs_class
     - 8
     - in
     - core_clk
     - input 2.9 ns
     - front sample class code
   * - fs_conf
     - 8
     - in
     - core_clk
     - input 2.9 ns
     - front sample confidence
   * - rs_valid
     - 1
     - in
     - core_clk
     - input 2.9 ns
     - rear sample present
   * - rs_line_start
     - 1
     - in
     - core_clk
     - input 2.9 ns
     - sample is x = 0 of a new rear line (with rs_valid)
   * - rs_class
     - 8
     - in
     - core_clk
     - input 2.9 ns
     - rear sample class code, rear coordinates
   * - rs_conf
     - 8
     - in
     - core_clk
     - input 2.9 ns
     - rear sample confidence
   * - core_clk
     - 1
     - in
     - (clock)
     - 7.352 ns func, 40 ns shift and capture
     - core clock
   * - core_rst_n
     - 1
     - in
     - async
     - asserted asynchronously, released through a synchronizer
     - core reset, active low
   * - vw_valid
     - 1
     - out
     - core_clk
     - output 4.0 ns
     - valve word present, one clock a front line
   * - vw_mask
     - 128
     - out
     - core_clk
     - output 4.0 ns
     - valves to fire for the line, bit v = valve v; 0 when vw_valid is low
   * - hclk
     - 1
     - in
     - (clock)
     - 20 ns func
     - AHB-Lite clock, asynchronous to core_clk
   * - hresetn
     - 1
     - in
     - hclk
     - input 10 ns (recovery and removal timed)
     - AHB-Lite reset, active low, released synchronously by the fabric
   * - hsel
     - 1
     - in
     - hclk
     - input 10 ns
     - slave select
   * - haddr
     - 12
     - in
     - hclk
     - input 10 ns
     - byte address in the 4 KB window
   * - htrans
     - 2
     - in
     - hclk
     - input 10 ns
     - transfer type
   * - hwrite
     - 1
     - in
     - hclk
     - input 10 ns
     - write when high
   * - hsize
     - 3
     - in
     - hclk
     - input 10 ns
     - transfer size, only 3'b010 (word) is served
   * - hwdata
     - 32
     - in
     - hclk
     - input 10 ns
     - write data
   * - hready
     - 1
     - in
     - hclk
     - input 10 ns
     - previous transfer complete on the bus
   * - hrdata
     - 32
     - out
     - hclk
     - output 9 ns
     - read data
   * - hreadyout
     - 1
     - out
     - hclk
     - output 9 ns
     - this slave's transfer complete
   * - hresp
     - 1
     - out
     - hclk
     - output 9 ns
     - 0 OKAY, 1 ERROR
   * - irq
     - 1
     - out
     - hclk
     - output 9 ns
     - interrupt, level, active high
   * - test_mode
     - 1
     - in
     - static
     - 16 ns in shift and capture
     - test mode (case analysis per mode)
   * - scan_en
     - 1
     - in
     - static
     - 16 ns in shift and capture
     - scan shift enable, also test enable of every clock gate
   * - scan_in
     - 8
     - in
     - core_clk
     - input 16 ns in shift
     - scan chain inputs
   * - scan_out
     - 8
     - out
     - core_clk
     - output 16 ns in shift
     - scan chain outputs

That is 274 pins. Supply is only at the TopMetal1 taps on the north edge.

Classifier streams
==================

Both streams are sampled at the rising edge of core_clk. A sample is present
when ``*_valid`` is high. ``*_line_start`` counts only together with
``*_valid``, and marks x = 0 of a new line. A nominal line is one line start,
2,048 consecutive samples and 128 clocks without a sample, 2,176 clocks in
all. The block accepts gaps in ``*_valid`` within a line, and handles early
line starts, short lines and extra samples as the specification defines. The
two views may have any fixed offset between their line starts. For the
shortest valve delay of the specification, rear line n must start 0 to 2,175
clocks after front line n.

The streams are ignored, with no effect and no counting, while the core is in
reset, while it waits for a commit after reset or quiesce (STATUS.CFG_NEEDED),
and while it is quiesced. The rear stream is also ignored until rear line 0
(the first rs_line_start in or after the clock of front line 0).

Valve word
==========

``vw_valid`` is high for exactly one clock per accepted front line start,
with ``vw_mask`` holding the wheel slot of that line. The position is fixed:
if edge 0 is the rising edge of core_clk that samples the accepted
``fs_line_start``, then ``vw_valid`` and ``vw_mask`` change at edge 6 and are
sampled by the receiver at edge 7. ``vw_mask`` is zero whenever ``vw_valid``
is low. ``vw_valid`` stays low from core reset or quiesce until front line 0.

Which reject lands in which line is fixed by the slot rule of the
specification. The time from an object's last sample to the line in which
its valves fire is VALVE_DELAY lines after its end line (pair and
front-only) or SKEW_NOM + VALVE_DELAY lines after the rear end line
(rear-only). When inside that the decision is made is free, as long as the
rule for the shortest valve delay holds.

AHB-Lite slave
==============

The slave implements AHB-Lite on hclk with these rules.

* A transfer is taken in its address phase when ``hsel``, ``hready`` and
  ``htrans[1]`` are high. IDLE and BUSY transfers get OKAY with no effect.
  SEQ is handled like NONSEQ, so bursts work as single transfers.
* Every OKAY transfer but a write to CTRL has zero wait states:
  ``hreadyout`` stays high, read data is driven in the data phase, and a
  write takes effect at the end of its data phase. A read in the following
  data phase sees it. A write to CTRL takes one wait state, because whether
  its command is refused depends on ``hwdata``, which arrives 10 ns into the
  cycle and cannot reach ``hresp`` within the 9 ns output budget.
* ERROR is the standard two-cycle response: one cycle with ``hreadyout`` low
  and ``hresp`` high, then one with both high. An ERROR transfer has no
  effect.
* ``hrdata`` is 0 in every cycle that is not the data phase of a read with
  OKAY.
* hprot, hburst and hmastlock are not ports.

A transfer gets ERROR when:

1. ``hsize`` is not 3'b010 or ``haddr[1:0]`` is not 0;
2. its address is not in the register map below;
3. it writes a settings word while STATUS.COMMIT_BUSY is set;
4. it writes CTRL with a command that is refused (see CTRL).

Writes to read-only registers and to reserved bits are ignored with OKAY.
Reserved bits and reserved settings words read 0.

Every register is on the hclk side and can be read at any time, including
while the core is in reset. The commands that need the core (commit,
snapshot, BIST start and a change of QUIESCE) get ERROR while
STATUS.CORE_READY is clear. CORE_READY is cleared asynchronously by
core_rst_n, so a command is never accepted by a core in reset. From the
first hclk cycle after hresetn the slave takes transfers.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x0FC
     - SETTINGS[0..63]
     - RW
     - settings holding register, not reset
   * - 0x100 to 0x164
     - STATUS_WORD[0..25]
     - RO
     - status copies from the last snapshot, reset 0 by hresetn
   * - 0x200
     - CTRL
     - RW
     - commands and QUIESCE
   * - 0x204
     - STATUS
     - RO
     - live state
   * - 0x208
     - INT_STATUS
     - RW1C
     - interrupt causes
   * - 0x20C
     - INT_ENABLE
     - RW
     - interrupt enables
   * - 0x210
     - BIST_RESULT
     - RO
     - result of the last BIST
   * - 0x214
     - PARAMS
     - RO
     - build parameters

Every other address in the 4 KB window gets ERROR.

Settings words
--------------

Settings word n is at 0x000 + 4n. The words are registers on the hclk side,
which hresetn clears to 0, and a read returns them. A commit copies them
into the holding register, which no reset clears, so the core keeps its
committed settings across hresetn while the words read 0 until the host
writes them again. Reserved bits and words 24 to 63 read 0 and are not
stored.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Word
     - Name
     - Bits
     - Field
   * - 0 to 7
     - FRONT_CLASS_MASK
     - [31:0]
     - bit b of word n enables class 32n + b as a front reject class
   * - 8 to 15
     - REAR_CLASS_MASK
     - [31:0]
     - bit b of word 8 + n enables class 32n + b as a rear reject class
   * - 16
     - CONF
     - [7:0]
     - front CONF_MIN, front reject when conf >= CONF_MIN
   * -
     -
     - [15:8]
     - rear CONF_MIN
   * - 17
     - AREA
     - [13:0]
     - front AREA_MIN, front blobs with smaller area are discarded
   * -
     -
     - [29:16]
     - rear AREA_MIN
   * - 18
     - SKEW
     - [7:0]
     - SKEW_MIN, lines (front end line minus rear end line)
   * -
     -
     - [15:8]
     - SKEW_NOM, lines, used for the slot of rear-only rejects
   * -
     -
     - [23:16]
     - SKEW_MAX, lines
   * - 19
     - MATCH
     - [11:0]
     - MATCH_DIST, half-samples
   * - 20
     - WEIGHT
     - [7:0]
     - FRONT_WEIGHT
   * -
     -
     - [15:8]
     - REAR_WEIGHT
   * - 21
     - PAIR
     - [16:0]
     - PAIR_MIN
   * - 22
     - SINGLE
     - [7:0]
     - FRONT_ONLY_MIN
   * -
     -
     - [15:8]
     - REAR_ONLY_MIN
   * -
     -
     - [16]
     - FRONT_ONLY_EN
   * -
     -
     - [17]
     - REAR_ONLY_EN
   * - 23
     - VALVE
     - [7:0]
     - VALVE_DELAY, lines
   * -
     -
     - [15:8]
     - MARGIN, samples
   * - 24 to 63
     - reserved
     -
     - read 0

Legal ranges, the commit and the apply points are in the specification.

Status words
------------

STATUS_WORD[i] at 0x100 + 4i holds, in bits [15:0], the value that the last
snapshot took of status word i in the specification's table: 0 F_RUN_OVERFLOW,
1 R_RUN_OVERFLOW, 2 F_LABEL_EXHAUSTED, 3 R_LABEL_EXHAUSTED, 4 F_X_OVERRUN,
5 R_X_OVERRUN, 6 F_SHORT_LINE, 7 R_SHORT_LINE, 8 F_EARLY_START,
9 R_EARLY_START, 10 FT_OVERRUN, 11 RQ_FULL, 12 WIN_OVERFLOW, 13 LATE_REJECT,
14 F_SMALL, 15 R_SMALL, 16 F_OBJECTS, 17 R_OBJECTS, 18 PAIRS, 19 FRONT_ONLY,
20 REAR_ONLY, 21 REJECTS, 22 FRONT_LINE, 23 REAR_LINE, 24 APPLY_LINE,
25 RQ_PEAK (bits [8:0]). Bits [31:16] read 0. All read 0 after hresetn
until the next snapshot.

CTRL (0x200)
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - COMMIT
     - W1S
     - 0
     - start a settings commit; reads 0
   * - [1]
     - SNAPSHOT
     - W1S
     - 0
     - start a status snapshot; reads 0
   * - [2]
     - SNAPSHOT_CLEAR
     - W
     - 0
     - with SNAPSHOT, clear the counters in the snapshot clock; reads 0
   * - [3]
     - BIST_START
     - W1S
     - 0
     - start BIST; reads 0
   * - [8]
     - QUIESCE
     - RW
     - 0
     - 1 quiesces the core, 0 re-initializes it and ends the quiesce
   * - others
     - reserved
     - RO
     - 0
     -

A CTRL write is checked as a whole, and if any part is refused the write gets
ERROR and nothing changes. Refused are:

* any command, or a change of QUIESCE, while CORE_READY is clear;
* COMMIT while COMMIT_BUSY or BIST_BUSY is set, or with QUIESCE set or
  being set;
* SNAPSHOT while SNAPSHOT_BUSY is set;
* BIST_START unless QUIESCED is set and COMMIT_BUSY, SNAPSHOT_BUSY and
  BIST_BUSY are clear;
* in release 1.1, setting QUIESCE while COMMIT_BUSY is set, and clearing it
  while BIST_BUSY is set;
* in release 1.2, clearing QUIESCE while BIST_BUSY or COMMIT_BUSY is set.
  Setting QUIESCE is accepted during a commit in flight, which then lands
  whole during the quiesce (specification, Settings commit).

Writing QUIESCE with its current value is no change. SNAPSHOT_CLEAR without
SNAPSHOT does nothing.

STATUS (0x204)
--------------

Live state, each bit synchronized from the core with two hclk stages.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - CORE_READY
     - 0
     - core out of reset and initialized (cleared asynchronously by core reset)
   * - [1]
     - CFG_NEEDED
     - 1
     - the core ignores the streams until a commit lands
   * - [2]
     - COMMIT_BUSY
     - 0
     - commit handshake in progress (request or acknowledge high)
   * - [3]
     - SNAPSHOT_BUSY
     - 0
     - snapshot handshake in progress
   * - [4]
     - QUIESCED
     - 0
     - the core is quiesced
   * - [5]
     - BIST_BUSY
     - 0
     - from an accepted BIST_START until the BIST has ended
   * - [6]
     - IDLE
     - 0
     - rear queue empty, no unretired front entry, no object in the correlator,
       fusion or valve pipeline
   * - [7]
     - STREAMING
     - 0
     - front line 0 has started since the last initialization
   * - [8]
     - FAULT
     - 0
     - a fault counter (words 0 to 13) has counted since the last clear
   * - others
     - reserved
     - 0
     -

The reset column is the value while core_rst_n is asserted. The
synchronizers of these bits, like those of the acknowledges, are not reset by
hresetn, so after hresetn alone the bits show the core's state from the first
hclk cycle. COMMIT_BUSY and SNAPSHOT_BUSY are also set while an acknowledge
from before hresetn is still high.

INT_STATUS (0x208) and INT_ENABLE (0x20C)
-----------------------------------------

Same layout. INT_STATUS bits are set by their event and cleared by writing 1.
INT_ENABLE bits are read-write. Both reset to 0 by hresetn.
``irq = |(INT_STATUS & INT_ENABLE)``, from a register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Set when
   * - [0]
     - COMMIT_DONE
     - a commit handshake ends (acknowledge seen low)
   * - [1]
     - SNAPSHOT_DONE
     - a snapshot handshake ends
   * - [2]
     - BIST_DONE
     - a BIST ends
   * - [3]
     - CFG_NEEDED
     - STATUS.CFG_NEEDED rises
   * - [4]
     - FAULT
     - STATUS.FAULT rises

An event in the same clock as a write of 1 to its bit leaves the bit set.
The edge detectors of CFG_NEEDED and FAULT follow the synchronized bits
through hresetn, so a reset alone raises no event.

BIST_RESULT (0x210)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [15:0]
     - FAIL
     - 0
     - one bit per macro, 1 = a mismatch was seen
   * - [16]
     - DONE
     - 0
     - the last BIST ran to its end
   * - [17]
     - PASS
     - 0
     - DONE and FAIL all 0

FAIL bit order: 0 front run_table_0, 1 front run_table_1, 2 front
accumulator, 3 rear run_table_0, 4 rear run_table_1, 5 rear accumulator,
6 rear queue, 7 wheel_lo, 8 wheel_hi, 9 to 8 + LANES front table bank_0 to
bank_{LANES-1}. Unused bits read 0. Loaded when a BIST ends.

A BIST cut by core_rst_n also ends. BIST_BUSY falls, INT_STATUS.BIST_DONE is
set and BIST_RESULT is loaded with 0, so DONE reads 0 even if an earlier BIST
completed.

PARAMS (0x214)
--------------

Read-only constant: bits [3:0] LANES, bits [15:8] interface version. The
version is 1 in release 1.1 and 2 in release 1.2, so that host software can
tell whether QUIESCE ends a commit in flight.

Releases 2.0 and 2.1 keep version 2. Release 2.1 changes no register, field
or timing that a stream within release 2.0's run queues can show. In a
stream that filled a labeler's run queue of release 2.0 (more than 20 runs
waiting), release 2.1 decides every object as this specification says,
F_RUN_OVERFLOW and R_RUN_OVERFLOW count only runs from the 256th of a line,
and objects close and are decided at other clocks than in release 2.0.

Nor does release 2.1 add a register, status word or port for the bypass
buffers. In release 2.0 a burst of objects that found the front table or
the rear queue full could lose objects after FT_OVERRUN or RQ_FULL had
counted them, so FRONT_ONLY, REAR_ONLY, REJECTS and the valve words missed
them. Release 2.1 decides every such object once, also while both views
bypass at once (specification, Rear queue full). Rejects still
land in their target line, and ``vw_mask``
and ``vw_valid`` keep their timing. In such a stream REJECTS and
LATE_REJECT can count two in one clock.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource and requests
     - Outcome
   * - Bank port: front write, retirement read, lane read
     - Fixed priority: front write, then retirement read, then lane read.
       A lane that loses the port stalls alone, and the reduction waits.
       Results do not depend on the order, because writes only add entries
       beyond every open window's end and retirement reads only read entries
       that no open window covers.
   * - Accumulator port: run update, merge combine, close read, clear
     - Order free. The record rules are order-independent, and a blob's close
       read comes after every update of its runs.
   * - Wheel port: reject OR-write against line-start readout and clear of
       the same slot
     - The readout and clear go first, at their fixed position. An OR-write
       whose target line has been read out is dropped and counted in
       LATE_REJECT. An OR-write that lands earlier is in that line's mask.
       A reject is never sent in another line.
   * - Wheel port: two rejects for one slot
     - Order free, the masks are ORed.
   * - Settings commit against status snapshot
     - Independent handshakes. Both complete, in either order. The snapshot
       never contains settings, and an apply changes no counter.
   * - AHB write to a settings word during a commit in flight
     - ERROR, the word is unchanged. In flight means COMMIT_BUSY, which lasts
       until the acknowledge is seen low, also across hresetn.
   * - COMMIT write during a commit in flight
     - ERROR.
   * - QUIESCE set during a commit in flight
     - Release 1.1: ERROR. Release 1.2: accepted. The core stops both
       streams, the commit lands whole within 40 core clocks of the core
       seeing QUIESCE, and COMMIT_BUSY clears with INT_STATUS.COMMIT_DONE.
   * - QUIESCE cleared during a commit in flight
     - Release 1.2: ERROR, QUIESCE stays set and the commit goes on.
   * - SNAPSHOT during a quiesce that ends a commit
     - Independent handshakes, as against any commit. A snapshot taken after
       COMMIT_BUSY has cleared reads APPLY_LINE 0 if the front units had not
       yet applied when the quiesce stopped the streams, and otherwise the
       front line at which they applied.
   * - BIST_START during a quiesce that ends a commit
     - ERROR while COMMIT_BUSY is set. Accepted once it has cleared and
       QUIESCED is set.
   * - hresetn during a quiesce that ends a commit
     - hresetn clears QUIESCE, so the core leaves the quiesce. A commit that
       the core has seen lands whole, as after any hresetn. If it lands
       while the core re-initializes, CFG_NEEDED stays set and the streams
       stay ignored until the next COMMIT lands (release 1.2).
   * - core_rst_n during a quiesce that ends a commit
     - The core side is cleared and the commit does not land. CORE_READY
       reads 0 and CFG_NEEDED 1. QUIESCE stays set on the AHB side, so the
       core, once initialized, quiesces again and the host clears QUIESCE
       and commits.
   * - hresetn during a commit
     - If the core has seen the request, the commit lands whole. If not, it
       does not land at all. For the first commit after a core reset,
       STATUS.CFG_NEEDED tells which. Otherwise APPLY_LINE in a new snapshot
       does, once the commit's apply line (specification, Settings commit)
       has started.
   * - hresetn during a snapshot
     - If the core has seen the request, it takes the snapshot whole, and
       clears every counter if the write asked for it, because hresetn
       leaves the clear flag as it is. If not, nothing is taken and no
       counter is cleared. A write cut by hresetn inside its CTRL write
       starts no snapshot. The status copies read 0 until the next
       snapshot, which is refused while SNAPSHOT_BUSY shows the core's
       acknowledge.
   * - core_rst_n during a commit or snapshot
     - The core side is cleared. If the AHB side has not yet seen the
       acknowledge, its request is served after the core's initialization.
       If it has, the handshake ends without a landing and CFG_NEEDED stays
       set. A snapshot served after a core reset shows cleared counters.
   * - core_rst_n at the end of a CTRL write's wait state
     - The slave registers its refusal once, at the edge that ends the
       wait state, and both the response and the command follow from that
       decision. A reset that meets the edge can give either response, but
       OKAY always comes with the command taken (its busy flag, or
       QUIESCE, set behind the write), and ERROR with none.
   * - BIST start against traffic
     - ERROR unless QUIESCED is set.
   * - BIST start against a commit or snapshot in flight
     - ERROR.
   * - COMMIT or QUIESCE change during BIST
     - ERROR.
   * - Stream samples against quiesce
     - Samples after the core sees QUIESCE are ignored, and objects in flight
       are abandoned.
   * - Front line start against settings apply
     - The line uses the settings active at its start. After the copy the
       core waits for the next accepted fs_line_start (front line L). The
       front labeler, correlator, fusion and valve scheduler apply at front
       line L + 1, which APPLY_LINE reports. The rear labeler applies at
       its first accepted rs_line_start at least one clock after front line
       L's, so a rear line start in the same clock applies nothing.

Observation points
==================

These events are ports of the units, wired in the top level, where an
assertion checks the release-to-wheel bound of the specification. The
testbench does not probe them. All are in the core_clk domain and are
one-clock pulses.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Signal
     - Meaning
   * - u_rear_queue.release_valid
     - a rear object is released (leaves the queue for the correlator)
   * - u_valve.object_done, u_valve.done_kind[1:0]
     - an object's decision is final in u_valve; done_kind 0 pair,
       1 front-only from retirement, 2 rear-only after release, 3 bypass
       (FT_OVERRUN or RQ_FULL); a reject's wheel write is issued in this
       clock, or, in overload (specification, Rear queue full), the reject
       enters a held mask there; a front bypassed object that fusion takes
       beside a rear one in overload has no ``object_done``
   * - u_front_table.write_valid
     - a front entry is written to a bank
   * - u_front_table.retire_read
     - a retirement read takes a bank port
   * - u_valve.readout
     - the line-start readout of the wheel begins
