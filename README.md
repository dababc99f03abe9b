# Elbaite-DVM

Elbaite-DVM is the dual-view reject matcher of an optical sorter's vision
chip. Two cameras image a free-falling product stream from both faces, and an
upstream classifier delivers each view as class and confidence codes. The
block labels the reject blobs of each view, matches rear objects to front
objects within a skew and position window, fuses their scores into a reject
decision and schedules the 128-valve bank through a timing wheel. It is one
flat block, `elbaite_dvm`, in IHP SG13G2 at 136 MHz, with 13 single-port
SRAMs and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of release 2.0](runs/elbaite_dvm_routed.png)

Release 2.1's layout, in work: [runs/elbaite_dvm_routed_2_1.png](runs/elbaite_dvm_routed_2_1.png).

**Status: release 2.0 is the release of record, not signed off; release
2.1 is in work.** Release 2.0 is a new layout of a smaller netlist with
release 1.2's function, in release 1.2's die, core, pins and taps: 52.92%
utilization at scan size against the outline's 53.0%, 55.1% at placement.
Its whole sign-off (commit 6ed40c2, the layout of a9efffd) passed 28 checks
and ended SIGNOFF OPEN: drc is open on the kit's global TopMetal2 density
rule TM2.c alone, a `tool:` row in `signoff/pending`. The block draws no
TopMetal2, which belongs to the chip, so TM2.c is met only when the chip
fills TopMetal2 over the block.

Release 2.1 removes two faults of the function that every release has
carried: each labeler's run queue filled in legal streams and widened runs
before the 256th of a line (design review R20-1), and a burst of bypassed
objects overflowed the rear queue's and the front table's two-entry
buffers and lost objects without a count (R20-2). The head holds its RTL
(commits a388b1c and e871bc0): run queues of 150 entries and bypass
buffers of 10, with a merge engine and a valve scheduler that are release
2.0's until the point where release 2.0 failed, and faster from there on.
The failing cases now pass, and the bounds are derived in the
specification (Run queue, Rear queue full). The whole sign-off of the
layout of commit 3296ea8 (run record `signoff_2_1_first`) passed 28
checks, among them mutants (26 of 30 by the design's own bench), slack
(setup +0.224 ns, hold +0.059 ns), LVS, IR drop and gate simulation, and
every own check but utilization passed; it ended SIGNOFF FAIL on drc,
because the global density of Metal2, Metal3 and Metal4 fell under the
kit's 35% (31.7%, 32.2%, 34.0%) with one Metal4 window, beside TM2.c. At
77% of the rows in cells the flow's fill found too few open areas.
A fill in 14 sizes from 1 to 5 um brought the same layout to 35.26%,
35.55% and 42.95%, but sign-off's slack check then failed a BIST path by
0.193 ns, whose long wire the denser fill runs beside; the flow keeps the
first fill until a setup repair sees the fill (run record `fill_density`). No design that keeps the 13 macros at their sizes
fits the outline's 53.0% (specification, Run queue), and release 2.1 stands at
73.69% at scan size, 77.3% at placement: utilization is open in
`signoff/pending`. Release 2.1 is not declared.

## Releases

| Release | Layout | Rebuilt by | Sign-off |
|---|---|---|---|
| 2.0 | a new full layout of commit a9efffd in release 1.2's die, core, pins and taps, with a smaller netlist and release 1.2's function | `make release-2.0`: extracts 6ed40c2 under `build/releases/2.0`, runs its `make layout` and compares the DEF's SHA-256 (run record `release_rebuilds`) | `make signoff` on commit 6ed40c2, run record `signoff_release_2_0` |
| 1.2 | release 1.1 with a metal-only ECO on six spare gates, the ECO layout of commit 96b53d7 | `make release-1.2`: extracts b5b1ea3 under `build/releases/1.2`, runs its `make eco-layout` and compares the DEF's SHA-256 (run record `release_rebuilds`) | run record `signoff_release_1_2` |
| 1.1 | the layout of commit c6325a7 | `make release-1.1`: extracts c6325a7 under `build/releases/1.1`, runs its `make layout` and compares the DEF's SHA-256 | run record `signoff_release` |
| 1.0 | the layout of commit 1a84212 | withdrawn: its labeler run queue overflowed in a legal stream | |

Release 2.0 recovers the area that the labelers' run queues added after RTL
freeze, inside the frozen outline and with exactly release 1.2's function at
the ports and registers. Release 1.2's RTL, bench, model, cases and reset
sweep were merged into the tree first (4a89e57), so rtl/, tb/, model/ and
tests/ hold release 1.2's function, and its patches and ECO configuration
left the head. The ECO stage (`eco/`) stays for the next metal-only change.
Release 2.0 then took, each measured at synthesis before it was made (run
record `r02_area_recovery`):

- synthesis at high effort (16,090 um2 at scan size) and flat (9,261 um2);
- the units' settings shadows and the settings bus removed: each unit loads
  its active settings from the holding register at its apply point, which is
  stable for the whole commit handshake (56,199 um2);
- the run queue's tail word in a register of its own in place of a 20-way
  read mux (9,462 um2), proved equal to release 1.2's queue;
- the merge pipeline's label cache read from run_label, a register that
  always held the same label (3,023 um2);
- the fusion unit's score sums kept as nets, so that sign-off's rtl proof
  decides its reject (run record `rtl_check_reject`).

A run queue of 16 entries was made and withdrawn: the lockstep comparison
with release 1.2 showed that its line-end bound does not hold. The layout
keeps the floorplan, power grid and clock designs of release 1.2. The two
labeler accumulators stand 35 um from the core edge instead of 15 um, with
a soft blockage in both accumulator channels, because the global route
overflowed round their outer ends (run record `layout_8`). The release
note is [doc/release.rst](doc/release.rst).

**RTL freeze** was declared at commit 830c142. Since then these RTL changes
went in, each with its reason and area in its commit: the core's active
settings reset to zero (ee5d59d), bounded array reads (70dd6be), the
retirement limit held when its line ring slot was just overwritten
(2caaf40), CTRL commands at the end of the write's data phase (1e83ba8),
run queues of 20 entries (377ff69), release 1.2's commit through a quiesce
(4a89e57), release 2.0's cd1a7d9, 12824d7, 266b8ae and f5db4ff, and release
2.1's a388b1c, e871bc0 and 0bef7c1. The outline of freeze is kept: core 2,794.08 x 1,746.36 um, die 2,814.24 x
1,769.04 um.

## Release 2.1 in work

Figures of the head's RTL and of its layout, from the whole sign-off of
3296ea8 (run record `signoff_2_1_first`, the layout of `layout_9`'s third
run) unless a row names another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Run queue | no run widened before the 256th of a line in a legal stream | derived bound 144 entries besides the head against 150 (specification, Run queue); the five replayed comparison cases pass (`make check-run-queue`) after failing on release 2.0; the directed streams peak at 21, 137, 134, 78 and 142 and widen nothing (`make run-queue-streams`) | met on the RTL |
| Bypass buffers | no object lost without a count | rq_bypass and front_bypass pass with at most 3 of 10 entries used, after losing 88 and 160 objects on release 2.0; both_bypass passes with fusion taking the two buffers in turn (at most 7 of 10); both_short, a short line in both views at once while the table and the queue are full, loses 128 objects of each view (design review R21-1, `make check-known-misses`) | met for one view, open for both views at once |
| Release 2.0's function | ports equal to release 2.0 wherever release 2.0 widens no run | `make check-release-compare` against 6ed40c2, five seeds of 1,000 lines: 1, 3 and 4 equal in every clock, 2 and 5 up to release 2.0's first widened run; the twelve runs pass | met |
| Outline | 53.0% at scan size | 73.69% at scan size (outline report), 77.3% at placement, 82.9% after the tree, in the frozen die and core; no design with the 13 macros can meet 53.0% (at least 58.8%) | open (`signoff/pending`) |
| Setup and hold, every mode and corner | >= 0 | setup +0.224 ns (func, slow; release 2.0 +1.030 ns), hold +0.059 ns (every mode, fast; release 2.0 +0.089 ns) | met |
| DRC on the final GDS with fill | clean, no waiver | Metal2, Metal3 and Metal4 global density 31.7%, 32.2%, 34.0% against 35%, one Metal4 800 um window under 25%, and TM2.c; every other rule passes. A fill in 14 sizes reached 35.26%, 35.55% and 42.95% in a trial but missed setup by 0.193 ns on one BIST path, and was withdrawn (run record `fill_density`) | not met |
| LVS, antenna, IR drop | clean; IR <= 1.6% | LVS and antenna clean, the stricter antenna deck finds no marker, IR drop 0.383% (VSS) at 51.60 mW | met |
| Clock tree, scan, BIST, row gaps | as release 2.0 | core_clk skew 0.224 ns, insertion 2.374 ns, macro advance 1.036 ns; eight chains of 3,756 and 3,757 flops shift on the routed netlist; BIST passes on the routed netlist; no row gap empty | met |
| Views | abstract equal to release 2.0's | every view and check passes; 276 pins, 284 port rectangles, five taps a rail, the same size | met |
| Mutants | 26 of 30 by the design's own bench, 14 of 20 in control | 26 of 30 and 19 of 20 by the twelve runs alone; coverage 99.49% lines, 97.20% branches | met |
| Whole sign-off | SIGNOFF PASS or OPEN on TM2.c alone | SIGNOFF FAIL on drc (density), 28 checks passed, 114 minutes; own checks 12 passed, utilization open | not met |

## Targets and measured results of release 2.0

Every figure below is from the whole sign-off run of release 2.0 of
2026-12-27, on the layout built from a clean checkout of commit 6ed40c2
(run record `signoff_release_2_0` in `runs/`), unless the row names another
source. Its DEF is byte for byte that of a9efffd, the release's layout.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, 5% OCV, func, shift and capture, slow and fast | >= 0 | +1.030 ns (func, slow; release 1.2 +0.955 ns); shift and capture +14.901 ns (slow) | met |
| Hold, every mode and corner | >= 0 | +0.089 ns (shift and capture, fast; release 1.2 +0.089 ns), +0.110 ns (func, fast) | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | 0.303% (3.63 mV, VSS) at 42.41 mW, the workload's densest line (release 1.2: 0.306% at 41.65 mW) | met |
| Antenna and LVS | clean, no waiver | antenna clean; LVS clean (SRAMs as black boxes); the stricter copy of the kit's antenna deck finds no marker on the release GDS (run beside the release run, 49 minutes) | met |
| DRC on the final GDS with fill | clean, no waiver | every rule of the kit's main and extra decks, the density rules included, but TM2.c | open (TM2.c, tool row) |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | router clean; `make check-topmetal2`: no TopMetal2 shape; global route 1 track over the derated capacity at its first pass and 1 gcell after its repairs (release 1.1: 18 and 1) | met |
| Outline | 1.6:1 at 53% utilization (standard cells at scan size and macros over the core) | core 2,794.08 x 1,746.36 um (1.60:1), frozen at RTL freeze (830c142, 53.0%); release 2.0's netlist 52.92% at scan size (outline report; release 1.1 and 1.2: 54.76%); 55.1% at placement (`make check-floorplan`; release 1.1 and 1.2: 57.0%); 58.0% after the tree and repairs (59.5%) | met |
| Release 1.2's function | unchanged at the ports and registers | the locked bench, cases and reset sweep pass; `make check-release-compare`: five seeds of 1,000 lines against release 1.2's RTL, no port differs; `make check-run-fifo-tail`: the run queue proved equal to release 1.2's | met |
| Pins and taps | as release 1.2, so that the abstract drops in | the views check compares the abstract with release 1.2's LEF: 276 pins, 284 port rectangles, five TopMetal1 taps a rail, same size | met |
| Clock tree (specification, Clock tree targets) | skew <= 0.25 ns, insertion <= 2.45 ns, macro advance 0.75 to 1.05 ns, macro spread <= 0.1 ns | register skew 0.202 ns slow, insertion 2.257 ns, macro advance 0.947 ns, macro spread 0.061 ns slow and 0.039 ns fast (`make check-clocks`) | met |
| Scan | eight chains within one flop, shift through each on the routed netlist | eight chains of 2,172 flops, every chain shifts its pattern on the routed netlist (`make check-scan`) | met |
| BIST on every macro, final netlist | pass | sign-off's gate simulation of all twelve runs passes; the bist run passes on the routed netlist from unknown, zero and random registers with all 13 macros good (`make check-bist-netlist`) | met |
| Decap in every row gap that fits one | after the last change | 640 rows, 40,192 gaps, none empty (`make check-row-gaps`) | met |
| Spare-cell groups | about 2% of cell area, every cell within 150 um | 308 groups, 1.99% of cell area, farthest cell 134.0 um (flow's spare report) | met |
| Coverage | 90% lines and branches | 99.47% lines, 96.34% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20, with the rq_peak extra bench; the design's own bench alone catches 25 of 30, which would bind at a `--release` run (none was made) | met |
| Resets in every cycle of each crossing transfer | specified outcome | hresetn, core_rst_n and both in every hclk cycle of the commit, first commit, snapshot, BIST and QUIESCE during a commit, every one as specified; the sweep's summary lines of all three kinds equal those of release 1.2's RTL (`make check-reset-sweep`, 1,409 s) | met |
| Run queue at a line start | no run lost in a legal stream | both scenes pass (`make check-run-queue`); the lockstep comparison filled the 20-entry queue in legal streams in both releases (design review R20-1) | not met (release 1.2's fault, kept) |
| Throughput (FIGURE objects_per_line) | >= 136 | 136 | met |
| Cells | about 31,000 in the requirements' estimate, corrected at trial synthesis to about 63,000; sign-off ceiling 1.5 times the locked 62,000 | 59,651 after synthesis (release 1.2: 66,805); 83,528 placed cells | met |
| Hand-off views and their check | every view, models within the check's bounds of flat timing | every view written from the release layout and checked (`make views`): the abstract equal to release 1.2's in pins, taps and size, widest gaps +25 ps on an arrival (hrdata[8], slow functional model) and +2 ps on a slack | met |
| Testbench run time | sign-off's budget of 40 s for the twelve runs | 71 s in sign-off's bench check | accepted over budget (below) |

The twelve runs take longer than the 40 s that sign-off asks, and this is
accepted. The design has a clock gate on every register bank, about 830 in
all, which the simulator runs as clocks of their own, and the runs need
about 4.6 ms of simulated time because the line ring is reached only past
line 64 (host_reset and delay, 66 lines each). The time also follows the
machine's load: 71 s in release 2.0's sign-off and 80 s in release 1.2's.

## Building

```
make synth              # synthesis, cell counts in build/flow/synth/cells_by_unit.rpt
make place              # floorplan, power grid, scan, placement; DEF and picture
make layout             # clock trees, routing, hold ECO, fill, GDS
make check-floorplan    # placed design against the floorplan and scan targets
make equiv              # placed netlist against the RTL
make early              # sign-off's constraint checks on the placed DEF
make ci                 # the test command: everything CI runs
make check-no-x         # control outputs known after both resets, four-state, idle inputs
make check-topmetal2    # TopMetal2 shapes and wide-line spacing on the final GDS
make check-row-gaps     # decap or fill in every row gap of the final DEF
make check-clocks       # clock tree targets on the final report
make check-scan         # shift through all eight chains of the routed netlist
make check-bist-netlist # the bist run on the routed netlist from three register starts
make check-run-queue    # run queue scenes, the replayed comparison cases and the bypass scenes, RTL
make check-lanes        # the front table's ring on RTL builds of six and four lanes
make check-power-window # compare lanes busy in every clock of the workload's power window, RTL
make run-queue-streams  # one labeler on the specification's directed run queue streams
make run-queue-patterns # the replayed cases' patterns again from the comparison's run dump
make check-reset-sweep  # both resets in every cycle of each crossing transfer, RTL
make check-release-compare # this RTL beside release 2.0's on random traffic, port by port
make check-run-fifo-tail   # proof that the run queue equals release 1.2's
make bench-four-state   # the twelve runs in the four-state simulator
make views              # hand-off views of the routed block, and their checks
make release-1.1        # rebuild release 1.1 from c6325a7 and compare its DEF
make release-1.2        # rebuild release 1.2 from b5b1ea3 and compare its ECO DEF
make release-2.0        # rebuild release 2.0 from 6ed40c2 and compare its DEF
make signoff            # the layout, the whole sign-off, then every own check above
```

`make ci` is the test command. It runs the model's self-test, checks that
the committed cases and scenes are current, runs sign-off's lock, design,
bench, coverage and mutant checks, the flow through placement with the
floorplan check (its utilization target judged as a step of its own, open
in `signoff/pending`), the equivalence proof of the placed netlist,
sign-off's early checks, the run queue proof and the comparison with
release 2.0, and prints `N passed, M failed` with the open items.
`make signoff SIGNOFF_ARGS=--record` rewrites the rows of runs/signoff.csv.

`build/` holds every result. The project needs the machine's `signoff`
command (the sign-off of record; only `SIGNOFF PASS` is signed off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout, Yosys with SBY, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools and the steps each runs are listed in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | generated cases, the reset sweep, the release comparison, the run queue proof and the benches of the own checks |
| `model/` | reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface, design review, verification plan, integration notes, release note |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and Tcl hooks |
| `eco/` | the ECO stage for a metal-only change |
| `releases/` | rebuilds of releases 1.1 and 1.2, and release 1.2's abstract for the views check |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |

## Closed and open

Closed:

- Release 2.1's function (head): the five replayed run queue cases and the
  bypass scenes rq_bypass and front_bypass fail on release 2.0's RTL and
  pass on the head's; the five directed streams of the specification widen
  nothing (peaks 21 to 142 of 150); the comparison with release 2.0's RTL
  passes five seeds; the twelve runs, with both overloads now in merge and
  overflow, pass; the design's own bench catches 26 of 30 and 19 of 20
  mutants on the head's RTL (sign-off's function checks, with no extra
  bench); check-no-x and the reset sweep pass unchanged (the sweep in
  1,805 s). `make release-2.0` rebuilds release 2.0's DEF byte for byte.
  The scene both_bypass reaches fusion's turns between the two bypass
  buffers, and a check fails a run that passes over a buffer twice.
  The whole sign-off of the layout of 3296ea8 passed every check but
  drc, and every own check but utilization (run record
  `signoff_2_1_first`).
- Release 1.2's function merged into the tree (4a89e57): rtl/, tb/, model/
  and tests/ equal the copy that `make eco-src` built at b5b1ea3, the cases
  regenerate unchanged, and the tree matches the specification's lock.
  `make release-1.1`, `make release-1.2` and `make release-2.0` rebuild the
  earlier releases from their commits, byte for byte in the DEF (run record
  `release_rebuilds`).
- Area: release 2.0's netlist is 52.92% of the frozen core at scan size and
  55.1% at placement, from 54.76% and 57.0%, with the diagnosis, the plan
  and every step recorded (design review, Release 2.0; run record
  `r02_area_recovery`).
- Function: the locked bench, cases and reset sweep pass on release 2.0's
  RTL; the lockstep comparison with release 1.2's RTL and the run queue's
  proof pass; both run-queue scenes pass.
- Sign-off's rtl check proves every compare point, u_fusion.decision_reject
  included (run record `rtl_check_reject`).
- Layout: the same die, core, pins, pin order and taps as release 1.2, the
  floorplan, power grid and clock designs kept, both accumulators 35 um from
  the core edge (run record `layout_8`), a clean detailed route, the hold
  ECO on the LEF's resistance, decap in every row gap, 308 spare groups,
  fill, and a GDS without TopMetal2.
- The whole sign-off of release 2.0 (commit 6ed40c2) ended SIGNOFF OPEN:
  28 checks passed, mutants 26 of 30 and 19 of 20, and drc open on TM2.c
  alone. An earlier whole run of a9efffd, before the rq_peak extra bench,
  ended SIGNOFF FAIL on mutants (25 of 30).
- Own checks run by `make signoff` on release 2.0: floorplan and scan
  targets, clock tree targets, row gaps, TopMetal2, unknown outputs after
  reset, scan shift, BIST on the routed netlist, the run-queue scenes, the
  reset sweep, the comparison with release 1.2, the run queue proof and the
  views all pass (`13 passed, 0 failed`, 127 minutes with the sign-off).
- Hand-off views of release 2.0, checked against release 1.2's abstract.
- CI (`make ci`): green on a clean clone of 6ed40c2 with an empty HOME,
  9 passed and 0 failed in 17 minutes, the run queue proof and the
  comparison with release 1.2 among them.

Open:

- DRC rule TM2.c (global TopMetal2 density at least 25%): the block draws
  no TopMetal2, which belongs to the chip, and sign-off's density check
  applies all of the kit's density rules or none. The row in
  `signoff/pending` starts with `tool:`, and `make check-topmetal2` stands
  in. TM2.c is met only when the chip fills TopMetal2 over the block.
- The block is therefore not signed off.
- Release 2.1 (head) is not declared. Its whole sign-off of 3296ea8 failed
  on drc: the global density of Metal2, Metal3 and Metal4 under 35% and a
  Metal4 window under 25%, at 77% of the rows in cells (run record
  `signoff_2_1_first`).
  A fill in 14 sizes met the density in a trial (35.26%, 35.55%, 42.95%)
  and missed setup by 0.193 ns on a long BIST wire beside it; the next
  layout needs that fill with a setup repair after it (run record
  `fill_density`).
- Utilization: 73.69% at scan size and 77.3% at placement against the
  outline's 53.0%, listed in `signoff/pending` (key `utilization`). No
  design that keeps the 13 macros at their sizes can hold every legal
  stream within 53.0% (specification, Run queue: at least 58.8%).
- Both views in bypass at once (design review R21-1): the head's RTL
  decides every bypassed object, with a second decision path in fusion and
  two held wheel masks in u_valve (candidate A of run record
  `r21_both_views_bypass`), and the scenes both_short and dense_bypass
  pass in `make check-run-queue`. The change is not yet laid out or signed
  off.
- The run queue's and the bypass buffers' bounds rest on derivations and
  runs; no formal proof was made. The own bench's RQ_PEAK check in sparse
  depends on release timing that the specification does not bound.
- Release 2.0, the release of record, keeps the faults R20-1 and R20-2.
- Other known weaknesses, each listed in the release note: the comparison
  with release 1.2 is random simulation of five seeds; mutant 24 survives
  and was set aside by sign-off in one function run only; mutant 0 is
  caught by the comparison alone; the rq_peak scene checks one case;
  the flow's own timing differs from sign-off's; the 36-clock bound is
  asserted in RTL simulation only; gaps in valid are driven in few runs;
  the power window is fixed to the workload's lines 3 and 4; the reset
  sweep runs on the RTL only; the bench takes over sign-off's 40 s; no run
  checks front-only retirement while the rear queue drains.

The figures of release 2.1 in work are from the whole sign-off of commit
3296ea8 (run record `signoff_2_1_first`) and the runs that its section
names. The other figures above are from the whole sign-off of commit
6ed40c2 (run record `signoff_release_2_0`); release
1.2's are in run record `signoff_release_1_2` (commit 96b53d7) and
release 1.1's in `signoff_release` (commit c6325a7).
