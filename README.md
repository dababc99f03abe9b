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

**Status: not signed off.** The design reaches a routed GDS with fill
at full size, and the whole sign-off ends SIGNOFF OPEN: 27 checks pass, and
the two that do not (mutants, one short of its bar, and the kit's TopMetal2
density rule, which belongs to the chip) are listed in `signoff/pending`.

**RTL freeze** is declared at commit 830c142, the last change to `rtl/`.
Its synthesis (63,027 cells) sizes the outline at 53% utilization: core
2,794.08 x 1,746.36 um, die 2,814.24 x 1,769.04 um. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Targets and measured results

Every figure below is from the whole sign-off run of 2026-12-26 on the layout
built from commit 5510e66 (run records `signoff_third` and `eco_1` in
`runs/`), unless the row names another source.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, 5% OCV, func, shift and capture, slow and fast | >= 0 | +0.433 ns (func, slow); shift and capture +14.8 ns | met |
| Hold, every mode and corner | >= 0 | +0.097 ns (every mode, fast) | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | 0.253% (3.04 mV) at 41.18 mW, the workload's densest line | met |
| Antenna and LVS | clean, no waiver | antenna clean, also in a stricter copy of the kit's deck (run by hand, `signoff_third`); LVS clean (SRAMs as black boxes) | met |
| DRC on the final GDS with fill | clean, no waiver | every rule of the kit's main and extra decks, the density rules included, but TM2.c | open (TM2.c) |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | router clean, `make check-topmetal2`: no TopMetal2 shape | met |
| Clock tree (specification, Clock tree targets) | skew <= 0.25 ns, insertion <= 2.45 ns, macro advance 0.75 to 1.05 ns | skew 0.220 ns, insertion 2.375 ns, advance 1.011 ns (`make check-clocks`) | met |
| Scan | eight chains within one flop, shift through each on the routed netlist | 2,125 and 2,126 flops, every chain shifts its pattern (`make check-scan`) | met |
| BIST on every macro, routed netlist | pass | sign-off's gate simulation of all twelve runs passes; the four-state run from unknown registers fails (listed) | open (own check) |
| Decap in every row gap that fits one | after the last change | 634 rows, 40,519 gaps, none empty (`make check-row-gaps`) | met |
| Spare-cell groups | about 2% of cell area, every cell within 150 um | 309 groups, 1.99%, farthest cell 134 um (flow's final stage) | met |
| Coverage | 90% lines and branches | 99.6% lines, 96.4% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | open |
| Testbench run time | 12 runs under 40 s | 60 s in sign-off's bench check (53 s in CI) | open |
| Throughput (FIGURE objects_per_line) | >= 136 | 136 | met |
| Cells | about 31,000 planned, sign-off ceiling 1.5 times the locked 62,000 | 63,027 after synthesis, 57,753 logic cells | met (ceiling), twice the plan |

## Building

```
make synth            # synthesis, cell counts by unit in build/flow/synth/cells_by_unit.rpt
make place            # floorplan, power grid, scan, placement; DEF and picture
make layout           # clock trees, routing, hold ECO, fill, GDS
make check-floorplan  # placed design against the floorplan and scan targets
make equiv            # placed netlist against the RTL
make early            # sign-off's constraint checks on the placed DEF
make ci               # the test command: everything CI runs
make check-no-x       # control outputs known after both resets, four-state, idle inputs
make check-topmetal2  # TopMetal2 shapes and wide-line spacing on the final GDS
make check-row-gaps   # decap or fill in every row gap of the final DEF
make check-clocks     # clock tree targets on the final report
make check-scan       # shift through all eight chains of the routed netlist
make check-bist-netlist  # the bist run on the routed netlist, four-state
make views            # hand-off views of the routed block, and their checks
make signoff          # layout, the whole sign-off, then every own check above
```

`make ci` is the test command. It runs the model's self-test, checks that
the committed cases are current, runs sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan
check, the equivalence proof of the placed netlist and sign-off's early
checks, and prints `N passed, M failed` with the open items. `make signoff SIGNOFF_ARGS=--record` rewrites
runs/signoff.csv.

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
| `model/` | reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and Tcl hooks |
| `tools/` | tool-specific make include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |

## Closed and open

Closed:

- Specification with the clock tree targets, interface, design review table
  (DR-1 to DR-12 and the five cases of the second review), verification plan
  with the mutation survivors' verdicts, and integration notes with the
  hand-off views, in `doc/`.
- Reference model with self-tests, and generated cases for the twelve runs.
- RTL of every unit at full size (LANES = 4), frozen at 830c142. The last
  RTL change deepened the labelers' run queue to eight entries, after a
  testbench scene with gaps in valid overflowed the four-entry queue.
- Testbench: twelve runs that pass on the RTL, in gate simulation of the
  synthesized and routed netlists, and with gaps in valid in the merge run.
  Their scenes were shortened from 119 s to 60 s of bench time with every
  mutant verdict and coverage kept; sign-off's power is taken over the
  workload's densest line.
- Layout: a scripted hold ECO on the routed design (`tools/eco.tcl`, run
  record `eco_1`) pads the capture and shift paths from the core's snapshot
  into the fabric's status registers, which only the test modes time.
- Sign-off: every check but mutants and drc passes on the layout of 5510e66
  (run record `signoff_third`); runs/signoff.csv holds its figures.
- Own checks run by `make signoff`: floorplan and scan targets, clock tree
  targets, row gaps, TopMetal2, unknown outputs after reset, scan shift
  through all eight chains and the hand-off views pass.
- Equivalence of the placed netlist with the RTL in CI: proved, with RTL x
  taken as a don't-care at the five listed sites (tools/README.rst).
- Hand-off views (`make views`): abstract, netlists, a timing model and
  parasitics for each corner, constraints for each mode.
- CI (`make ci`): model, cases, sign-off's lock, design, bench, coverage
  and mutants, the flow through placement with the floorplan check, the
  equivalence proof and sign-off's early checks; about eleven minutes.

Open:

- Mutants: 25 of 30 caught against the bar of 26 (`signoff/pending`). Of the
  five survivors three have no effect at the ports, one only adds latency
  and one needs a full run queue, which no legal stream reaches with eight
  entries. CI runs the check and reports it as open.
- DRC rule TM2.c (global TopMetal2 density at least 25%): the block draws no
  TopMetal2, which the requirements give to the chip, and the locked density
  setting applies the kit's chip-level rule to the block. This limit
  misstates the requirements for the block and stays open until the chip's
  TopMetal2 is added.
- The routed netlist's bist run from unknown registers fails in the
  four-state simulator (`check-bist-netlist`, listed in `signoff/pending`):
  the correlator's retirement limit ORs a bit with its own complement while
  a setting is still unknown. From zeros and from random starts it passes.
- Testbench run time: 60 s for the twelve runs in the whole sign-off (53 s
  in CI) against the budget of 40 s. About 830 latch clock gates, each a
  clock of its own in the simulator, set a rate of about 70 us of simulated
  time a second, and the runs need about 3.6 ms: host_reset alone needs 66
  lines, because the line ring's slot 57 and its saturated line count are
  reached only past line 64, and most other runs are their objects plus the
  shortest legal valve delay. One gate per merge table instead of one per
  entry would make the model about 3.4 times faster but costs about
  58,000 um2 of multiplexers, so the RTL keeps its gates.
- Cells: 63,027 after synthesis, twice the planned 31,000; the labelers are
  19,700 cells each against 9,500 planned. Sign-off's size check passes.
- Known weaknesses: COMMIT_BUSY stays set while a stream stops in mid-run
  with a commit pending, and only core_rst_n clears it. The testbench cannot
  observe the 36-clock release-to-wheel bound, which an assertion in the top
  level holds in RTL simulation only. Gaps in valid are driven only in the
  merge run, as one gap a line. The correlator's retirement takes its line
  age one clock before it reads the line ring; with a full ring and an age
  of exactly 63, a line that closes in that clock could overwrite the slot
  being read, which no run reaches and no test shows yet. The hand-off
  timing models are of the functional mode only, and leave out the
  crossing bounds. The power window is fixed to front lines 3 and 4 of the
  workload case, so a change of that case must move it. In a running core
  the commit handshake lasts 831 hclk cycles, and host_reset cuts it with
  hresetn only in its first 17 cycles, its last 11 and the one after, not in
  every cycle.
