Both views in bypass at once: candidates
========================================

Design review R21-1 is the loss that release 2.1 leaves open: with the
front table and the rear queue full, a short line in both views at the same
time closes 246 objects a view one a clock, two objects a clock against the
one that fusion decides, and with bypass buffers of 10 entries 128 objects
of each view are lost without a count (scene both_short, ``make
check-known-misses``). We measured two designs that hold the scene, each on
the RTL of c8b84e2 (release 2.1's RTL, unchanged since 0bef7c1 and
e871bc0), at synthesis and at the floorplan's outline report. Neither was
placed, and neither is in the tree. Their changes are kept beside this
record as patches against c8b84e2.

What limits the bypass path
---------------------------

Both fusion and u_valve take one object a clock, and the wheel's single
port is the harder limit.

* Fusion's ready signals exclude each other, and it has one stage and one
  decision register.
* u_valve advances at most one reject a clock. Each reject needs a wheel
  read and a write two clocks later, and a join folds at most two later
  rejects of the same slot into a read's write, so at best three rejects
  take two accesses. In both_short the views target two slots (25 and
  29), and one reject a clock for each would need four accesses in three
  clocks. A second decision path alone therefore cannot hold the scene;
  the masks of the two slots must be held across many clocks.
* A bypassed object needs nothing of fusion beyond its enable and
  threshold, its box, its end line and its view.

Candidates
----------

* A (runs/r21_both_views_candidate_a.patch). In overload, while both
  buffers hold a summary, fusion takes the front one in the same clock on
  a second two-stage path that carries only the threshold result, box and
  line. u_valve gets a second lane and two held masks, one a slot: every
  reject in overload ORs into a held mask without a wheel access, a held
  mask is written back when no reject hits it and never inside a line
  start's readout, and a held mask whose slot is read out first is ORed
  into vw_mask. When neither mask is free, both lanes stall until a
  write-back frees one. The joins and fusion's turns are removed. REJECTS
  and LATE_REJECT can count two in a clock. Before overload every port is
  release 2.0's.
* B (runs/r21_both_views_candidate_b.patch). Bypass buffers of 124
  entries in the rear queue and the front table, the depth that the
  specification (Rear queue full) derives for the scene.

Results
-------

Synthesis and the floorplan's outline report at two threads, the way
r21_run_queue_bound measured its candidates. Release 2.1's RTL rebuilt the
same way gave its figures exactly.

================================  ===============  ===============  ===============
Figure                            Release 2.1      A                B
================================  ===============  ===============  ===============
cells at scan size (outline), um2 2,558,964        2,595,759        3,264,456
utilization at scan size          73.69%           74.44%           88.15%
cells, flops after synthesis      93,797, 30,055   95,346, 30,464   112,397, 39,649
slack, synthesis estimate         +0.004 ns        +0.003 ns        +0.04 ns
both_short                        BENCH FAIL,      BENCH PASS,      BENCH PASS,
                                  128 a view lost  peaks 2 and 3    peaks 123, 122
``make check-run-queue``          pass             pass             pass
twelve runs, four-state           pass             pass             pass
``make check-release-compare``    pass             pass, 5 seeds    not run
================================  ===============  ===============  ===============

A adds 36,794 um2 (+1.44%): u_valve 21,470 um2 and 336 flops, the top
level 10,633 um2 and fusion 4,571 um2. B adds 705,491 um2, about 308,000
um2 in each buffer. In an unconstrained report of A's netlist the worst
path out of u_valve (port stage, held-mask lookup, stall, fusion's take,
bypass buffer count) has +0.382 ns against +0.709 ns in release 2.1.

The scenes do not reach A's corner cases (a held mask merged at a readout,
a stall with both masks in use, both lanes filling one mask), so A was also
run in a scratch testbench of u_valve alone with a scoreboard and random
line starts 8 to 70 clocks apart: 60 of 60 seeds passed, with 7,693 merges
at a readout, 141,898 stall clocks and 17,425 shared fills. That bench
found a fault in A's first version (a mask being written back counted as
free while the other lane hit it, so a new slot overwrote it), which was
fixed before the figures above. The bench is not committed.

Open
----

* A changes what ``object_done`` marks in overload (a reject entering a
  held mask, whose wheel write may come later or not at all when the mask
  is merged at a readout). The specification's 36-clock bound from release
  to wheel write and its bypass buffer counts would need to be stated and
  derived again for it, and a reject for a third slot while both masks are
  in use now waits at least 3 clocks.
* A was not placed, routed or signed off, its mutants were not drawn, and
  the reset sweep was not run on it. Its turn check in
  tests/run_queue/run_queue_checks.sv counts a take of both buffers as a
  turn for each.
* B was measured only to size the fallback.
