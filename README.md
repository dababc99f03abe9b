# Elbaite-DVM

Elbaite-DVM is the dual-view reject matcher of an optical sorter's vision
chip. Two cameras image a free-falling product stream from both faces, and an
upstream classifier delivers each view as class and confidence codes. The
block labels the reject blobs of each view, matches rear objects to front
objects within a skew and position window, fuses their scores into a reject
decision and schedules the 128-valve bank through a timing wheel. It is one
flat block, `elbaite_dvm`, in IHP SG13G2 at 136 MHz, with 13 single-port
SRAMs and an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of release 1.2](runs/elbaite_dvm_eco.png)

The ECO's region, every other net hidden: [runs/elbaite_dvm_eco_detail.png](runs/elbaite_dvm_eco_detail.png).

**Status: release 1.2, not signed off.** The whole sign-off of the release
1.2 layout ends SIGNOFF OPEN: 29 checks pass, the specification's lock and
sign-off's frozen check against release 1.1 among them, and drc is open on
the kit's global TopMetal2 density rule TM2.c alone. The block draws no
TopMetal2, which belongs to the chip, and sign-off's density check cannot
leave that layer out (a `tool:` row in `signoff/pending`), so TM2.c is met
only when the chip fills TopMetal2 over the block. Every one of the
project's own checks passes on the release 1.2 layout.

## Releases

| Release | Layout | Rebuilt by | Sign-off |
|---|---|---|---|
| 1.2 | release 1.1 with a metal-only ECO on six spare gates, the ECO layout of commit 96b53d7 | `make eco-layout` (its DEF and GDS in `build/eco/results/`) | `make signoff`, run record `signoff_release_1_2` |
| 1.1 | the layout of commit c6325a7 | `make layout`, byte for byte in the DEF (`check-base` compares its SHA-256) | `make signoff-base`; run record `signoff_release`, made by `make signoff` on c6325a7 |
| 1.0 | the layout of commit 1a84212 | withdrawn: its labeler run queue overflowed in a legal stream | |

Release 1.2 removes the one functional weakness that release 1.1 listed: a
commit held by a stream stopped in mid-run kept COMMIT_BUSY set, QUIESCE
was refused, and only core_rst_n left that state. In release 1.2 QUIESCE is
accepted then, the commit lands whole during the quiesce, clearing QUIESCE
is refused while COMMIT_BUSY is set, and PARAMS reads interface version 2.
The frozen design (rtl/, tb/, tests/cases/, model/, flow/) keeps release
1.1's content. Release 1.2's RTL, bench, model and cases are the patches in
`eco/`, applied to a copy in `build/eco/src`, and the ECO stage builds the
change from spare cells on release 1.1's routed database (run record
`eco_release_1_2`). Figures below are from the release run of commit
96b53d7; later commits change only documents, run records and the open
items. The release note is [doc/release.rst](doc/release.rst).

**RTL freeze** was declared at commit 830c142. Since then five RTL changes
went in, each with its reason in its commit: the core's active settings
reset to zero (ee5d59d, the BIST run on the routed netlist read an undefined
setting), bounded array reads (70dd6be, the equivalence proof needed x as a
don't-care), the retirement limit held when its line ring slot was just
overwritten (2caaf40, the delay run's case at line age 63), CTRL commands
taking effect at the end of the write's data phase (1e83ba8, the reset
sweep) and labeler run queues of 20 entries, sized from the line-end bound
(377ff69, `check-run-queue`). Release 1.2's RTL change is the patch
`eco/rtl.patch`, outside `rtl/`. The outline of freeze is kept: core
2,794.08 x 1,746.36 um, die 2,814.24 x 1,769.04 um.

## Targets and measured results

Every figure below is from the whole sign-off run of release 1.2 of
2026-12-26, on the layout built from a clean checkout of commit 96b53d7
(run record `signoff_release_1_2` in `runs/`), unless the row names another
source.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, 5% OCV, func, shift and capture, slow and fast | >= 0 | +0.955 ns (func, slow); shift and capture +15.4 ns | met |
| Hold, every mode and corner | >= 0 | +0.089 ns (every mode, fast) | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | 0.306% (3.67 mV, VSS) at 41.65 mW, the workload's densest line | met |
| Antenna and LVS | clean, no waiver | antenna clean; LVS clean (SRAMs as black boxes); the stricter copy of the kit's antenna deck finds no marker on the release 1.2 GDS (run beside the release run, 36 minutes) | met |
| DRC on the final GDS with fill | clean, no waiver | every rule of the kit's main and extra decks, the density rules included, but TM2.c | open (TM2.c, tool row) |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | router clean; `make check-topmetal2`: no TopMetal2 shape. Release 1.1's global route left 1 track over the derated capacity after its repairs (18 at the first pass); the ECO routes its 27 nets incrementally | met |
| Outline | 1.6:1 at 53% utilization (standard cells at scan size and macros over the core) | core 2,794.08 x 1,746.36 um (1.60:1): 53.0% at RTL freeze (830c142, where the outline was derived and frozen); 54.76% for the release netlist at scan size (outline report of `signoff_release`, c6325a7); 57.0% at placement (`make check-floorplan`, same run); 59.5% after the tree and repairs | met at freeze, frozen since |
| Metal-only ECO (release 1.2) | only connections change, on spares within 150 um | sign-off's frozen check against release 1.1's DEF: 0 changes of ports, clock tree, placement, base layers, pins, pin order and outline; 0 cells added, removed, resized or moved; 29 nets rerouted; six spare gates and one tie, 33 to 85 um from the cells they change | met |
| Equivalence of the ECO | proved against the patched RTL's netlist | sign-off's equiv: 6 of 6 items pass, scan_en at 0 | met |
| Clock tree (specification, Clock tree targets) | skew <= 0.25 ns, insertion <= 2.45 ns, macro advance 0.75 to 1.05 ns, macro spread <= 0.1 ns | skew 0.212 ns, insertion 2.253 ns, advance 0.920 ns, macro spread 0.024 ns (`make check-clocks` on the ECO layout) | met |
| Scan | eight chains within one flop, shift through each on the routed netlist | 2,251 and 2,252 flops, every chain shifts its pattern on the ECO netlist (`make check-scan`); no spare flop used | met |
| BIST on every macro, final netlist | pass | sign-off's gate simulation of all twelve runs passes; the bist run, with the directed QUIESCE case, passes on the ECO netlist from unknown, zero and random registers with all 13 macros good (`make check-bist-netlist`) | met |
| Decap in every row gap that fits one | after the last change | 634 rows, 44,397 gaps, none empty on the ECO layout (`make check-row-gaps`) | met |
| Spare-cell groups | about 2% of cell area, every cell within 150 um | release 1.1: 317 groups, 1.97%, farthest cell 142.4 um; after the ECO: 5 groups used, 1.94% left in unused groups, farthest cell 142.4 um from an unused one (ECO stage's spare-pool report) | met |
| Coverage | 90% lines and branches | 99.48% lines, 96.55% branches (patched RTL, release 1.2 bench) | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (sign-off set mutant 24 aside by its rule and drew another) | met |
| Resets in every cycle of each crossing transfer | specified outcome | hresetn, core_rst_n and both in every hclk cycle of the commit, first commit, snapshot and BIST (1,826 or 1,827 cuts a kind) and of QUIESCE during a commit, alone and with the reset (1,668 to 1,670 a kind), every one as specified, on the patched copy (`make check-reset-sweep`, 1,387 s) | met |
| QUIESCE ends a commit in flight (release 1.2) | lands whole, COMMIT_BUSY clears, clearing QUIESCE refused while busy | bist run's directed case: COMMIT_BUSY clear 16 hclk cycles after the QUIESCE write (bound 24), APPLY_LINE 0, restart checked against the model; the reset sweep's QUIESCE transfer in every cycle | met |
| Run queue at a line start | no run lost in a legal stream | both scenes pass on the patched RTL (`make check-run-queue`) | met |
| Throughput (FIGURE objects_per_line) | >= 136 | 136 | met |
| Cells | about 31,000 in the requirements' estimate, corrected at trial synthesis to about 63,000 (62,170 synthesized at 1dbbd8d, run record `r01_trial_synthesis`); sign-off ceiling 1.5 times the locked 62,000 | release 1.1 netlist 66,319 after synthesis (60,756 without buffers and ties); the patched RTL's netlist, the equiv reference, 66,805 (61,075); the layout keeps release 1.1's 88,611 placed cells | met (ceiling) |
| Hand-off views and their check | every view, models within the check's bounds of flat timing | every view written from the ECO layout and checked (`make views`): pins and taps as in release 1.1, widest gaps +13 ps on an arrival (hrdata[8], slow functional model) and -5 ps on a slack; the check fails on its faulty copy (`make check-views-fault`) | met |
| Testbench run time | sign-off's budget of 40 s for the twelve runs | 80 s in sign-off's bench check | accepted over budget (below) |

The twelve runs take longer than the 40 s that sign-off asks, and this is
accepted. The design has a clock gate on every register bank, about 830 in
all, which the simulator runs as clocks of their own, and the runs need
about 4.6 ms of simulated time because the line ring is reached only past
line 64 (host_reset and delay, 66 lines each). Release 1.2's directed case
adds 118 us to the bist run. The time also follows the machine's load: 74 s
in release 1.1's sign-off and 80 s in release 1.2's.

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
make eco-src            # release 1.2's copy: rtl, tb, tests and model with eco/*.patch applied
make eco-synth          # synthesis of the patched copy
make eco-patch          # compare with release 1.1's routed netlist, and the spare-cell patch
make eco-layout         # the ECO on release 1.1's final database, fill, GDS and pictures
make signoff            # both layouts, release 1.2's whole sign-off, then every own check above
make signoff-base       # release 1.1's whole sign-off
```

`make ci` is the test command. It runs the model's self-test, checks that
the committed cases are current, runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan
check, the equivalence proof of the placed netlist and sign-off's early
checks, and prints `N passed, M failed` with the open items.
`make signoff SIGNOFF_ARGS=--record` rewrites release 1.2's rows of
runs/signoff.csv. CI also applies the patches, checks the copy's model and
cases, and runs sign-off's lock, design and bench on the copy (release
1.2's configuration, `signoff/elbaite_dvm_eco.toml`).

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
| `eco/` | release 1.2: RTL and bench patches, the spare-cell patch, the ECO stage and its make include |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |

## Closed and open

Closed:

- Specification with the clock tree targets and release 1.2's commit
  behaviour beside release 1.1's, interface, design review table,
  verification plan, integration notes and release note, in `doc/`.
- RTL of every unit at full size (LANES = 4), with the five changes since
  freeze listed above; release 1.2's change as the patch `eco/rtl.patch`.
- Testbench: twelve runs that pass on the RTL, in gate simulation of the
  synthesized and routed netlists, and in the four-state simulator (all
  twelve, `make bench-four-state`, on the RTL of 377ff69, 2026-12-26).
  Release 1.2's bench (`eco/bench.patch`) passes the same way on the
  patched copy in sign-off, with the directed case of a commit ended by
  QUIESCE in the bist run.
- Run queue: the labelers' queues hold 20 entries, sized from the line-end
  bound; both scenes that filled the old eight-entry queue pass
  (`make check-run-queue`).
- Reset sweep: hresetn, core_rst_n and both at their minimum lengths, from a
  random start state, in every hclk cycle of the settings commit, the first
  commit, the status snapshot, the BIST request and result, and (release
  1.2) QUIESCE written in every cycle of a commit, alone and with each reset.
  Its two settings sets now differ in words 18 to 23.
- Layout of release 1.1: a clean detailed route, the fabric's test clock
  branch leading the core registers, an ECO of 21 hold cells, decap in every
  row gap, spare-cell groups, fill, and a GDS without TopMetal2; `make
  layout` rebuilds its DEF byte for byte.
- Release 1.2: the function change built from six spare gates and one tie
  within 150 um of the logic it changes, by connections alone, routed
  incrementally on release 1.1's routed database with the fill drawn again
  (`make eco-layout`, run record `eco_release_1_2`).
- Sign-off of release 1.2: every check but drc passes on the ECO layout, the
  lock of the specification's limits, the frozen check against release 1.1
  and the equiv proof against the patched RTL's netlist included (run record
  `signoff_release_1_2`); runs/signoff.csv holds its figures beside release
  1.1's.
- Own checks run by `make signoff` on the ECO layout and the patched copy:
  the rebuilt base, floorplan and scan targets, clock tree targets, row
  gaps, TopMetal2, unknown outputs after reset, scan shift, BIST on the
  routed netlist, the run-queue scenes, the reset sweep and the views all
  pass.
- Equivalence of the placed netlist with the RTL in CI, with the x of case
  defaults as don't-care (tools/README.rst).
- Hand-off views (`make views`) of the ECO layout: GDS, abstract, both
  netlists, timing models of the functional and test modes at three
  corners, parasitics, constraints for each mode and the pin table, every
  check of them passed, with the pins and taps of release 1.1.
- CI (`make ci`): green on a clean clone of 96b53d7 with an empty HOME,
  10 passed and 0 failed in 13 minutes, release 1.2's lock, design and
  bench on the patched copy among them.

Open:

- DRC rule TM2.c (global TopMetal2 density at least 25%): the block draws
  no TopMetal2, which belongs to the chip, and sign-off's density check
  applies all of the kit's density rules or none. The rows in
  `signoff/pending` (for both configurations) start with `tool:`, and `make
  check-topmetal2` stands in. TM2.c is met only when the chip fills
  TopMetal2 over the block.
- The block is therefore not signed off.
- Known weaknesses of release 1.2, each listed in the release note: the
  patch on the spare cells was written by hand from the cones of the points
  that the netlist compare found, and that compare is random simulation, so
  the proof rests on sign-off's equiv check. A commit that lands whole in a
  quiesce is not seen at the ports, since the restart needs a new COMMIT.
  The directed case covers one stop point and one seed, and the sweep's
  reset always falls two cycles after the QUIESCE write. The testbench
  cannot observe the 36-clock release-to-wheel bound, which an assertion in
  the top level holds in RTL simulation only. Gaps in valid are driven only
  in the merge run and in the two run-queue scenes. The run queue's depth
  rests on a counted bound and two scenes, not on a proof over every stream.
  The power window is fixed to front lines 3 and 4 of the workload case. The
  reset sweep runs on the RTL only and cannot show that the minimum reset
  lengths are needed. Mutant 17 survives because the specification bounds
  no time from an object's close to its release. No run checks front-only
  retirement while the rear queue drains. Sign-off's RTL check rests one of
  its 57,348 compare points on random simulation. Release 1.1 keeps the
  weakness that release 1.2 removes: a commit held by a stopped stream ends
  only with core_rst_n.

The figures above are from the release run of commit 96b53d7 (run records
`signoff_release_1_2` and `eco_release_1_2`); release 1.1's are in run
record `signoff_release` (commit c6325a7).
