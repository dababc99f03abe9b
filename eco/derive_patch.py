#!/usr/bin/env python3
"""Functional ECO on the spare cells of a routed netlist.

Compares the routed netlist with the netlist synthesized from the patched RTL
at every register, clock gate, macro input and output, applies the patch of
eco/patch.txt on spare cells within reach, and checks that the patched netlist
then agrees with the new one everywhere. Writes the edits as OpenROAD Tcl and
a report of the compare points and the spares used.
"""
import argparse
import math
import os
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI", "GCLK", "Z"}
REACH_UM = 150.0
GROUP_ROLES = ("low_gates", "low_flop", "nand", "nor", "inverter", "mux", "flop")
ROLE_OF_TYPE = {"nand": "nand", "nor": "nor", "inv": "inverter", "mux": "mux"}
SPARE_PINS = {"nand": ("A", "B"), "nor": ("A", "B"), "inverter": ("A",), "mux": ("A0", "A1", "S")}


# NETLISTS
def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if pin.group(2):
                connections[pin.group(1)] = bare(pin.group(2).strip())
        cells[bare(name)] = [master, connections]
    assigns = {}
    for match in re.finditer(r"\n\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", body):
        assigns[bare(match.group(1))] = bare(match.group(2))
    ports = {"input": [], "output": []}
    for match in re.finditer(r"\n\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[direction].append(name)
        else:
            for index in range(int(low), int(high) + 1):
                ports[direction].append(f"{name}[{index}]")
    return cells, assigns, ports


def is_sequential(master):
    return master.startswith("RM_") or "dfrbp" in master or "lgcp" in master or "dll" in master


# LIBERTY
def read_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = index = match.end()
        depth = 1
        while depth:
            depth += (text[index] == "{") - (text[index] == "}")
            index += 1
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[start:index]):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
                pins[pin.group(1)] = compile(expression, match.group(1), "eval")
        functions[match.group(1)] = pins
    return functions


# SIMULATION
class Netlist:
    def __init__(self, cells, assigns, ports, functions):
        self.cells, self.assigns, self.ports, self.functions = cells, assigns, ports, functions
        self.order()

    def order(self):
        driver = {}
        drivers = set()
        for name, (master, connections) in self.cells.items():
            if is_sequential(master):
                continue
            for pin in self.functions.get(master, {}):
                if pin in connections:
                    driver[connections[pin]] = name
                    drivers.add(name)
        done, order = set(), []
        for start in self.cells:
            if start in done or start not in drivers:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                master, connections = self.cells[name]
                if is_sequential(master):
                    continue
                for pin, net in connections.items():
                    source = driver.get(net)
                    if pin not in self.functions.get(master, {}) and source and source not in done:
                        stack.append((source, False))
        self.combinational = [n for n in order if not is_sequential(self.cells[n][0]) and self.functions.get(self.cells[n][0])]

    def evaluate(self, sources, mask):
        values = dict(sources)
        for name in self.combinational:
            master, connections = self.cells[name]
            pins = {pin: values.get(net, 0) for pin, net in connections.items()}
            for pin, code in self.functions[master].items():
                if pin in connections:
                    values[connections[pin]] = eval(code, {}, {"v": pins}) & mask
        for target, source in self.assigns.items():
            values[target] = values.get(source, 0)
        return values

    def sources(self):
        """Nets that the comparison drives: register and macro outputs, by name"""
        result = {}
        for name, (master, connections) in self.cells.items():
            if is_sequential(master):
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                        result[f"{name}/{pin}"] = net
        return result

    def points(self):
        """Compare points: register, clock gate and macro inputs, and outputs"""
        result = {}
        for name, (master, connections) in self.cells.items():
            if not is_sequential(master):
                continue
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin in ("CLK", "A_CLK", "SCD", "SCE"):
                    continue
                result[f"{name}/{pin}"] = net
        # Scan outputs are rewired by the scan stitching alone
        for port in self.ports["output"]:
            if not port.startswith("scan_out"):
                result[port] = port
        return result


def register_key(name):
    """Registers and gates by their RTL name, as both netlists keep it"""
    return name


def compare(old, new, rounds, width, seed, hold):
    old_sources, new_sources = old.sources(), new.sources()
    old_points, new_points = old.points(), new.points()
    shared_points = sorted(set(old_points) & set(new_points))
    differing = defaultdict(int)
    mask = (1 << width) - 1
    rng = random.Random(seed)
    for _ in range(rounds):
        drive = {}
        for key in set(old_sources) | set(new_sources):
            drive[key] = rng.getrandbits(width)
        inputs = {port: rng.getrandbits(width) for port in old.ports["input"]}
        # Every read address of the AHB side is swept often enough
        inputs.update({port: (mask if value else 0) for port, value in hold.items()})
        old_drive = dict(inputs)
        new_drive = dict(inputs)
        for key, net in old_sources.items():
            old_drive[net] = drive[key]
        for key, net in new_sources.items():
            new_drive[net] = drive[key]
        for cells, values in ((old.cells, old_drive), (new.cells, new_drive)):
            for name, (master, connections) in cells.items():
                if master == "sg13g2_tiehi":
                    values[connections["L_HI"]] = mask
        old_values = old.evaluate(old_drive, mask)
        new_values = new.evaluate(new_drive, mask)
        for point in shared_points:
            a = old_values.get(old_points[point], 0)
            b = new_values.get(new_points[point], 0)
            differing[point] += bin((a ^ b) & mask).count("1")
    # Unused spare cells exist only in the layout
    only_old = sorted(p for p in set(old_points) - set(new_points) if not p.startswith("spare_"))
    only_new = sorted(set(new_points) - set(old_points))
    return {p: n for p, n in differing.items() if n}, shared_points, only_old, only_new


# PLACEMENT
def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                               int(match.group(4)) / 1000.0)
    return places


# PATCH
def apply_patch(path, cells, places, report):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    groups = defaultdict(dict)
    for name in cells:
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    used = set()
    created = {}
    edits = []
    touched = set()

    # Every other cell must stay within reach of a group left unused, so a
    # group is taken only if each cell in its reach has another one
    anchors_of_group = {g: places[m["mux"]][1:] for g, m in groups.items() if m.get("mux") in places}
    bins = defaultdict(list)
    for group, (x, y) in anchors_of_group.items():
        bins[(int(x // REACH_UM), int(y // REACH_UM))].append(group)
    in_reach = defaultdict(set)
    for name in cells:
        if name.startswith("spare_") or name not in places:
            continue
        _, x, y = places[name]
        i, j = int(x // REACH_UM), int(y // REACH_UM)
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for group in bins.get((i + di, j + dj), []):
                    gx, gy = anchors_of_group[group]
                    if math.hypot(x - gx, y - gy) <= REACH_UM:
                        in_reach[name].add(group)
    cells_of_group = defaultdict(list)
    for name, reach in in_reach.items():
        for group in reach:
            cells_of_group[group].append(name)
    used_groups = set()

    def keeps_coverage(group):
        if group in used_groups:
            return True
        return all(len(in_reach[name] - used_groups - {group}) > 0 for name in cells_of_group[group])

    def connect(cell, pin, net):
        old_net = cells[cell][1].get(pin)
        if old_net:
            touched.add(old_net)
        touched.add(net)
        cells[cell][1][pin] = net
        edits.append(("connect", cell, pin, net))

    def nearest(role, anchors, label, label_of_anchor="the changed cell"):
        cx = sum(x for x, _ in anchors) / len(anchors)
        cy = sum(y for _, y in anchors) / len(anchors)
        best = None
        skipped = []
        for group, members in groups.items():
            cell = members.get(role)
            if not cell or cell in used or cell not in places:
                continue
            _, x, y = places[cell]
            span = max(math.hypot(x - ax, y - ay) for ax, ay in anchors)
            if span > REACH_UM:
                continue
            if not keeps_coverage(group):
                skipped.append(cell)
                continue
            if best is None or span < best[0]:
                best = (span, cell, group)
        if best is None:
            sys.exit(f"patch: no free spare {role} within {REACH_UM} um of {label}")
        used_groups.add(best[2])
        note = f" (passed over {', '.join(sorted(skipped))}, the only unused group in reach of some cells)" if skipped else ""
        report.append(f"spare {label}: {best[1]} ({cells[best[1]][0]}), {best[0]:.1f} um from {label_of_anchor}{note}")
        return best[1], best[2]

    def resolve(token):
        return created[token[1:]] if token.startswith("@") else token

    for raw in open(path):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        kind = line[0]
        if kind == "rewire":
            cell, pin, net = line[1], line[2], resolve(line[3])
            if cell not in cells or pin not in cells[cell][1]:
                sys.exit(f"patch: no pin {cell}/{pin}")
            report.append(f"rewire {cell}/{pin}: {cells[cell][1][pin]} -> {net}")
            connect(cell, pin, net)
        elif kind == "tie":
            cell, pin = line[1], line[2]
            anchors = [places[cell][1:]]
            tie, group = nearest("low_flop", anchors, f"tie of {cell}/{pin}")
            net = cells[tie][1]["L_LO"]
            report.append(f"tie {cell}/{pin}: {cells[cell][1][pin]} -> {net}")
            connect(cell, pin, net)
        elif kind == "spare":
            label, kind_name = line[1], line[2]
            role = ROLE_OF_TYPE[kind_name]
            wiring = dict(item.split("=") for item in line[3:])
            near = wiring.pop("near").split(",")
            wiring = {pin: resolve(net) for pin, net in wiring.items()}
            cell, group = nearest(role, [places[n][1:] for n in near], label)
            _, x, y = places[cell]
            for pin, net in sorted(wiring.items()):
                if net in drivers and drivers[net][0] in places:
                    _, dx, dy = places[drivers[net][0]]
                    report.append(f"  {pin} from {net}, driven by {drivers[net][0]} {math.hypot(x - dx, y - dy):.1f} um away")
            used.add(cell)
            master, connections = cells[cell]
            output_pin = "X" if kind_name == "mux" else "Y"
            if connections.get(output_pin):
                sys.exit(f"patch: spare {cell} already drives {connections[output_pin]}")
            net = f"eco_{label}"
            created[label] = net
            for pin in SPARE_PINS[role]:
                if pin in wiring:
                    connect(cell, pin, wiring[pin])
            cells[cell][1][output_pin] = net
            touched.add(net)
            edits.append(("create", net))
            edits.append(("connect", cell, output_pin, net))
            edits.append(("dont_touch", cell))
        else:
            sys.exit(f"patch: unknown line {raw.strip()}")
    # A create must come before its first use
    edits.sort(key=lambda edit: 0 if edit[0] == "create" else 1)
    return edits, touched, used


def write_tcl(path, edits, touched):
    with open(path, "w") as out:
        out.write("# Generated by eco/derive_patch.py from eco/patch.txt\n")
        out.write("set block [ord::get_db_block]\n")
        # Spares and their tie nets are dont_touch, which holds for the edit
        # alone and is restored after it
        out.write("proc eco_connect {cell pin name} {\n"
                  "  set block [ord::get_db_block]\n"
                  "  set inst [$block findInst $cell]\n"
                  "  set iterm [$inst findITerm $pin]\n"
                  "  set held [$inst isDoNotTouch]\n"
                  "  $inst setDoNotTouch 0\n"
                  "  set nets [list [$block findNet $name]]\n"
                  "  if {[$iterm getNet] ne \"NULL\"} {\n"
                  "    lappend nets [$iterm getNet]\n"
                  "  }\n"
                  "  set net_held {}\n"
                  "  foreach net $nets {\n"
                  "    lappend net_held [$net isDoNotTouch]\n"
                  "    $net setDoNotTouch 0\n"
                  "  }\n"
                  "  $iterm disconnect\n"
                  "  $iterm connect [lindex $nets 0]\n"
                  "  foreach net $nets held $net_held {\n"
                  "    $net setDoNotTouch $held\n"
                  "  }\n"
                  "  $inst setDoNotTouch $held\n"
                  "}\n")
        for edit in edits:
            if edit[0] == "create":
                out.write(f"odb::dbNet_create $block {{{edit[1]}}}\n")
        for edit in edits:
            if edit[0] == "connect":
                _, cell, pin, net = edit
                out.write(f"eco_connect {{{cell}}} {pin} {{{net}}}\n")
        out.write("set eco_nets {}\n")
        for net in sorted(touched):
            out.write(f"lappend eco_nets {{{net}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    hold = {"scan_en": 0}
    base = Netlist(*read_netlist(args.base), functions)
    new = Netlist(*read_netlist(args.new), functions)
    report = [f"base {args.base}: {len(base.cells)} cells", f"new {args.new}: {len(new.cells)} cells"]

    before, shared, only_base, only_new = compare(base, new, args.rounds, args.width, args.seed, hold)
    report.append(f"compare points: {len(shared)} shared, {len(only_base)} only in the base, {len(only_new)} only in the new netlist")
    for point in only_base[:20]:
        report.append(f"  only in the base: {point}")
    for point in only_new[:20]:
        report.append(f"  only in the new netlist: {point}")
    report.append(f"before the patch: {len(before)} points differ")
    for point, count in sorted(before.items()):
        report.append(f"  {point}: {count} of {args.rounds * args.width} vectors")

    places = read_places(args.def_file)
    edits, touched, used = apply_patch(args.patch, base.cells, places, report)
    base.order()
    after, _, _, _ = compare(base, new, args.rounds, args.width, args.seed + 1, hold)
    report.append(f"after the patch: {len(after)} points differ")
    for point, count in sorted(after.items()):
        report.append(f"  {point}: {count} of {args.rounds * args.width} vectors")
    report.append(f"spares used: {len(used)}; nets touched: {len(touched)}")
    write_tcl(args.tcl, edits, touched)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if not before or after or only_base or only_new:
        sys.exit("patch: the netlists do not agree as they must")


if __name__ == "__main__":
    main()
