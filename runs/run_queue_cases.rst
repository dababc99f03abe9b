Run queue cases on release 2.0's RTL
====================================

The lockstep comparison with release 1.2 showed both labelers' run queues
filling up in legal streams: seed 2 from a zero start widened 16 front and
13 rear runs, and seed 5 from a random start 30 rear runs. The
specification allows a widened run only from the 256th run of a line (Run
extraction, Run table overflow). We replayed the lines around each of these
overflows as committed cases under tests/run_queue, with expected outputs
from the model, and played them on the RTL of release 2.0 (6ed40c2, the RTL
of 78d1570).

All five cases fail, and each widens exactly as many runs as the comparison
did. The run was made on 2026-12-27 from the working tree of 78d1570 with
the cases, the checks and the target added. RTL_SOURCES named the rtl
folder of 6ed40c2, extracted with git archive::

    make check-run-queue RTL_SOURCES="<rtl of 6ed40c2, dvm_pkg.sv first>"

.. list-table::
   :header-rows: 1

   * - Case
     - View
     - Case line (comparison line)
     - Runs widened, comparison
     - Runs widened, case
     - Run overflow count, RTL / model
     - Other status words, RTL / model
     - Result
   * - seed2_front_295
     - front
     - 3 (295)
     - 16
     - 16, runs 21 to 36
     - 16 / 0
     - F_OBJECTS and FRONT_ONLY 294 / 297
     - BENCH FAIL
   * - seed2_rear_87
     - rear
     - 2 (87)
     - 13
     - 13
     - 101 / 88
     - R_OBJECTS and REAR_ONLY 266 / 279
     - BENCH FAIL
   * - seed5_rear_287
     - rear
     - 3 (287)
     - 16
     - 16
     - 16 / 0
     - R_OBJECTS and REAR_ONLY 385 / 390
     - BENCH FAIL
   * - seed5_rear_494
     - rear
     - 3 (494)
     - 3
     - 3
     - 100 / 97
     - none
     - BENCH FAIL
   * - seed5_rear_601
     - rear
     - 3 (601)
     - 11
     - 11
     - 117 / 106
     - R_OBJECTS and REAR_ONLY 184 / 185
     - BENCH FAIL

The target ended in ``RUN QUEUE FAIL in seed2_front_295 seed2_rear_87
seed5_rear_287 seed5_rear_494 seed5_rear_601``. The scenes run_queue and
run_queue_end still pass. Lines of the first case::

    RUN QUEUE front line 3: run 21 joined to run 20 at a full run queue (20 entries), a widened run before the 256th run of the line
    RUN QUEUE front: 16 runs widened at a full run queue
    BENCH FAIL sparse: front view counted 16 run overflows, the model 0: 16 runs widened before the 256th run of their line

Cause
-----

In every case the line before the overflow holds 256 runs or more (256,
258, 256, 314 and 267), so its widened 256th run stays open to the line
end. The runs of the line before it that lie beyond the start of the
widened run can then be passed only at the line end, while the runs of the
next line already arrive (one every two clocks from x = 0 in
seed2_front_295). The first widened run is run 21 of the overflow line in
every case: the 20 entries hold the line's first 20 runs while the merge
engine still finishes the line before. The sizing note of the queue counts at most 16
runs queued at a line start. We did not change the RTL, and the cases stay
failing until the queue or the merge engine is changed.

Checks
------

Each new check was seen to fail once on a bad input, and then to pass on
the twelve runs of today's RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - runs widened at a full run queue (RTL only)
     - the five cases above; scratch RTL with both run queues cut to 4
       entries, run merge
     - fails; merge reports 101 front and 50 rear runs widened
   * - run overflow count against the model (ports)
     - the five cases in a Verilator build of the testbench without the RTL
       checks, as on a netlist; the cut queue, run merge
     - fails with the counts of the table; merge 577 / 476 front and
       438 / 388 rear
   * - rear queue bypass buffer (RTL only)
     - scratch RTL with the pop of both bypass buffers tied low, run
       overflow
     - fails at an object of rear line 13, 256 of 256 entries in use
   * - front table bypass buffer (RTL only)
     - scratch RTL with the front table's bypass pop tied low, run overflow
     - fails at an object of front line 24, 1,024 of 1,024 entries in use,
       127 overflows in all

The twelve runs passed with the checks on the same RTL, through the
four-state macro of the bench-four-state targets (output in a folder of
our own), each ending in BENCH PASS with no run widened and no bypass
overflow. Sign-off's bench (``signoff run --only bench``) passed, 16 of 16
items, with an earlier state of the changed testbench. The final one
differs from it only in how the overflow message names the view, and a
Verilator build of it passed the twelve runs and the rq_peak scene in 62 s. The replayed case files were generated twice, by the target and
by hand, and ``make run-queue-patterns`` rebuilt the patterns from the
comparison equal to the committed ones.

Not checked
-----------

* The cases on a gate netlist. The port-level count check was only run in
  an RTL build without the internal checks.
* Any seed of the comparison other than 2 and 5.
* The cases are not among sign-off's twelve runs and are not run by CI.
