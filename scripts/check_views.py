#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SUPPLIES = {"POWER", "GROUND"}

# DEF rotations, as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"views: {name}: {'PASS' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failed.append(name)


# DEF
def read_def(path):
    """Die, pins {name: (direction, use, [(layer, rect)])} and cell counts."""
    die = None
    scale = 1000.0
    pins = {}
    cells = Counter()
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
                cells[words[2]] += 1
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
    if die is None or not pins:
        raise SystemExit(f"views: {path} has no DIEAREA or no PINS")
    return die, pins, cells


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
    # The chip's grid runs on TopMetal2, so the block may block every layer but that
    text = (views / f"{top}.lef").read_text()
    blocked = re.findall(r"^\s*LAYER (\S+) ;", text.split("\n  OBS\n", 1)[-1], re.M) if "\n  OBS\n" in text else []
    if not blocked:
        problems.append("no obstructions")
    if "TopMetal2" in blocked:
        problems.append("TopMetal2 is obstructed")
    supplies = {n: len(p[2]) for n, p in lef_pins.items() if p[1] in SUPPLIES}
    layers = sorted({s[0] for n, p in lef_pins.items() if p[1] in SUPPLIES for s in p[2]})
    sides = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(lef_order.items()))
    text = (f"{len(lef_signals)} signal pins of {len(signals)} (sides: {sides}), "
            f"supplies {supplies} on {layers}, obstructions on {', '.join(blocked)}")
    report.result("lef", not problems, text + "".join(f"\n  {p}" for p in problems[:20]))


# NETLISTS
def physical_masters(kit, used):
    """Masters among used whose pins are all supplies"""
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("*.lef"))
    signals = {}
    master = None
    use = None
    for lef in lefs:
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                signals.setdefault(master, 0)
            elif words[:1] == ["PIN"]:
                use = "SIGNAL"
            elif words[:1] == ["USE"] and use is not None:
                use = words[1]
            elif len(words) >= 2 and words[0] == "END" and use is not None and master is not None:
                if words[1] not in (master,):
                    signals[master] += use not in SUPPLIES
                    use = None
    unknown = sorted(set(used) - set(signals))
    if unknown:
        raise SystemExit(f"views: no LEF for {unknown}")
    return {m for m in used if not signals[m]}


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


def check_netlists(report, views, top, kit, def_pins, def_cells):
    physical = physical_masters(kit, def_cells)
    expected = Counter({m: n for m, n in def_cells.items() if m not in physical})
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name, supplies in ((f"{top}.v", False), (f"{top}.pg.v", True)):
        path = views / name
        if not path.exists():
            report.result(f"netlist {name}", False, "missing")
            continue
        ports, cells = read_verilog(path)
        problems = []
        for master in sorted(set(expected) | set(cells)):
            if expected[master] != cells[master]:
                problems.append(f"{master}: {cells[master]} in the netlist, {expected[master]} in the DEF")
        wanted = {n: directions[p[0]] for n, p in def_pins.items() if supplies or p[1] not in SUPPLIES}
        if ports != wanted:
            missing = sorted(set(wanted) - set(ports))
            extra = sorted(set(ports) - set(wanted))
            problems.append(f"ports differ from the DEF: missing {missing[:5]}, extra {extra[:5]}")
        text = (f"{sum(cells.values())} cells of {len(cells)} kinds, {len(ports)} ports; DEF has "
                f"{sum(def_cells.values())} components, {sum(def_cells[m] for m in physical)} without a signal pin "
                f"({', '.join(sorted(physical))})")
        report.result(f"netlist {name}", not problems, text + "".join(f"\n  {p}" for p in problems[:20]))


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


def run_sta(script, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", file.name],
                              capture_output=True, text=True, timeout=timeout)
    finally:
        Path(file.name).unlink()
    return done.returncode, done.stdout + done.stderr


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


def check_liberty(report, views, top, def_pins, no_arcs, no_hold, flat):
    views_found = {}
    wrapper = views / "check" / f"{top}_wrapper.v"
    wrapper.parent.mkdir(exist_ok=True)
    write_wrapper(wrapper, top, def_pins)
    for corner in CORNERS:
        path = views / f"{top}_{corner}.lib"
        if not path.exists():
            report.result(f"liberty {corner}", False, "missing")
            continue
        script = (f"read_liberty {path}\nputs \"CELLS [get_name [get_lib_cells */{top}]]\"\n"
                  f"read_verilog {wrapper}\nlink_design {top}_wrapper\n"
                  + INSTANCE.replace("SDC", str(views / f"{top}_func.sdc")))
        status, log = run_sta(script, 300)
        reading = log.split(f"CELLS {top}", 1)[0]
        messages = [line for line in reading.splitlines() if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]
        if status or messages or f"CELLS {top}" not in log:
            report.result(f"liberty {corner}", False, f"the timer read it with exit {status}: " + " | ".join(messages[:5] or log.splitlines()[-3:]))
            continue
        try:
            pins, supplies = liberty_pins(path, top)
        except ValueError as error:
            report.result(f"liberty {corner}", False, str(error))
            continue
        problems = []
        signals = {n: p for n, p in def_pins.items() if p[1] not in SUPPLIES}
        if set(pins) != set(signals):
            problems.append(f"ports differ from the DEF: missing {sorted(set(signals) - set(pins))[:5]}, "
                            f"extra {sorted(set(pins) - set(signals))[:5]}")
        if supplies != {n for n, p in def_pins.items() if p[1] in SUPPLIES}:
            problems.append(f"supply pins {sorted(supplies)}")
        clocks = {n for n, p in pins.items() if p[2].get("clock") == "true"}
        for name in sorted(set(no_arcs + no_hold) - set(pins)):
            problems.append(f"{name} is listed but is no port")
        counts = Counter()
        for name, pin in sorted(pins.items()):
            kinds = {kind for _, kind, _, _ in arcs(pin)}
            direction = pin[2].get("direction")
            if name in no_arcs:
                counts["without arcs"] += 1
                if kinds:
                    problems.append(f"{name} is listed as without arcs but has {sorted(kinds)}")
            elif name in clocks:
                counts["clock"] += 1
                if not kinds & {"min_clock_tree_path", "max_clock_tree_path"}:
                    problems.append(f"clock {name} has no clock tree path")
            elif direction == "output":
                counts["output"] += 1
                if not kinds & {"rising_edge", "falling_edge"}:
                    problems.append(f"output {name} has no clock-to-output arc")
            elif direction == "input":
                counts["input"] += 1
                if not kinds & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
                    problems.append(f"input {name} has no setup arc")
                if name not in no_hold and not kinds & {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}:
                    problems.append(f"input {name} has no hold arc")
        outputs = {n: clock_to_output(p) for n, p in pins.items() if p[2].get("direction") == "output"}
        late = [v[0] for v in outputs.values() if v[0] is not None]
        early = [v[1] for v in outputs.values() if v[1] is not None]
        latency = {}
        for name in sorted(clocks):
            for _, kind, _, tables in arcs(pins[name]):
                if kind == "max_clock_tree_path":
                    latency[name] = max(v for v in tables.values() if v is not None)
        views_found[corner] = (outputs, latency)

        # Against flat timing of the same corner, with no load on the outputs,
        # by the tables' first points and by the model timed as an instance
        timing = flat[corner]
        gaps = []
        for kind, label in (("max", "latest"), ("min", "earliest")):
            placed = {n: float(v) for n, v in re.findall(rf"^ARRIVAL {kind} (\S+) (\S+)", log, re.M)}
            for name in sorted(outputs):
                measured = timing[label].get(name)
                if name not in placed or measured is None:
                    problems.append(f"{name} {label} as an instance: model {placed.get(name)}, flat {measured}")
                else:
                    gaps.append((abs(placed[name] - measured) / measured, placed[name] - measured,
                                 f"{name} {label} as an instance"))
        for name, (model_late, model_early) in sorted(outputs.items()):
            for label, model, measured in (("latest", model_late, timing["latest"].get(name)),
                                           ("earliest", model_early, timing["earliest"].get(name))):
                if model is None or measured is None:
                    problems.append(f"{name} {label}: model {model}, flat {measured}")
                else:
                    gaps.append((abs(model - measured) / measured, model - measured, f"{name} {label}"))
        for name, model in latency.items():
            measured = timing["latency"].get(name)
            if measured is None:
                problems.append(f"clock {name}: no flat latency")
            else:
                gaps.append((abs(model - measured) / measured, model - measured, f"{name} latency"))
        gaps.sort(reverse=True)
        for share, gap, label in gaps:
            if share > FLAT_TOLERANCE:
                problems.append(f"{label} is {gap * 1000:+.0f} ps from flat timing ({share:.1%})")
        worst = f"{gaps[0][2]} {gaps[0][1] * 1000:+.0f} ps ({gaps[0][0]:.1%})" if gaps else "none"
        text = (f"{len(pins)} ports ({dict(counts)}); widest gap to flat timing: {worst}; clock-to-output latest {max(late, default=0):.3f} ns, "
                f"earliest {min(early, default=0):.3f} ns; clock tree latest "
                + ", ".join(f"{n} {v:.3f} ns" for n, v in latency.items()))
        report.result(f"liberty {corner}", not problems, text + "".join(f"\n  {p}" for p in problems[:20]))

    # A fast view written with the slow corner loaded has the slow clock-to-output
    if len(views_found) == len(CORNERS):
        problems = []
        for name in sorted(views_found[CORNERS[0]][0]):
            for side_index, label in ((0, "latest"), (1, "earliest")):
                values = [views_found[c][0].get(name, (None, None))[side_index] for c in CORNERS]
                if None in values:
                    continue
                if not values[0] > values[1] > values[2]:
                    problems.append(f"{name} {label} clock-to-output slow, typ, fast: {values}")
        for name in views_found[CORNERS[0]][1]:
            values = [views_found[c][1].get(name) for c in CORNERS]
            if None in values or not values[0] > values[1] > values[2]:
                problems.append(f"{name} clock tree latency slow, typ, fast: {values}")
        report.result("liberty corners", not problems,
                      "slow > typ > fast for every output's clock-to-output and every clock's tree latency"
                      + "".join(f"\n  {p}" for p in problems[:20]))
    else:
        report.result("liberty corners", False, "not every corner's view could be read")


# FLAT TIMING
# One timer session a corner on the netlist and that corner's parasitics:
# first the annotation, then the latest and earliest arrival at each output
# and the clock latencies. Only the clocks and case analysis of the written
# functional constraints are applied, with no driver and no output load, so
# that port budgets and crossing bounds do not shape the paths.
# An unannotated driver whose net has no load (an unused spare output) has
# no wire to extract, so only the loaded ones count.
FLAT_TOLERANCE = 0.01
CORNER_LIBS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
FLAT = """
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
foreach line [split [exec grep -E "^(create_clock|set_propagated_clock|set_case_analysis)" SDC] "\\n"] {
  eval $line
}
set_load 0 [all_outputs]
foreach kind {max min} {
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -unconstrained -path_delay $kind] {
      puts "ARRIVAL $kind [get_full_name $port] [get_property [lindex [get_property $end points] end] arrival]"
    }
  }
}
puts "LATENCY"
report_clock_latency -digits 4
"""


# The model in a wrapper, with the same clocks and case analysis
INSTANCE = """
foreach line [split [exec grep -E "^(create_clock|set_propagated_clock|set_case_analysis)" SDC] "\\n"] {
  eval $line
}
set_load 0 [all_outputs]
foreach kind {max min} {
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -unconstrained -path_delay $kind] {
      puts "ARRIVAL $kind [get_full_name $port] [get_property [lindex [get_property $end points] end] arrival]"
    }
  }
}
"""


def flat_timing(views, top, kit, cells, corner):
    cell_corner, sram_corner = CORNER_LIBS[corner]
    libs = [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cell_corner}.lib"]
    libs += [kit / f"sg13g2_sram/lib/{m}_{sram_corner}.lib" for m in sorted(cells) if m.startswith("RM_IHPSG13")]
    script = "".join(f"read_liberty {lib}\n" for lib in libs)
    script += (f"read_verilog {views / (top + '.v')}\nlink_design {top}\n"
               f"puts \"SPEF START\"\nread_spef {views / f'{top}_{corner}.spef'}\nputs \"SPEF END\"\n")
    script += FLAT.replace("SDC", str(views / f"{top}_func.sdc"))
    status, log = run_sta(script, 1200)
    found = {"status": status, "log": log}
    found["spef"] = log.split("SPEF START", 1)[-1].split("SPEF END", 1)[0].strip().splitlines()
    rest = log.split("SPEF END", 1)[-1]
    found["annotation"] = rest.split("\nARRIVAL", 1)[0]
    latency = rest.split("\nLATENCY", 1)[-1] if "\nLATENCY" in rest else ""
    found["latest"] = {n: float(v) for n, v in re.findall(r"^ARRIVAL max (\S+) (\S+)", rest, re.M)}
    found["earliest"] = {n: float(v) for n, v in re.findall(r"^ARRIVAL min (\S+) (\S+)", rest, re.M)}
    found["latency"] = {}
    for block in re.split(r"^Clock ", latency, flags=re.M)[1:]:
        values = [float(v) for v in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+) latency", block, re.M)]
        if values:
            found["latency"][block.split()[0]] = max(values)
    return found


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
        timing = flat[corner]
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
            text += f"; exit {timing['status']}: " + " | ".join(timing["log"].splitlines()[-3:])
        report.result(f"spef {corner}", passed, text)
    if len(units) == len(CORNERS):
        ordered = all(units[CORNERS[0]][i] > units[CORNERS[1]][i] > units[CORNERS[2]][i] for i in (0, 1))
        report.result("spef corners", ordered, "C_UNIT and R_UNIT slow, typ, fast: "
                      + ", ".join(f"{c} {units[c]}" for c in CORNERS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--no-arcs", default="", help="ports that have no arcs in the views")
    parser.add_argument("--no-hold", default="", help="inputs without a hold check")
    parser.add_argument("--only", nargs="*", default=["lef", "netlist", "liberty", "spef"])
    args = parser.parse_args()

    report = Report()
    die, def_pins, def_cells = read_def(args.def_file)
    if "lef" in args.only:
        check_lef(report, args.views, args.top, die, def_pins)
    if "netlist" in args.only:
        check_netlists(report, args.views, args.top, args.kit, def_pins, def_cells)
    flat = {}
    if "liberty" in args.only or "spef" in args.only:
        flat = {c: flat_timing(args.views, args.top, args.kit, def_cells, c) for c in CORNERS}
    if "spef" in args.only:
        check_spef(report, args.views, args.top, flat)
    if "liberty" in args.only:
        check_liberty(report, args.views, args.top, def_pins, args.no_arcs.split(), args.no_hold.split(), flat)
    if report.failed:
        print(f"views: {len(report.failed)} checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("views: every check passed")


if __name__ == "__main__":
    main()
