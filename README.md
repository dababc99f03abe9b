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

**Status: not signed off.** The design reaches a routed GDS with fill at
full size. The first whole sign-off run passed timing in every mode and
corner, equivalence, gate simulation, coverage, power, IR drop, routing,
antennas and LVS; what it did not pass is listed under Open below and in
`signoff/pending`.

## Targets and measured results

Layout figures are from the layout built from commit 7efe1bf (run records
`layout_3` and `fill_density` in `runs/`, whose flow settings it shares);
sign-off figures are from the whole sign-off run on the layout of commit
432465a, recorded in `runs/signoff_first.rst`.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Setup, slow corner, 5% OCV, func, shift and capture | >= 0 | +0.648 ns (func, slow); shift and capture +16.0 ns | met |
| Hold, slow and fast corners, every mode | >= 0 | +0.026 ns, worst over every mode and corner | met |
| Static IR drop per rail | <= 1.6% at the densest scene's power (2% at 1.25 times it) | VDD 0.21%, VSS 0.18% at the workload's 32.4 mW | met |
| Antenna and LVS on the final GDS | clean, no waiver | antenna 0, LVS clean (macros as black boxes) | met |
| DRC on the final GDS with fill | clean, no waiver | every rule of the main and extra decks passes but global density M2.j, M3.j and TM2.c | open |
| Fill density | kit rules | Metal2 33.6%, Metal3 33.2% against the kit's 35% | open |
| Decap in every row gap that fits one | after the last change | `make check-row-gaps`: 632 rows, 43,743 gaps, none empty | met |
| Spare-cell groups | about 2% of cell area, every instance within 150 um | 320 groups, 2.15%, farthest cell 110 um | met (flow check) |
| BIST passes on every macro, final netlist | pass | gate simulation of all twelve runs, the bist run included, passes on the final netlist | met |
| Throughput (FIGURE objects_per_line) | >= 136 | 136 | met |
| Cells | about 31,000 (ceiling 62,000) | 62,170 after synthesis | open: twice the plan |

## Building

```
make synth            # synthesis, cell counts by unit in build/flow/synth/cells_by_unit.rpt
make place            # floorplan, power grid, scan, placement; DEF and picture
make layout           # clock trees, routing, fill, GDS
make check-floorplan  # placed design against the floorplan and scan targets
make equiv            # placed netlist against the RTL
make early            # sign-off's constraint checks on the placed DEF
make ci               # the test command: everything CI runs
make check-no-x       # control outputs known after both resets, four-state, idle inputs
make check-topmetal2  # TopMetal2 shapes and wide-line spacing on the final GDS
make check-row-gaps   # decap or fill in every row gap of the final DEF
```

`make ci` is the test command. It runs the model's self-test, checks that
the committed cases are current, runs sign-off's lock, design and bench
checks, the flow through placement with the floorplan check, the
equivalence check of the placed netlist and sign-off's early checks, and
prints `N passed, M failed`.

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

- Specification, interface, design review table (DR-1 to DR-12 and the five
  cases of the second review) and integration notes, in `doc/`.
- Reference model with hand-worked self-tests, and generated cases for the
  twelve testbench runs.
- RTL of every unit at full size (LANES = 4), the testbench and its twelve
  runs, which pass on the RTL in sign-off's bench check, in gate simulation
  of the synthesized and final netlists, and in the four-state simulator
  (`make bench-four-state`).
- Constraints for func, shift and capture; synthesis; floorplan, pins, power
  grid, scan swap and stitching, placement, clock trees with the early SRAM
  branch, routing, antenna repair, spare cells, decap, fill and GDS.
- Sign-off's timing, electrical, clocks, constraints, equivalence, rtl,
  power, IR, routing, antenna, grid, macros and LVS checks on the routed
  layout (run record `signoff_first`); structure and crossings on the layout
  of commit 7efe1bf.

Open:

- DRC: the global density rules M2.j and M3.j fail (Metal2 33.6%, Metal3
  33.2% against 35%), and TM2.c (TopMetal2 at least 25%) cannot be met by
  the block, because TopMetal2 belongs to the chip; every other rule passes
  (`fill_density`, `signoff_first`).
- runs/signoff.csv is not written yet, so sign-off's record check fails.
- The equivalence proof of the placed netlist in CI is inconclusive within
  its 15-minute budget (`signoff/pending`, key `equiv`); sign-off's own
  equiv and rtl checks pass.
- Mutants: the first whole sign-off caught 18 of 30 (bar 85%); the twelve
  survivors need sharper tests (`signoff/pending`). The testbench's twelve
  runs take 117 s in sign-off against a budget of 40 s, so mutants are not
  run in CI yet.
  The RTL simulates slowly because of its many clock gates and per-bit
  registers.
- The design is 62,170 cells after synthesis, twice the planned 31,000 and
  170 over the specification's ceiling; the labelers are 19,000 cells each
  against 9,500 planned.
- Known weaknesses: COMMIT_BUSY stays set while a stream stops in mid-run
  with a commit pending, and only core_rst_n clears it; a widened 256th run
  followed by a dense burst at the start of the next line overflows the
  labeler's run queue; the testbench cannot observe the 36-clock
  release-to-wheel bound, which an assertion in the top level holds in RTL
  simulation only.
- Not yet done: hand-off views (LEF, Liberty, netlist, SPEF), a `make
  signoff` target, the scan shift simulation through all chains on the
  final netlist, and RTL freeze. The checks `check-no-x` (no unknown
  control output after reset, RTL), `check-topmetal2` (no TopMetal2 shape,
  none of the kit's TM2.bR spacing) and `check-row-gaps` pass on the current
  design and are not yet run by a sign-off target.
