#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from abstract_reference import abstract_lines

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODELS = ["func", "test"]
MODES = ["func", "shift", "capture"]
SUPPLIES = {"POWER", "GROUND"}
PIN_TABLE = "pin_order.csv"
PIN_COLUMNS = ["pin", "interface", "direction", "layer", "x_um"]

# The test model is written from the shift constraints with scan_en
# released, so its flat reference releases it too.
MODEL_SOURCES = {"func": ("func", []), "test": ("shift", ["scan_en"])}

# Clocks and test controls of each mode, from the specification's Clocking
# and modes tables
MODE_CLOCKS = {"func": {"core_clk": 7.352, "hclk": 20.0}, "shift": {"core_clk": 40.0}, "capture": {"core_clk": 40.0}}
MODE_CASES = {"func": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"},
              "capture": {"test_mode": "1", "scan_en": "0"}}
SCAN_INPUTS = ["scan_en"] + [f"scan_in[{i}]" for i in range(8)]
SCAN_OUTPUTS = [f"scan_out[{i}]" for i in range(8)]

# BOUNDS AGAINST FLAT TIMING
# Clock-to-output and clock tree latency may differ from flat timing by 1% of
# the flat value. An input's setup and hold slack, timed from an ideal edge at
# the block's clock pin, may be 10 ps better in the model than flat, a fifth
# of the 0.05 ns hold uncertainty, since a better slack hides a miss at the
# chip. It may be 25 ps worse, which costs the chip margin only. The layout
# tool's timer, which writes the models, and the flat reference's timer
# differ by up to 14 ps on the same netlist and parasitics (hold of the
# AHB-Lite inputs at the fast corner). A wider gap means that the model is
# of another corner, mode or layout.
FLAT_SHARE = 0.01
FLAT_SLACK_BETTER = 0.010
FLAT_SLACK_WORSE = 0.025

# DEF rotations, as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"views: {name}: {'PASS' if passed else 'FAIL'}: {text}", flush=True)
        if not passed:
            self.failed.append(name)


def listed(problems, limit=20):
    return "".join(f"\n  {p}" for p in problems[:limit])


# DEF
def read_def(path):
    """Die, pins {name: (direction, use, [(layer, rect)])} and components [(name, master)]"""
    die = None
    scale = 1000.0
    pins = {}
    components = []
    section = None
    pin = None
    shape = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / scale for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                components.append((words[1], words[2]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    pins[pin] = (direction, use, [])
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [float(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    shape = (words[at + 1], numbers[:4])
                for key in ("FIXED", "PLACED"):
                    if key in words:
                        at = words.index(key)
                        x, y = float(words[at + 2]), float(words[at + 3])
                        a, b, c, d = ORIENTATIONS[words[at + 5]]
                        x0, y0, x1, y1 = shape[1]
                        corners = [(a * px + b * py, c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                        rect = [
                            (x + min(p[0] for p in corners)) / scale, (y + min(p[1] for p in corners)) / scale,
                            (x + max(p[0] for p in corners)) / scale, (y + max(p[1] for p in corners)) / scale,
                        ]
                        pins[pin][2].append((shape[0], [round(v, 3) for v in rect]))
    if die is None or not pins or not components:
        raise SystemExit(f"views: {path} has no DIEAREA, PINS or COMPONENTS")
    return die, pins, components


def side(rect, die):
    x0, y0, x1, y1 = rect
    if y0 <= die[1]:
        return "S", x0
    if y1 >= die[3]:
        return "N", x0
    if x0 <= die[0]:
        return "W", y0
    if x1 >= die[2]:
        return "E", y0
    return "inside", x0


def pin_order(pins, die):
    """{side: [names in order along the edge]} of the signal pins"""
    order = {}
    for name, (_, use, shapes) in pins.items():
        if use in SUPPLIES or not shapes:
            continue
        edge, position = side(shapes[0][1], die)
        order.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in order.items()}


# GDS
def check_gds(report, views, top, source):
    copy = views / f"{top}.gds"
    if not copy.exists() or not source.exists():
        report.result("gds", False, f"{copy if not copy.exists() else source} is missing")
        return

    def digest(path):
        hashing = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                hashing.update(block)
        return hashing.hexdigest()

    same = digest(copy) == digest(source)
    report.result("gds", same, f"{copy.stat().st_size} bytes, "
                  + ("equal to the final GDS" if same else f"differs from {source}"))


# ABSTRACT
def check_lef(report, views, top, die, def_pins):
    listing = views / "check" / "lef_pins.txt"
    if not listing.exists():
        report.result("lef", False, f"{listing} is missing: the abstract was not read back")
        return
    lef_pins = {}
    size = None
    for line in listing.read_text().splitlines():
        words = line.split()
        if words[0] == "SIZE":
            size = [float(words[1]), float(words[2])]
            continue
        name, direction, use, layer = words[:4]
        rect = [round(float(v), 3) for v in words[4:8]]
        entry = lef_pins.setdefault(name.strip("{}"), (direction, use, []))
        entry[2].append((layer, rect))
    problems = []
    if size != [die[2] - die[0], die[3] - die[1]]:
        problems.append(f"size {size} against the die {die}")
    signals = sorted(n for n, p in def_pins.items() if p[1] not in SUPPLIES)
    lef_signals = sorted(n for n, p in lef_pins.items() if p[1] not in SUPPLIES)
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{name} is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{name} is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, use, shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if (direction, use) != (lef_direction, lef_use):
            problems.append(f"{name} is {lef_direction} {lef_use}, and {direction} {use} in the DEF")
        if sorted(map(str, shapes)) != sorted(map(str, lef_shapes)):
            problems.append(f"{name} has shapes {lef_shapes}, and {shapes} in the DEF")
    order = pin_order(def_pins, die)
    lef_order = pin_order(lef_pins, die)
    for edge in sorted(set(order) | set(lef_order)):
        if order.get(edge) != lef_order.get(edge):
            problems.append(f"pin order on side {edge} differs from the DEF")

    # Five taps a rail on TopMetal1 at the north edge
    supplies = {n: p[2] for n, p in lef_pins.items() if p[1] in SUPPLIES}
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    for name, shapes in sorted(supplies.items()):
        if len(shapes) != 5:
            problems.append(f"{name} has {len(shapes)} shapes, not 5")
        for layer, rect in shapes:
            if layer != "TopMetal1" or rect[3] != round(die[3], 3):
                problems.append(f"{name} shape on {layer} at {rect} is not on TopMetal1 at the north edge")

    # The chip's grid runs on TopMetal2, so the block may block every layer but that
    text = (views / f"{top}.lef").read_text()
    blocked = re.findall(r"^\s*LAYER (\S+) ;", text.split("\n  OBS\n", 1)[-1], re.M) if "\n  OBS\n" in text else []
    if not blocked:
        problems.append("no obstructions")
    if "TopMetal2" in blocked:
        problems.append("TopMetal2 is obstructed")
    layers = sorted({s[0] for shapes in supplies.values() for s in shapes})
    sides = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(lef_order.items()))
    text = (f"{len(lef_signals)} signal pins of {len(signals)} (sides: {sides}), "
            f"supplies { {n: len(s) for n, s in supplies.items()} } on {layers}, obstructions on {', '.join(blocked)}")
    report.result("lef", not problems, text + listed(problems))


# ABSTRACT AGAINST A RELEASE
def check_abstract(report, views, top, reference):
    """Pins, port rectangles and size of the abstract equal to those listed
    from an earlier release's abstract"""
    path = views / f"{top}.lef"
    try:
        wanted = [line for line in reference.read_text().splitlines() if line.strip() and not line.startswith("#")]
        found = abstract_lines(path)
    except (OSError, ValueError) as error:
        report.result("abstract", False, str(error))
        return
    if not wanted:
        report.result("abstract", False, f"{reference} lists nothing")
        return
    missing = Counter(wanted) - Counter(found)
    added = Counter(found) - Counter(wanted)
    if missing or added:
        differences = sorted([(line, "-") for line in missing.elements()] + [(line, "+") for line in added.elements()])
        report.result("abstract", False, f"{path} differs from {reference}: {sum(missing.values())} of its lines "
                      f"missing (-), {sum(added.values())} added (+)"
                      + listed([f"{sign} {line}" for line, sign in differences]))
        return
    uses = {}
    shapes = Counter()
    for words in (line.split() for line in found if line.startswith("PIN ")):
        if words[2] == "LAYER":
            shapes[words[1]] += 1
        else:
            uses[words[1]] = words[words.index("USE") + 1] if "USE" in words else None
    taps = {name: shapes[name] for name, use in sorted(uses.items()) if use in SUPPLIES}
    size = next(line for line in found if line.startswith("SIZE "))
    report.result("abstract", True, f"equal to {reference}: {len(uses)} pins, {sum(shapes.values())} port "
                  f"rectangles, supply taps {taps}, {size}")


# PIN TABLE
def interface_ports(path):
    """[(pin, direction)] west to east, from the interface specification's Ports table"""
    text = path.read_text()
    match = re.search(r"^Ports\n=+\n.*?^\.\. list-table::\n((?:[ \t]+[^\n]*\n|\n)+)", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no table under Ports")
    rows = []
    for row in re.split(r"^   \* - ", match.group(1), flags=re.M)[1:]:
        cells = [row.split("\n", 1)[0].strip()] + re.findall(r"^     - (.*)$", row, re.M)
        rows.append(cells)
    if not rows or rows[0][:3] != ["Port", "Width", "Dir"]:
        raise ValueError(f"{path}: the Ports table does not start with Port, Width, Dir")
    ports = []
    for name, width, direction, *_ in rows[1:]:
        direction = {"in": "input", "out": "output"}[direction]
        if int(width) == 1:
            ports.append((name, direction))
        else:
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(width))]
    return ports


def check_pin_table(report, views, die, def_pins, specification):
    path = views / PIN_TABLE
    if not path.exists():
        report.result("pins", False, f"{path} is missing")
        return
    try:
        ports = interface_ports(specification)
    except (ValueError, KeyError) as error:
        report.result("pins", False, f"the pin order of the specification cannot be read: {error}")
        return
    lines = path.read_text().splitlines()
    problems = []
    if not lines or lines[0].split(",") != PIN_COLUMNS:
        problems.append(f"header {lines[:1]}, not {','.join(PIN_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        cells = line.split(",")
        if len(cells) != len(PIN_COLUMNS):
            problems.append(f"line {number} has {len(cells)} fields: {line}")
            continue
        rows.append(dict(zip(PIN_COLUMNS, cells)))

    # Against the DEF
    signals = {n: p for n, p in def_pins.items() if p[1] not in SUPPLIES}
    names = [row["pin"] for row in rows]
    for name in sorted(set(signals) - set(names)):
        problems.append(f"{name} of the DEF is missing")
    for name, count in sorted(Counter(names).items()):
        if name not in signals:
            problems.append(f"{name} is not a signal pin of the DEF")
        elif count > 1:
            problems.append(f"{name} is listed {count} times")
    for row in rows:
        if row["pin"] not in signals:
            continue
        direction, _, shapes = signals[row["pin"]]
        layer, rect = shapes[0]
        expected = {"direction": direction.lower(), "layer": layer, "x_um": f"{(rect[0] + rect[2]) / 2:.3f}"}
        if side(rect, die)[0] != "S":
            problems.append(f"{row['pin']} is on side {side(rect, die)[0]} in the DEF")
        for column, value in expected.items():
            if row[column] != value:
                problems.append(f"{row['pin']} {column} is {row[column]}, and {value} in the DEF")
    positions = [float(row["x_um"]) for row in rows]
    if positions != sorted(positions):
        problems.append("rows are not in order of x")

    # Against the specification's order, west to east
    if names != [name for name, _ in ports]:
        for at, (name, wanted) in enumerate(zip(names, [name for name, _ in ports])):
            if name != wanted:
                problems.append(f"row {at + 1} is {name}, and {wanted} in the specification's order")
                break
        if len(names) != len(ports):
            problems.append(f"{len(names)} rows against {len(ports)} ports of the specification")
    for row, (name, direction) in zip(rows, ports):
        if row["pin"] == name and row["direction"] != direction:
            problems.append(f"{name} is {row['direction']}, and {direction} in the specification")

    # Each interface in one run along the edge
    groups = []
    for row in rows:
        if not row["interface"]:
            problems.append(f"{row['pin']} has no interface")
        elif not groups or groups[-1][0] != row["interface"]:
            groups.append([row["interface"], 0])
        if groups:
            groups[-1][1] += 1
    split = [g for g, n in Counter(g for g, _ in groups).items() if n > 1]
    if split:
        problems.append(f"interfaces split along the edge: {split}")
    layers = dict(Counter(row["layer"] for row in rows))
    text = (f"{len(rows)} pins west to east on {layers}: "
            + ", ".join(f"{name} {count}" for name, count in groups))
    report.result("pins", not problems, text + listed(problems))


# NETLISTS
def read_lefs(kit):
    """{master: (class, signal pin count)} of the kit's cells and SRAMs"""
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("*.lef"))
    masters = {}
    master = None
    use = None
    for lef in lefs:
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters[master] = ["", 0]
            elif words[:1] == ["CLASS"] and master is not None and not masters[master][0] and use is None:
                masters[master][0] = " ".join(w for w in words[1:] if w != ";")
            elif words[:1] == ["PIN"]:
                use = "SIGNAL"
            elif words[:1] == ["USE"] and use is not None:
                use = words[1]
            elif len(words) >= 2 and words[0] == "END" and use is not None and master is not None:
                if words[1] != master:
                    masters[master][1] += use not in SUPPLIES
                    use = None
    return masters


def physical_only(components, masters):
    """Components left out of the simulation netlist: no signal pin (fill,
    decap, taps), antenna diodes and the spare groups' ties"""
    unknown = sorted({m for _, m in components} - set(masters))
    if unknown:
        raise SystemExit(f"views: no LEF for {unknown}")
    left_out = Counter()
    for name, master in components:
        kind, signals = masters[master]
        if (not signals or kind == "CORE ANTENNACELL"
                or (re.fullmatch(r"spare_\d+_low_\w+", name) and master.startswith("sg13g2_tie"))):
            left_out[master] += 1
    return left_out


def read_verilog(path):
    """Ports {name: direction} and cell counts of a flat netlist"""
    text = path.read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    cells = Counter()
    for cell, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell not in keywords:
            cells[cell] += 1
    return ports, cells


def check_netlists(report, views, top, masters, def_pins, components):
    every = Counter(m for _, m in components)
    left_out = physical_only(components, masters)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name, layout in ((f"{top}.pg.v", True), (f"{top}.v", False)):
        path = views / name
        if not path.exists():
            report.result(f"netlist {name}", False, "missing")
            continue
        expected = every if layout else every - left_out
        ports, cells = read_verilog(path)
        problems = []
        for master in sorted(set(expected) | set(cells)):
            if expected[master] != cells[master]:
                problems.append(f"{master}: {cells[master]} in the netlist, {expected[master]} expected from the DEF")
        wanted = {n: directions[p[0]] for n, p in def_pins.items() if layout or p[1] not in SUPPLIES}
        if ports != wanted:
            missing = sorted(set(wanted) - set(ports))
            extra = sorted(set(ports) - set(wanted))
            problems.append(f"ports differ from the DEF: missing {missing[:5]}, extra {extra[:5]}")
        if layout:
            text = f"{sum(cells.values())} cells, every component of the DEF, {len(ports)} ports with the supplies"
        else:
            text = (f"{sum(cells.values())} cells, {len(ports)} ports; left out of the DEF's "
                    f"{sum(every.values())} components: " + ", ".join(f"{m} {n}" for m, n in sorted(left_out.items())))
        report.result(f"netlist {name}", not problems, text + listed(problems))


def check_simulation_netlist(report, views, top, kit, masters):
    """The simulation netlist links against the cell libraries without a message"""
    path = views / f"{top}.v"
    if not path.exists():
        return
    script = corner_libraries(kit, masters, CORNERS[1])
    script += f"puts \"LINK START\"\nread_verilog {path}\nlink_design {top}\nputs \"LINK END\"\n"
    status, log = run_sta(script, 600)
    said = messages(log.split("LINK START", 1)[-1])
    passed = status == 0 and "LINK END" in log and not said
    report.result("netlist link", passed, f"{path.name} linked by the timer with exit {status}, "
                  + (" | ".join(said[:5]) if said else "no message"))


def timing_netlist(views, top, target):
    """The layout netlist without its supply ports and connections, which
    the cell libraries do not know"""
    text = (views / f"{top}.pg.v").read_text()
    header, body = text.split(";", 1)
    header = re.sub(r"\s*\b(VDD|VSS),", "", header)
    body = re.sub(r"^\s*inout (VDD|VSS);\n", "", body, flags=re.M)
    body = re.sub(r",?\s*\.(VDD|VSS)\(\w+\)", "", body)
    target.write_text(header + ";" + body)


# TIMER SESSIONS
def run_sta(script, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", file.name],
                              capture_output=True, text=True, timeout=timeout)
        return done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return -1, f"timed out after {timeout} s"
    finally:
        Path(file.name).unlink()


def messages(log):
    return [line for line in log.splitlines() if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]


def corner_libraries(kit, masters, corner):
    cell_corner, sram_corner = {"fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C")}.get(corner, (corner, corner))
    libs = [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cell_corner}.lib"]
    libs += [kit / f"sg13g2_sram/lib/{m}_{sram_corner}.lib" for m in sorted(masters) if m.startswith("RM_IHPSG13")]
    return "".join(f"read_liberty {lib}\n" for lib in libs)


def constraints(views, top, model):
    """Clocks, case analysis and ideal input delays of a model's mode: each
    input is timed from its clock's edge at the block's pin, with no budget,
    no driver and no output load, so that the arcs alone shape the paths"""
    mode, released = MODEL_SOURCES[model]
    text = (views / f"{top}_{mode}.sdc").read_text()
    lines = []
    for line in text.splitlines():
        if re.match(r"(create_clock|set_propagated_clock)\b", line):
            lines.append(line)
        elif line.startswith("set_case_analysis") and not any(f"{{{p}}}" in line for p in released):
            lines.append(line)
    clocks = {}
    for clock, port in re.findall(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$", text, re.M):
        clocks.setdefault(port, clock)
    for port, clock in sorted(clocks.items()):
        lines.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    return "\n".join(lines) + "\nset_load 0 [all_outputs]\n"


PATHS = """
foreach kind {max min} {
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -unconstrained -path_delay $kind] {
      puts "ARRIVAL $kind [get_full_name $port] [get_property [lindex [get_property $end points] end] arrival]"
    }
  }
  foreach port [all_inputs -no_clocks] {
    foreach end [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
      puts "SLACK $kind [get_full_name $port] [get_property $end slack]"
    }
  }
}
"""

ANNOTATION = """
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $text
foreach line [split $text "\\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  puts "[expr {$loads ? {LOADED} : {UNLOADED}}] $name"
}
"""


def read_paths(log):
    found = {"latest": {}, "earliest": {}, "setup": {}, "hold": {}}
    for kind, name, value in re.findall(r"^ARRIVAL (max|min) (\S+) (\S+)", log, re.M):
        found["latest" if kind == "max" else "earliest"][name] = float(value)
    for kind, name, value in re.findall(r"^SLACK (max|min) (\S+) (\S+)", log, re.M):
        table = found["setup" if kind == "max" else "hold"]
        table[name] = min(table.get(name, float(value)), float(value))
    return found


def flat_timing(views, top, kit, masters, corner, model, netlist):
    """One session: the layout netlist and the corner's parasitics, the
    annotation, then the paths and the clock latencies"""
    script = corner_libraries(kit, masters, corner)
    script += (f"read_verilog {netlist}\nlink_design {top}\n"
               f"puts \"SPEF START\"\nread_spef {views / f'{top}_{corner}.spef'}\nputs \"SPEF END\"\n")
    script += ANNOTATION + constraints(views, top, model) + PATHS + "puts \"LATENCY\"\nreport_clock_latency -digits 4\n"
    status, log = run_sta(script, 1800)
    found = {"status": status, "tail": log.splitlines()[-3:]}
    found["spef"] = log.split("SPEF START", 1)[-1].split("SPEF END", 1)[0].strip().splitlines()
    rest = log.split("SPEF END", 1)[-1]
    found["annotation"] = rest.split("\nARRIVAL", 1)[0]
    found.update(read_paths(rest))
    latency = rest.split("\nLATENCY", 1)[-1] if "\nLATENCY" in rest else ""
    found["latency"] = {}
    for block in re.split(r"^Clock ", latency, flags=re.M)[1:]:
        values = [float(v) for v in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+) latency", block, re.M)]
        if values:
            found["latency"][block.split()[0]] = max(values)
    return found


# PARASITICS
def check_spef(report, views, top, flat):
    units = {}
    for corner in CORNERS:
        path = views / f"{top}_{corner}.spef"
        if not path.exists():
            report.result(f"spef {corner}", False, "missing")
            continue
        with open(path) as file:
            for line in file:
                if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                    units.setdefault(corner, []).append(float(line.split()[1]))
                if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                    break
        timing = flat[("func", corner)]
        annotation = timing["annotation"]
        found = dict((kind, int(n)) for n, kind in re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", annotation))
        loaded = re.findall(r"^LOADED (\S+)", annotation, re.M)
        unloaded = re.findall(r"^UNLOADED (\S+)", annotation, re.M)
        passed = (timing["status"] == 0 and not timing["spef"] and len(found) == 2
                  and not found["partially unannotated"] and found["unannotated"] == len(unloaded) and not loaded)
        said = "; ".join(timing["spef"][:5]) if timing["spef"] else "nothing"
        text = (f"read_spef said {said}; unannotated drivers {found.get('unannotated')}, of which "
                f"{len(loaded)} drive a load and {len(unloaded)} none; partially unannotated "
                f"{found.get('partially unannotated')}")
        if loaded:
            text += f" (first: {', '.join(loaded[:5])})"
        if timing["status"]:
            text += f"; exit {timing['status']}: " + " | ".join(timing["tail"])
        report.result(f"spef {corner}", passed, text)
    ordered = len(units) == len(CORNERS) and all(
        len(units[c]) == 2 for c in CORNERS) and all(
        units[CORNERS[0]][i] > units[CORNERS[1]][i] > units[CORNERS[2]][i] for i in (0, 1))
    report.result("spef corners", ordered, "C_UNIT and R_UNIT slow, typ, fast: "
                  + ", ".join(f"{c} {units.get(c)}" for c in CORNERS))


# CONSTRAINTS
def check_sdc(report, views, top, kit, masters, netlist, jobs):
    def load(mode):
        path = views / f"{top}_{mode}.sdc"
        if not path.exists():
            return None
        script = corner_libraries(kit, masters, CORNERS[0])
        script += f"read_verilog {netlist}\nlink_design {top}\nputs \"SDC START\"\nread_sdc {path}\nputs \"SDC END\"\n"
        return run_sta(script, 900)

    with ThreadPoolExecutor(jobs) as pool:
        sessions = dict(zip(MODES, pool.map(load, MODES)))
    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        if sessions[mode] is None:
            report.result(f"sdc {mode}", False, f"{path} is missing")
            continue
        status, log = sessions[mode]
        problems = []
        said = messages(log.split("SDC START", 1)[-1].split("SDC END", 1)[0]) if "SDC END" in log else log.splitlines()[-3:]
        if status or "SDC END" not in log or said:
            problems.append(f"the timer read it with exit {status}: " + " | ".join(said[:5]))
        text = path.read_text()
        clocks = {name: float(period) for name, period in
                  re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
        if clocks != MODE_CLOCKS[mode]:
            problems.append(f"clocks {clocks}, not {MODE_CLOCKS[mode]}")
        cases = dict((port, value) for value, port in
                     re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M))
        if cases != MODE_CASES[mode]:
            problems.append(f"case analysis {cases}, not {MODE_CASES[mode]}")
        budgets = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
        report.result(f"sdc {mode}", not problems,
                      f"clocks {clocks}, case analysis {cases}, {budgets} port delays" + listed(problems))


# LIBERTY
def parse_liberty(text):
    """Nested groups as (kind, name, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    at = 0
    while True:
        match = token.match(text, at)
        if not match:
            if text[at:].strip():
                raise ValueError(f"Liberty: cannot read from {text[at:at + 60]!r}")
            break
        at = match.end()
        group, group_name, attribute, value, complex_name, complex_value, close = match.groups()
        if group:
            node = (group, group_name.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value.strip()
        elif close:
            stack.pop()
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced groups")
    return root


def first_value(table):
    values = re.findall(r"-?[\d.]+(?:e-?\d+)?", table[2].get("values", ""))
    return float(values[0]) if values else None


def liberty_pins(path, top):
    library = parse_liberty(path.read_text())[3][0]
    cells = [c for c in library[3] if c[0] == "cell" and c[1] == top]
    if not cells:
        raise ValueError(f"no cell {top}")
    pins = {}
    supplies = set()

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] == "bus":
                collect(child)
            elif child[0] == "pg_pin":
                supplies.add(child[1])

    collect(cells[0])
    return pins, supplies


def arcs(pin):
    """[(related pin, timing type, early, {table kind: first value})]"""
    found = []
    for timing in pin[3]:
        if timing[0] != "timing":
            continue
        tables = {t[0]: first_value(t) for t in timing[3]}
        found.append((timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"),
                      "sdf_cond" in timing[2], tables))
    return found


def clock_to_output(pin):
    """Latest and earliest clock-to-output at the first point of each table"""
    late, early = [], []
    for _, kind, is_early, tables in arcs(pin):
        if kind in ("rising_edge", "falling_edge"):
            values = [v for k, v in tables.items() if k in ("cell_rise", "cell_fall") and v is not None]
            (early if is_early else late).extend(values)
    return (max(late) if late else None, min(early) if early else None)


def write_wrapper(path, top, def_pins):
    """A module holding one instance of the block, port for port"""
    buses = {}
    for name, (direction, use, _) in def_pins.items():
        if use in SUPPLIES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction.lower(), []])[1].append(bit)
    lines = [f"module {top}_wrapper ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {top} block ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


SETUP_KINDS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_KINDS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}


def check_model(report, views, top, model, corner, def_pins, no_arcs, no_hold, flat, jobs_result):
    name = f"liberty {model} {corner}"
    path = views / f"{top}_{model}_{corner}.lib"
    if not path.exists():
        report.result(name, False, "missing")
        return None
    status, log = jobs_result
    reading = log.split(f"CELLS {top}", 1)[0]
    said = messages(reading)
    if status or said or f"CELLS {top}" not in log:
        report.result(name, False, f"the timer read it with exit {status}: " + " | ".join(said[:5] or log.splitlines()[-3:]))
        return None
    try:
        pins, supplies = liberty_pins(path, top)
    except ValueError as error:
        report.result(name, False, str(error))
        return None
    problems = []
    signals = {n: p for n, p in def_pins.items() if p[1] not in SUPPLIES}
    if set(pins) != set(signals):
        problems.append(f"ports differ from the DEF: missing {sorted(set(signals) - set(pins))[:5]}, "
                        f"extra {sorted(set(pins) - set(signals))[:5]}")
    if supplies != {n for n, p in def_pins.items() if p[1] in SUPPLIES}:
        problems.append(f"supply pins {sorted(supplies)}")
    clocks = {n for n, p in pins.items() if p[2].get("clock") == "true"}
    for port in sorted(set(no_arcs + no_hold) - set(pins)):
        problems.append(f"{port} is listed but is no port")
    counts = Counter()
    for port, pin in sorted(pins.items()):
        kinds = {kind for _, kind, _, _ in arcs(pin)}
        direction = pin[2].get("direction")
        if port in no_arcs:
            counts["without arcs"] += 1
            if kinds:
                problems.append(f"{port} is listed as without arcs but has {sorted(kinds)}")
        elif port in clocks:
            counts["clock"] += 1
            if not kinds & {"min_clock_tree_path", "max_clock_tree_path"}:
                problems.append(f"clock {port} has no clock tree path")
        elif direction == "output":
            counts["output"] += 1
            if not kinds & {"rising_edge", "falling_edge"}:
                problems.append(f"output {port} has no clock-to-output arc")
        elif direction == "input":
            counts["input"] += 1
            if not kinds & SETUP_KINDS:
                problems.append(f"input {port} has no setup arc")
            if port not in no_hold and not kinds & HOLD_KINDS:
                problems.append(f"input {port} has no hold arc")

    # Scan ports of the test model, each on core_clk
    if model == "test":
        for port in SCAN_INPUTS + SCAN_OUTPUTS:
            wanted = {"rising_edge"} if port in SCAN_OUTPUTS else {"setup_rising", "hold_rising"}
            found = {kind for related, kind, _, _ in arcs(pins[port]) if related == "core_clk"} if port in pins else set()
            if not wanted <= found:
                problems.append(f"scan port {port} has no {sorted(wanted - found)} arc on core_clk")

    outputs = {n: clock_to_output(p) for n, p in pins.items() if p[2].get("direction") == "output"}
    latency = {}
    for port in sorted(clocks):
        for _, kind, _, tables in arcs(pins[port]):
            if kind == "max_clock_tree_path":
                latency[port] = max(v for v in tables.values() if v is not None)

    # Against flat timing of the same corner and mode, by the tables' first
    # points and by the model timed as an instance
    timing = flat[(model, corner)]
    placed = read_paths(log)
    gaps = []

    def compare(label, model_value, measured, below, above):
        if model_value is None or measured is None:
            problems.append(f"{label}: model {model_value}, flat {measured}")
        else:
            gap = model_value - measured
            gaps.append((gap / above if gap > 0 else -gap / below, gap, label))

    def share(measured):
        return FLAT_SHARE * abs(measured) if measured else 1

    for port in sorted(outputs):
        for label in ("latest", "earliest"):
            measured = timing[label].get(port)
            compare(f"{port} {label} as an instance", placed[label].get(port), measured, share(measured), share(measured))
        for label, model_value in zip(("latest", "earliest"), outputs[port]):
            measured = timing[label].get(port)
            compare(f"{port} {label}", model_value, measured, share(measured), share(measured))
    for port in sorted(latency):
        measured = timing["latency"].get(port)
        compare(f"{port} latency", latency[port], measured, share(measured), share(measured))
    for label in ("setup", "hold"):
        skipped = set(no_arcs) | (set(no_hold) if label == "hold" else set())
        for port in sorted((set(timing[label]) | set(placed[label])) - skipped):
            compare(f"{port} {label} slack", placed[label].get(port), timing[label].get(port),
                    FLAT_SLACK_WORSE, FLAT_SLACK_BETTER)
    gaps.sort(reverse=True)
    for part, gap, label in gaps:
        if part > 1:
            problems.append(f"{label} is {gap * 1000:+.0f} ps from flat timing")
    widest = {}
    for _, gap, label in gaps:
        kind = "slack" if label.endswith("slack") else "arrival"
        widest.setdefault(kind, f"{label} {gap * 1000:+.0f} ps")
    late = [v[0] for v in outputs.values() if v[0] is not None]
    early = [v[1] for v in outputs.values() if v[1] is not None]
    worst_setup = min(timing["setup"].values(), default=0)
    worst_hold = min(timing["hold"].values(), default=0)
    text = (f"{len(pins)} ports ({dict(counts)}); widest gaps to flat timing: {widest.get('arrival')}, "
            f"{widest.get('slack')} ({len(gaps)} compared); clock-to-output latest {max(late, default=0):.3f} ns, "
            f"earliest {min(early, default=0):.3f} ns; input slack from an ideal edge, setup {worst_setup:.3f} ns, "
            f"hold {worst_hold:.3f} ns; clock tree latest " + ", ".join(f"{n} {v:.3f} ns" for n, v in latency.items()))
    report.result(name, not problems, text + listed(problems))
    return outputs, latency


def instance_script(views, top, model, corner, wrapper):
    path = views / f"{top}_{model}_{corner}.lib"
    return (f"read_liberty {path}\nputs \"CELLS [get_name [get_lib_cells */{top}]]\"\n"
            f"read_verilog {wrapper}\nlink_design {top}_wrapper\n" + constraints(views, top, model) + PATHS)


def check_corners(report, model, found):
    """A fast model written with the slow corner loaded has the slow clock-to-output"""
    name = f"liberty {model} corners"
    if len(found) != len(CORNERS) or None in found.values():
        report.result(name, False, "not every corner's model could be read")
        return
    problems = []
    for port in sorted(found[CORNERS[0]][0]):
        for index, label in ((0, "latest"), (1, "earliest")):
            values = [found[c][0].get(port, (None, None))[index] for c in CORNERS]
            if None not in values and not values[0] > values[1] > values[2]:
                problems.append(f"{port} {label} clock-to-output slow, typ, fast: {values}")
    for port in found[CORNERS[0]][1]:
        values = [found[c][1].get(port) for c in CORNERS]
        if None in values or not values[0] > values[1] > values[2]:
            problems.append(f"{port} clock tree latency slow, typ, fast: {values}")
    report.result(name, not problems, "slow > typ > fast for every output's clock-to-output and every clock's tree latency"
                  + listed(problems))


# DELIBERATE FAULTS
# The views are linked into another folder, two pins of the pin table swap
# names, and one arc of the slow functional model is 0.2 ns later. The check
# of that folder must fail on exactly these two items.
FAULT_PINS = ("fs_class[3]", "fs_class[4]")
FAULT_ARC = ("func", "slow_1p08V_125C", "irq", 0.2)


def make_faulty_copy(views, top, target):
    target.mkdir(parents=True)
    (target / "check").mkdir()
    model, corner, port, delay = FAULT_ARC
    changed = {PIN_TABLE, f"{top}_{model}_{corner}.lib"}
    for path in views.iterdir():
        if path.is_file() and path.name not in changed:
            (target / path.name).symlink_to(path.resolve())
    (target / "check" / "lef_pins.txt").symlink_to((views / "check" / "lef_pins.txt").resolve())

    swap = {FAULT_PINS[0]: FAULT_PINS[1], FAULT_PINS[1]: FAULT_PINS[0]}
    rows = []
    for line in (views / PIN_TABLE).read_text().splitlines():
        name, rest = line.split(",", 1)
        rows.append(f"{swap.get(name, name)},{rest}")
    (target / PIN_TABLE).write_text("\n".join(rows) + "\n")

    text = (views / f"{top}_{model}_{corner}.lib").read_text()
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)', text)
    arc = re.compile(r"(cell_rise\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\)\s*;)", re.S).search(text, start.end()) if start else None
    if not arc:
        raise SystemExit(f"views: no cell_rise table of {port} to alter")
    values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda m: f"{float(m.group()) + delay:.6f}", arc.group(2))
    (target / f"{top}_{model}_{corner}.lib").write_text(text[:arc.start(2)] + values + text[arc.end(2):])
    return {"pins", f"liberty {model} {corner}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True, help="the final GDS that the views copy")
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--ports", type=Path, required=True, help="the interface specification, for the pin order")
    for model in MODELS:
        parser.add_argument(f"--no-arcs-{model}", default="", help="ports that have no arcs in this model")
        parser.add_argument(f"--no-hold-{model}", default="", help="inputs without a hold check in this model")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at a time")
    parser.add_argument("--reference", type=Path, help="pins and size of an earlier release's abstract")
    parser.add_argument("--fault", type=Path, help="check a faulty copy of the views in this folder instead")
    args = parser.parse_args()

    views = args.views
    expected_failures = None
    if args.fault:
        if args.fault.exists():
            raise SystemExit(f"views: {args.fault} exists")
        expected_failures = make_faulty_copy(views, args.top, args.fault)
        views = args.fault

    report = Report()
    die, def_pins, components = read_def(args.def_file)
    masters = read_lefs(args.kit)
    check_gds(report, views, args.top, args.gds)
    check_lef(report, views, args.top, die, def_pins)
    if args.reference:
        check_abstract(report, views, args.top, args.reference)
    check_pin_table(report, views, die, def_pins, args.ports)
    check_netlists(report, views, args.top, masters, def_pins, components)
    used = {m for _, m in components}

    netlist = views / "check" / f"{args.top}_timing.v"
    if not (views / f"{args.top}.pg.v").exists():
        report.result("timing", False, "no layout netlist, so no flat timing")
        print(f"views: {len(report.failed)} checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    timing_netlist(views, args.top, netlist)
    check_simulation_netlist(report, views, args.top, args.kit, used)
    check_sdc(report, views, args.top, args.kit, used, netlist, args.jobs)

    # Flat timing of each model's mode at each corner, kept beside the
    # check; a faulty copy reuses that of the views it was made from.
    sessions = [(model, corner) for model in MODELS for corner in CORNERS]
    stored = (args.views if args.fault else views) / "check" / "flat.json"
    if args.fault:
        flat = {tuple(key.split()): value for key, value in json.loads(stored.read_text()).items()}
    else:
        with ThreadPoolExecutor(args.jobs) as pool:
            results = pool.map(lambda s: flat_timing(views, args.top, args.kit, used, s[1], s[0], netlist), sessions)
            flat = dict(zip(sessions, results))
        stored.write_text(json.dumps({" ".join(key): value for key, value in flat.items()}))
    for key, timing in flat.items():
        if timing["status"] or not timing["latest"]:
            report.result(f"flat {' '.join(key)}", False, f"exit {timing['status']}: " + " | ".join(timing["tail"]))
    check_spef(report, views, args.top, flat)

    wrapper = views / "check" / f"{args.top}_wrapper.v"
    write_wrapper(wrapper, args.top, def_pins)
    with ThreadPoolExecutor(args.jobs) as pool:
        instances = dict(zip(sessions, pool.map(
            lambda s: run_sta(instance_script(views, args.top, s[0], s[1], wrapper), 600)
            if (views / f"{args.top}_{s[0]}_{s[1]}.lib").exists() else None, sessions)))
    for model in MODELS:
        found = {}
        for corner in CORNERS:
            found[corner] = check_model(report, views, args.top, model, corner, def_pins,
                                        getattr(args, f"no_arcs_{model}").split(),
                                        getattr(args, f"no_hold_{model}").split(),
                                        flat, instances[(model, corner)] or (0, ""))
        check_corners(report, model, found)

    if expected_failures is not None:
        if set(report.failed) == expected_failures:
            print(f"views: the faulty copy failed exactly on {', '.join(sorted(expected_failures))}, as it should")
            sys.exit(0)
        print(f"views: the faulty copy failed on {report.failed or 'nothing'}, "
              f"not exactly on {', '.join(sorted(expected_failures))}")
        sys.exit(1)
    if report.failed:
        print(f"views: {len(report.failed)} checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("views: every check passed")


if __name__ == "__main__":
    main()
