# Elbaite-DVM

Elbaite-DVM is the dual-view reject matcher of an optical sorter's vision
chip. Two cameras image a free-falling product stream from both faces, and an
upstream classifier delivers each view as class and confidence codes. The
block labels the reject blobs of each view, matches rear objects to front
objects within a skew and position window, fuses their scores into a reject
decision and schedules the 128-valve bank through a timing wheel. It is one
flat block, `elbaite_dvm`, in IHP SG13G2 at 136 MHz, with 13 single-port
SRAMs and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout](runs/elbaite_dvm_routed.png)

**Status: release 1.1, not signed off.** The whole sign-off of the release
layout ends SIGNOFF OPEN: 28 checks pass, the specification's lock among
them, and drc is open on the kit's global TopMetal2 density rule TM2.c
alone. The block draws no TopMetal2, which belongs to the chip, and
sign-off's density check cannot leave that layer out (a `tool:` row in
`signoff/pending`), so TM2.c is met only when the chip fills TopMetal2 over
the block. Every one of the project's own checks passes on the release
layout.

**Release 1.1** is the layout of commit c6325a7, whose clean-checkout
`make signoff` gave every figure below. The commits after it change only
documents, run records and the open items, so `make signoff` on this
checkout rebuilds the same layout. Release 1.0 (the layout of 1a84212) is
withdrawn: its labeler run queue overflowed in a legal stream. The release
note is [doc/release.rst](doc/release.rst).

**RTL freeze** was declared at commit 830c142. Since then five RTL changes
went in, each with its reason in its commit: the core's active settings
reset to zero (ee5d59d, the BIST run on the routed netlist read an undefined
setting), bounded array reads (70dd6be, the equivalence proof needed x as a
don't-care), the retirement limit held when its line ring slot was just
overwritten (2caaf40, the delay run's case at line age 63), CTRL commands
taking effect at the end of the write's data phase (1e83ba8, the reset
sweep) and labeler run queues of 20 entries, sized from the line-end bound
(377ff69, `check-run-queue`). The outline of freeze is kept: core 2,794.08
x 1,746.36 um, die 2,814.24 x 1,769.04 um.

## Targets and measured results

Every figure below is from the whole sign-off run of 2026-12-26 on the layout
built from a clean checkout of commit c6325a7 (run record
`signoff_release` in `runs/`), unless the row names another source.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, 5% OCV, func, shift and capture, slow and fast | >= 0 | +0.954 ns (func, slow); shift and capture +18.6 ns | met |
| Hold, every mode and corner | >= 0 | +0.089 ns (every mode, fast) | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | 0.306% (3.67 mV, VSS) at 41.65 mW, the workload's densest line | met |
| Antenna and LVS | clean, no waiver | antenna clean; LVS clean (SRAMs as black boxes); the stricter copy of the kit's antenna deck finds no marker (same layout, another folder) | met |
| DRC on the final GDS with fill | clean, no waiver | every rule of the kit's main and extra decks, the density rules included, but TM2.c | open (TM2.c, tool row) |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | router clean; global route 1 track over the derated capacity on one edge after its repairs (18 at the first pass); `make check-topmetal2`: no TopMetal2 shape | met |
| Clock tree (specification, Clock tree targets) | skew <= 0.25 ns, insertion <= 2.45 ns, macro advance 0.75 to 1.05 ns, macro spread <= 0.1 ns | skew 0.212 ns, insertion 2.253 ns, advance 0.920 ns, macro spread 0.024 ns (`make check-clocks`) | met |
| Scan | eight chains within one flop, shift through each on the routed netlist | 2,251 and 2,252 flops, every chain shifts its pattern (`make check-scan`) | met |
| BIST on every macro, final netlist | pass | sign-off's gate simulation of all twelve runs passes; the bist run passes from unknown, zero and random registers with all 13 macros good (`make check-bist-netlist`) | met |
| Decap in every row gap that fits one | after the last change | 634 rows, 44,397 gaps, none empty (`make check-row-gaps`) | met |
| Spare-cell groups | about 2% of cell area, every cell within 150 um | 317 groups, 1.97%, farthest cell 142.4 um (flow's final stage) | met |
| Coverage | 90% lines and branches | 99.65% lines, 96.69% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (sign-off set mutant 24 aside by its rule and drew another) | met |
| Resets in every cycle of each crossing transfer | specified outcome | 1,826 to 1,827 cuts a reset kind, every one as specified (`make check-reset-sweep`) | met |
| Run queue at a line start | no run lost in a legal stream | both scenes pass on the RTL (`make check-run-queue`) | met |
| Throughput (FIGURE objects_per_line) | >= 136 | 136 | met |
| Cells | about 31,000 planned, sign-off ceiling 1.5 times the locked 62,000 | 66,319 after synthesis, 60,756 without buffers and ties | met (ceiling), twice the plan |
| Hand-off views and their check | every view, models within the check's bounds of flat timing | every view written and checked (`make views`, run a second time after the disk filled) | met |
| Testbench run time | sign-off's budget of 40 s for the twelve runs | 74 s in sign-off's bench check (62 s in CI) | accepted over budget (below) |

The twelve runs take longer than the 40 s that sign-off asks, and this is
accepted. The design has a clock gate on every register bank, about 830 in
all, which the simulator runs as clocks of their own, and the runs need
about 4.6 ms of simulated time because the line ring is reached only past
line 64 (host_reset and delay, 66 lines each). The time also follows the
machine's load: 62 s in CI, 74 s in the release sign-off, whose first
minutes shared the machine with two layouts.

## Building

```
make synth              # synthesis, cell counts by unit in build/flow/synth/cells_by_unit.rpt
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
make check-run-queue    # the labeler's run queue at a line start, two scenes, RTL
make check-reset-sweep  # both resets in every cycle of each crossing transfer, RTL
make bench-four-state   # the twelve runs in the four-state simulator
make views              # hand-off views of the routed block, and their checks
make signoff            # layout, the whole sign-off, then every own check above
```

`make ci` is the test command. It runs the model's self-test, checks that
the committed cases are current, runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan
check, the equivalence proof of the placed netlist and sign-off's early
checks, and prints `N passed, M failed` with the open items.
`make signoff SIGNOFF_ARGS=--record` rewrites runs/signoff.csv.

`build/` holds every result. The project needs the machine's `signoff`
command (the sign-off of record; only `SIGNOFF PASS` is signed off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools and the steps each runs are listed in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | generated cases, the reset sweep, and the benches of the own checks |
| `model/` | reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface, design review, verification plan, integration notes, release note |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and Tcl hooks |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |

## Closed and open

Closed:

- Specification with the clock tree targets, interface, design review table,
  verification plan, integration notes and release note, in `doc/`.
- RTL of every unit at full size (LANES = 4), with the five changes since
  freeze listed above.
- Testbench: twelve runs that pass on the RTL, in gate simulation of the
  synthesized and routed netlists, and in the four-state simulator (all
  twelve, `make bench-four-state`, on the RTL of 377ff69, 2026-12-26).
- Run queue: the labelers' queues hold 20 entries, sized from the line-end
  bound; both scenes that filled the old eight-entry queue pass
  (`make check-run-queue`).
- Reset sweep: hresetn, core_rst_n and both at their minimum lengths, from a
  random start state, in every hclk cycle of the settings commit, the first
  commit, the status snapshot and the BIST request and result.
- Layout: a clean detailed route, the fabric's test clock branch leading
  the core registers, an ECO of 21 hold cells, decap in every row gap,
  spare-cell groups, fill, and a GDS without TopMetal2.
- Sign-off: every check but drc passes on the release layout, the lock of
  the specification's limits included (run record `signoff_release`);
  runs/signoff.csv holds its figures.
- Own checks run by `make signoff`: floorplan and scan targets, clock tree
  targets, row gaps, TopMetal2, unknown outputs after reset, scan shift,
  BIST on the routed netlist, the run-queue scenes, the reset sweep and the
  views all pass.
- Equivalence of the placed netlist with the RTL in CI, with the x of case
  defaults as don't-care (tools/README.rst).
- Hand-off views (`make views`): GDS, abstract, both netlists, timing
  models of the functional and test modes at three corners, parasitics,
  constraints for each mode and the pin table, every check of them passed,
  and the check fails on its faulty copy as it should
  (`make check-views-fault`).
- The stricter copy of the kit's antenna deck: no marker on the release
  layout (run record `signoff_release`).
- CI (`make ci`): green on a clean clone of db1d270 with an empty HOME,
  6 passed and 0 failed in 12 minutes.

Open:

- DRC rule TM2.c (global TopMetal2 density at least 25%): the block draws
  no TopMetal2, which belongs to the chip, and sign-off's density check
  applies all of the kit's density rules or none. The row in
  `signoff/pending` starts with `tool:`, and `make check-topmetal2` stands
  in. TM2.c is met only when the chip fills TopMetal2 over the block.
- The block is therefore not signed off.
- Known weaknesses: COMMIT_BUSY stays set while a stream stops in mid-run
  with a commit pending, and only core_rst_n clears it. The testbench cannot
  observe the 36-clock release-to-wheel bound, which an assertion in the top
  level holds in RTL simulation only. Gaps in valid are driven only in the
  merge run, as one gap a line, and in the two run-queue scenes. The run
  queue's depth rests on a bound counted from the RTL's line-end states and
  on two scenes that reach 15 of its 20 entries, not on a proof over every
  stream. The power window is fixed to front lines 3 and 4 of the workload
  case, so a change of that case must move it. The reset sweep runs on the
  RTL only and cannot show that the minimum reset lengths are needed, since
  the RTL clears at once; it notes CTRL writes answered OKAY though
  core_rst_n met their last cycle, and BIST runs cut by core_rst_n that
  raise BIST_DONE without a result. Mutant 17 (three more clocks through
  the rear queue) survives because the specification bounds no time from an
  object's close to its release. The equivalence recipe's changed gate
  moved from hrdata[5] to hrdata[1] after the checker ran out of budget on
  the first. Since delay was lengthened for the line ring, its 80 unclaimed
  front entries of lines 3 and 4 never retire, so no run checks front-only
  retirement while the rear queue drains. The reset sweep's two settings
  sets are equal in words 18 to 23, so a mix there would not show. The
  global route leaves 18 tracks over the derated capacity at its first pass
  (17 on Metal4 beside the front accumulator's west end) and 1 after its
  repairs. Sign-off's RTL check rests one of its 57,348 compare points on
  random simulation.
