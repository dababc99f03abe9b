Function faults of release 2.1's RTL and the densest scene's power window
=========================================================================

Three faults of the RTL of 641173e were found at the ports or read from the
RTL, and the power window of the IR check was taken over a line whose
compare lanes were half idle. Each fault was first turned into a case that
fails on 641173e's RTL, then mended; the cases stay in the bench.

Bypassed objects lost when both views bypass
--------------------------------------------

With the front table and the rear queue full, fusion and u_valve decided
one object a clock, and each bypass buffer held 10. A short line in both
views at once (tests/both_short) or a front burst one a clock after a short
line while the rear view bypasses at all (tests/dense_bypass) brought more.

.. list-table::
   :header-rows: 1

   * - Scene
     - RTL of 641173e
     - RTL of 9d10488
   * - both_short
     - 48 pushes into a full buffer in each view, 128 objects of each view
       lost without a count (FRONT_ONLY 1,152 against 1,280, REAR_ONLY 384
       against 512, REJECTS 256 against 512)
     - pass; at most 3 and 2 summaries held
   * - dense_bypass
     - the front table's buffer takes a push at 10 of 10 summaries 131
       clocks after front line 12 starts, three pushes meet a full buffer,
       and the valve word of line 23 lacks valves 71 to 75
     - pass; at most 3 and 1 summaries held

The mend is candidate A of run record r21_both_views_bypass: in overload
fusion takes both buffers' heads in one clock, the front one on a second
path, and u_valve gathers every reject into one of two held wheel masks
(4ecc362). Its count of the clocks a buffer can lose (specification, Rear
queue full) is 10 for a burst that meets its own slot, the other view's
change of slot and a readout, and up to 16 behind rejects for four other
slots. Buffers of 20 and 16 were laid out and missed setup (run record
layout_10), so the buffers stay at 10 and the remainder is open.

dense_bypass differs from the stream first described for it: rear lines 0
and 1 and every line after the bursts carry no objects, so that the model
can tell for certain that every object of the burst finds the queue and
the table full, and it has no early line start, which neither the model nor
the bench can drive.

Front ring at six lanes
-----------------------

The front table's ring was fixed at 1,024 entries for every lane count, and
the correlator counted positions modulo 1,024. tests/table_ring stops the
rear stream after front line 13 and goes on with 200 front objects a line.

.. list-table::
   :header-rows: 1

   * - make check-lanes
     - RTL of 641173e
     - RTL of dc8ded4 and later
   * - LANES = 6
     - LANES FAIL: FT_OVERRUN 1,176 against the model's 664, FRONT_ONLY
       2,611 against 2,099, REJECTS 963 against 825
     - pass
   * - LANES = 4
     - pass
     - pass

The mended table with 641173e's correlator failed too (PAIRS 224 against
392, WIN_OVERFLOW 112), so both units had to change.

Reset crossings
---------------

hresetn cleared snap_clear while the core could still take the snapshot
request, and the refusal of a CTRL write, which reads the core-ready flag
that core_rst_n clears at any time, fed the response flop and four command
flops at one edge (2d46e03 mends both). Zero-delay simulation cannot show
either skew, so the reset sweep's new transfers check that the outcome is
whole and pass on both RTLs; +break=whole reverses their expectations and
fails (18 failures in the host process, 104 in the core process).

.. list-table::
   :header-rows: 1

   * - Transfer
     - RTL of 641173e
     - RTL of 2d46e03
   * - clear: hresetn at ten points in each core clock round the core's
       first sight of SNAPSHOT with SNAPSHOT_CLEAR
     - pass, 46 cuts; in core clocks 0 and 1 the clear is lost, whole
     - pass, 46 cuts; the clear is taken from core clock 0 on
   * - decision: core_rst_n at 32 points round the end of a CTRL write's
       wait state, for COMMIT, SNAPSHOT, BIST_START and QUIESCE
     - pass, 128 cuts, OKAY and ERROR 18 and 14 for each
     - the same

The whole sweep on the mended RTL passed in 1,526 s (host, core and both).

Power window
------------

Sign-off took power for the IR check over the workload's front line 3,
where 64 objects of each view end a line and the lanes were busy in 4,202
of 8,704 lane clocks. The workload now goes on with front lines 9 to 15 of
256 runs (objects four lines tall) and rear lines 8 to 12 of 256 one-line
objects, so the rear queue stays full, and the window is front line 12:
every lane clock is busy (8,448 reads, 64 refused by a front write, 192
waiting for the refused lane). tests/power/lane_busy_check.sv counts this
in ``make check-power-window`` and fails at the first idle lane clock (seen
failing with the window on front line 9). The twelve runs took 1.6% longer
on the same machine (232.64 s against 228.98 s, four-state simulator).
The power and IR figures of this window are those of the whole sign-off
(run record signoff_function_faults).
