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

The head's layout: [runs/elbaite_dvm_routed_head.png](runs/elbaite_dvm_routed_head.png).

**Status: release 2.0 is the release of record, not signed off; the head
is in work, and no release after 2.0 is declared.** Release 2.0 is a new
layout of a smaller netlist with release 1.2's function, in release 1.2's
die, core, pins and taps: 52.92% utilization at scan size against the
outline's 53.0%, 55.1% at placement. Its whole sign-off (commit 6ed40c2,
the layout of a9efffd) passed 28 checks and ended SIGNOFF OPEN: drc is open
on the kit's global TopMetal2 density rule TM2.c alone, a `tool:` row in
`signoff/pending`. The block draws no TopMetal2, which belongs to the chip,
so TM2.c is met only when the chip fills TopMetal2 over the block.

The head removes faults of the function that release 2.0 carries: each
labeler's run queue filled in legal streams (design review R20-1), bursts
of bypassed objects overflowed the bypass buffers (R20-2), both views in
bypass at once lost objects (R21-1), the front ring held 1,024 entries at
every lane count instead of 256 x LANES, and two reset crossings could be
cut while the other domain used them. Each fault has a case that fails on
the RTL before its mend and passes after (run records `run_queue_cases`,
`function_faults` and `r27_valve_write_back`). u_valve writes a held mask
back by one bit-masked wheel write, so the bypass buffers of 10 hold every
burst that the specification counts (6) and the unit testbench of u_valve
drives (at most 5). The power of the IR check is taken over a window in
which both views carry 256 runs and every compare lane is busy.
Its whole sign-off (commit 015b28e, run record `signoff_write_back`)
passed 27 checks and ended SIGNOFF OPEN on TM2.c alone, as release 2.0's:
setup +0.003 ns, hold +0.051 ns, IR drop 0.476% at 77.41 mW over the
full-lane window, LVS clean, mutants 26 of 30 by the design's own bench.
Two own targets are missed, utilization and the clock tree's register
skew; both stand in `signoff/pending`, with their figures in the table
below. No release is declared.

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
(4a89e57), release 2.0's cd1a7d9, 12824d7, 266b8ae and f5db4ff, and the
head's a388b1c, e871bc0, 0bef7c1, 4ecc362, dc8ded4, 2d46e03 and 9d10488. The outline of freeze is kept: core 2,794.08 x 1,746.36 um, die 2,814.24 x
1,769.04 um.

## The head in work

Figures of the head's RTL and of its layout, from the whole sign-off of
commit 015b28e (run record `signoff_write_back`; its layout is run c3 of
run record `r27_valve_write_back`, DEF 6da5ea47...) unless a row names
another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Run queue | no run widened before the 256th of a line in a legal stream | derived bound 144 entries besides the head against 150 (specification, Run queue); the five replayed comparison cases pass (`make check-run-queue`) after failing on release 2.0; the directed streams peak at 21, 137, 134, 78 and 142 and widen nothing (`make run-queue-streams`) | met on the RTL |
| Bypass buffers | no object lost without a count | rq_bypass, front_bypass, both_bypass, both_short and dense_bypass pass with at most 3 of 10 summaries held (`make check-run-queue`); both_short and dense_bypass lost 128 objects a view and overflowed the front buffer on 641173e. With the bit-masked write-back of a held mask the specification's count gives 6 entries (Rear queue full), and the unit testbench of tests/valve_stalls passes with at most 5, after needing 14 on 9c72e00 (`make check-valve-stalls`, run record `r27_valve_write_back`); the count is a derivation, not a proof | met on the RTL |
| Front ring | 256 x LANES entries at LANES 4 to 6 | tests/table_ring: FT_OVERRUN 664 at six lanes as the model gives, after 1,176 on 641173e; four lanes unchanged (`make check-lanes`) | met on the RTL |
| Reset crossings | hresetn alone never disturbs a running core; an ERROR transfer has no effect | snap_clear kept through hresetn, one registered refusal for a CTRL write's response and command; the sweep's clear and decision transfers pass (zero-delay simulation cannot show the skew they guard) | met on the RTL |
| Release 2.0's function | ports equal to release 2.0 wherever release 2.0 widens no run | `make check-release-compare` against 6ed40c2, five seeds of 1,000 lines; the twelve runs pass | met |
| Outline | 53.0% at scan size | 74.40% at scan size (outline report), 77.8% at placement, in the frozen die and core; no design with the 13 macros can meet 53.0% (at least 58.8%) | open (`signoff/pending`) |
| Setup and hold, every mode and corner | >= 0 | setup +0.003 ns (func, slow: u_valve's upper wheel output register to its BIST collar's fail flag; the flow's own report +0.35 ns; release 2.0 +1.030 ns), hold +0.051 ns (every mode, fast; release 2.0 +0.089 ns) | met, with 3 ps in hand |
| DRC on the final GDS with fill | clean, no waiver | every rule of the kit's decks passes, the global densities of Metal1 to TopMetal1 and every window among them, but TM2.c | open (TM2.c, tool row) |
| LVS, antenna, IR drop | clean; IR <= 1.6% at the densest scene's power | LVS and antenna clean; IR drop 0.466% (VDD) and 0.476% (VSS) at 77.41 mW over the workload's front line 12, where both views carry 256 runs and every compare lane is busy | met |
| Clock tree | skew <= 0.25 ns, insertion <= 2.45 ns, macro advance 0.75 to 1.05 ns | core_clk skew 0.457 ns slow (0.201 ns fast), insertion 2.355 ns, macro advance 0.897 ns (`make check-clocks`); the latest register clock pins are labeler run queue slots whose registers lie far apart behind one clock gate each | skew missed: open (`signoff/pending`, key `check-clocks`) |
| Scan, BIST, row gaps, spares | eight chains within one flop, about 2% spares within 150 um | eight chains of 3,807 and 3,808 flops; 500 spare groups, 2.06% of cell area at placement and 1.90% after the tree and repairs, farthest cell 124.4 um; check-scan, check-bist-netlist and check-row-gaps pass in `make signoff` | met |
| Views | abstract equal to release 2.0's | every view and check passes on the layout (`make views`): 274 ports, the abstract equal to release 2.0's | met |
| Mutants | 26 of 30 by the design's own bench | 26 of 30 and 18 of 20 by the twelve runs alone; coverage 98.27% lines, 96.16% branches; control survivor 106 (u_valve's merge of a held mask) is reached by no bench run, and `make check-valve-stalls` catches it when it is made by hand (doc/verification.rst, Mutation survivors of release 2.1) | met; survivor 106 listed |
| Whole sign-off | SIGNOFF PASS or OPEN on TM2.c alone | SIGNOFF OPEN on TM2.c alone, 27 checks passed (lock not compared in the clone; it passes beside the lock), 96 minutes; own checks 15 passed, check-clocks failed (skew), utilization open (`make signoff`: `15 passed, 1 failed`); check-clocks was listed in `signoff/pending` after that run, so `make signoff` reports it open | met for sign-off; two own targets open |

## Targets and measured results of release 2.0

Every figure below is from the whole sign-off run of release 2.0 of
2026-12-27, on the layout built from a clean checkout of commit 6ed40c2
(run record `signoff_release_2_0` in `runs/`), unless the row names another
source. Its DEF is byte for byte that of a9efffd, the release's layout.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, 5% OCV, func, shift and capture, slow and fast | >= 0 | +1.030 ns (func, slow; release 1.2 +0.955 ns); shift and capture +14.901 ns (slow) | met |
| Hold, every mode and corner | >= 0 | +0.089 ns (shift and capture, fast; release 1.2 +0.089 ns), +0.110 ns (func, fast) | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | 0.303% (3.63 mV, VSS) at 42.41 mW, taken over the workload's front line 3, where the compare lanes are busy in about half their clocks, so not at the densest scene's power (release 1.2: 0.306% at 41.65 mW) | met at a lighter scene than the requirement names |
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
make check-valve-stalls # u_valve alone in overload, each burst's stalls against the bypass buffers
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

- The head's function (commits 4ecc362 to 9d10488): both views in bypass
  at once are decided two objects a clock (fusion's second path, u_valve's
  held masks), and both_short and dense_bypass pass after losing objects on
  641173e; the front ring holds 256 x LANES entries, and table_ring passes
  at six lanes after failing; snap_clear survives hresetn and a CTRL
  write's response and command come from one registered refusal, with the
  reset sweep's clear and decision transfers passing and `+break=whole`
  failing as it must; the five replayed run queue cases and the bypass
  scenes pass; the twelve runs pass; the comparison with release 2.0's RTL
  passes five seeds. Run record `function_faults`.
- The bypass buffers behind u_valve's write-back (commit ea96b24): a held
  mask goes back to the wheel by one bit-masked write in the clock no
  reject hits it, so a burst needs at most 6 entries of 10 by the
  specification's count; the unit testbench of u_valve passes with at most
  5 after needing 14 on 9c72e00. The labeler prefetch's next labeled row is
  found in two levels of sixteen (69f40fe, proved equivalent to the old
  form), which let that layout meet setup. Run record
  `r27_valve_write_back`.
- The densest scene's power: the workload's power window is front line 12,
  where both views carry 256 runs and every compare lane is busy in every
  clock (8,704 of 8,704 lane clocks, `make check-power-window`), and the
  sign-off configuration says so. Sign-off's power there is 79.23 mW and the IR drop 0.505%, within 1.6% (run record `signoff_function_faults`).
- Density: the ring between core and die edge is filled and the core takes
  fill in 14 sizes; Metal2 to Metal5 read 35.84%, 36.12%, 42.96% and
  40.99% on the previous head's layout (a KLayout script on the GDS of
  `layout_10` before its last ECO; not measured again on the head's). The
  head's whole sign-off passes every density rule but TM2.c.
- Layout of the head: release 2.0's die, core, pins, pin order and taps,
  the floorplan, power grid and clock designs kept, no macro moved;
  router and antenna clean; spares, decap, fill and eight chains; the
  views equal release 2.0's abstract (run records `layout_10` and
  `r27_valve_write_back`, run c3).
- Release 1.2's function merged into the tree (4a89e57); `make
  release-1.1`, `make release-1.2` and `make release-2.0` rebuild the
  earlier releases from their commits, byte for byte in the DEF (run record
  `release_rebuilds`).
- Release 2.0 (commit 6ed40c2): its whole sign-off ended SIGNOFF OPEN on
  TM2.c alone, 28 checks passed, mutants 26 of 30 and 19 of 20, every own
  check passed (run record `signoff_release_2_0`); hand-off views checked
  against release 1.2's abstract.
- Sign-off's rtl check proves every compare point, u_fusion.decision_reject
  included (run record `rtl_check_reject`).
- CI (`.ci/run`, which calls `make ci`): on a clean clone of 8d3cc8a with an empty HOME, 17 passed, 1 open (utilization, listed in `signoff/pending`), 0 failed, in 24 minutes; the later commits change documents only. The CI of the landing commit is the stop's own run.

Open:

- DRC rule TM2.c (global TopMetal2 density at least 25%): the block draws
  no TopMetal2, which belongs to the chip, and sign-off's density check
  applies all of the kit's density rules or none. The row in
  `signoff/pending` starts with `tool:`, and `make check-topmetal2` stands
  in. TM2.c is met only when the chip fills TopMetal2 over the block.
- The block is therefore not signed off, and no release after 2.0 is
  declared.
- Clock tree register skew: core_clk misses the specification's 0.25 ns
  at the slow corner on the head's layout (figure and cause in The head
  in work), listed in `signoff/pending` (key `check-clocks`); the other
  clock tree targets are met. The attempts that missed it are in run
  records `layout_10` and `r27_valve_write_back`.
- Setup is met at sign-off with 3 ps in hand, on a path from u_valve's
  upper wheel output register to its BIST collar through a small buffer
  that drives 242 fF; the flow's own extraction gives +0.35 ns there.
- Utilization: 74.40% at scan size and 77.8% at placement against the
  outline's 53.0%, listed in `signoff/pending` (key `utilization`). No
  design that keeps the 13 macros at their sizes can hold every legal
  stream within 53.0% (specification, Run queue: at least 58.8%).
- The run queue's and the bypass buffers' bounds rest on derivations and
  runs; no formal proof was made. dense_bypass has no early line start,
  which the model and the bench cannot drive.
- Release 2.0, the release of record, keeps the faults R20-1, R20-2,
  R21-1, the 1,024-entry ring at five and six lanes and the two reset
  crossings, and its IR figure was taken over a lighter scene than the
  requirement names.
- Control mutant 106 (u_valve's merge of a held mask at its slot's
  readout) survives sign-off's mutant check, which runs the design's bench
  alone; `make check-valve-stalls` catches it, `make check-run-queue` does
  not (doc/verification.rst).
- Other known weaknesses, those of release 2.0 listed in its release note: the comparison
  with release 2.0 is random simulation of five seeds; mutant 0 is caught
  by the comparison alone; the flow's own timing differs from sign-off's;
  the 36-clock bound is asserted in RTL simulation only; gaps in valid are
  driven in few runs; the reset sweep runs on the RTL only and cannot show
  a skewed reset fall; the bench takes over sign-off's 40 s; no run checks
  front-only retirement while the rear queue drains.

The head's figures are from the whole sign-off of commit 015b28e (run
record `signoff_write_back`) and the runs that its section names.
The figures of release 2.0 are from the whole sign-off of commit 6ed40c2
(run record `signoff_release_2_0`); release 1.2's are in run record
`signoff_release_1_2` (commit 96b53d7) and release 1.1's in
`signoff_release` (commit c6325a7). Scripts and patches that the present
layout no longer needs stay in the tree: the ECO stage (`eco/`) runs at
b5b1ea3 for release 1.2, and the candidate patches of run record
`r21_both_views_bypass` apply to c8b84e2.
