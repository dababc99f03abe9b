import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfr\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    cells = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        if first == "assign":
            match = ASSIGN.match(statement)
            if match:
                aliases.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, value in PIN.findall(body):
            if value.startswith("{"):
                pins[pin] = [part.strip() for part in value[1:-1].split(",")]
            elif value:
                pins[pin] = value.strip()
        cells[name.strip()] = (cell, pins)
    return cells, aliases


class Netlist:
    def __init__(self, path):
        self.cells, aliases = read_netlist(path)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                for bit in net if isinstance(net, list) else [net]:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for target, source in aliases:
            self.loads[source].append(("=" + target, "A"))
            self.driver[target] = ("=" + target, "X")
            self.cells["=" + target] = ("assign", {"A": source, "X": target})

    def stops(self, net):
        """Scan inputs and scan outputs reached from net through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, buffers = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append((current, inversions, buffers))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((name, inversions, buffers))
                elif cell == "assign" or BUFFER.match(cell):
                    pending.append((pins.get("X"), inversions, buffers + (cell != "assign")))
                elif INVERTER.match(cell):
                    pending.append((pins.get("Y"), inversions + 1, buffers + 1))
        return found

    def source(self, net):
        """The undriven net behind buffers and inverters on net, and the inverter count."""
        inversions = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return net, inversions
            cell, pins = self.cells[driver[0]]
            if INVERTER.match(cell):
                inversions += 1
            elif cell != "assign" and not BUFFER.match(cell):
                return None, inversions
            net = pins.get("A")
        return None, inversions


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    buffers = 0
    errors = []
    visited = set()
    net = start
    while True:
        stops = netlist.stops(net)
        if not stops:
            errors.append(f"chain {chain}: net {net} reaches no scan input and no scan output")
            break
        if len(stops) > 1:
            names = ", ".join(stop[0] for stop in stops[:4])
            errors.append(f"chain {chain}: net {net} forks to {len(stops)} scan inputs or outputs ({names})")
            break
        stop, link_inversions, link_buffers = stops[0]
        inversions += link_inversions
        buffers += link_buffers
        if stop.startswith("scan_out["):
            if stop != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: ends at {stop}")
            break
        if stop in visited:
            errors.append(f"chain {chain}: loops back to {stop}")
            break
        visited.add(stop)
        flops.append(stop)
        net = netlist.cells[stop][1].get("Q")
        if net is None:
            errors.append(f"chain {chain}: {stop} has no Q net")
            break
    return flops, inversions, buffers, errors


def read_listing(path):
    listing = {}
    line_format = re.compile(r"chain\s+(\d+)\s+(\d+)\s+flops\s+from\s+(\S+)\s+to\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = line_format.search(line)
            if match:
                chain, length, first, last = match.groups()
                listing[int(chain)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    return listing


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def rewire(path, output, mode, netlist, chains):
    """Write a broken copy: swap two scan inputs between chains, tie one low, or hold a flop in reset."""
    first = trace(netlist, chains[0])[0]
    second = trace(netlist, chains[1])[0]
    victims = [first[len(first) // 2], second[len(second) // 3]]
    nets = [netlist.cells[name][1]["SCD"] for name in victims]
    if mode == "swap":
        changes = [(name, "SCD", net) for name, net in zip(victims, reversed(nets))]
    elif mode == "cut":
        changes = [(victims[0], "SCD", "1'b0")]
    else:
        changes = [(victims[0], "RESET_B", "1'b0")]
    with open(path) as handle:
        text = handle.read()
    for name, port, net in changes:
        start = re.search(re.escape(name) + r"\s*\(", text).start()
        end = text.index(";", start)
        pin = re.compile(r"\." + port + r"\([^()]*\)").search(text, start, end)
        text = text[: pin.start()] + f".{port}({net} )" + text[pin.end():]
        print(f"{mode}: {port} of {plain(name)} now {net}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--listing", help="chain listing written at stitching, to compare against")
    parser.add_argument("--lengths", help="write the traced lengths here as +chain_length<N>=<L> lines")
    parser.add_argument("--order", help="write every chain's flops in shift order here")
    parser.add_argument("--break", dest="mode", choices=["swap", "cut", "reset"], help="write a broken copy of the netlist")
    parser.add_argument("--output", help="the broken copy")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    if args.mode:
        rewire(args.netlist, args.output, args.mode, netlist, [2, 5])
        return 0

    # TRACE
    errors = []
    lengths = {}
    chained = set()
    orders = {}
    for chain in range(args.chains):
        flops, inversions, buffers, chain_errors = trace(netlist, chain)
        errors += chain_errors
        orders[chain] = flops
        chained.update(flops)
        lengths[chain] = 0 if chain_errors else len(flops)
        ends = f"from {plain(flops[0])}  to {plain(flops[-1])}" if flops else "empty"
        print(f"chain {chain}  {len(flops):5d} flops  {buffers:3d} buffers  {inversions} inverters  {ends}")
        if inversions % 2:
            errors.append(f"chain {chain}: inverts ({inversions} inverters on its links)")

    # SCAN ENABLES
    for name in chained:
        source, inversions = netlist.source(netlist.cells[name][1].get("SCE"))
        if source != "scan_en" or inversions % 2:
            polarity = " inverted" if inversions % 2 else ""
            errors.append(f"{plain(name)}: scan enable is{polarity} {source or 'logic'}, not scan_en")

    # FLOPS OUTSIDE THE CHAINS
    outside = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in chained]
    used = [name for name in outside if netlist.loads.get(netlist.cells[name][1].get("Q"))]
    print(f"scan flops: {len(chained)} in chains, {len(outside)} outside ({len(outside) - len(used)} with no load)")
    for name in used[:10]:
        errors.append(f"{plain(name)}: drives logic but is in no chain")
    if len(used) > 10:
        errors.append(f"{len(used) - 10} more flops drive logic but are in no chain")

    # BALANCE
    if all(lengths.values()):
        spread = max(lengths.values()) - min(lengths.values())
        print(f"lengths {min(lengths.values())} to {max(lengths.values())}, spread {spread}")
        if spread > 1:
            errors.append(f"chains are unbalanced, lengths differ by {spread}")

    # LISTING
    if args.listing:
        listing = read_listing(args.listing)
        if sorted(listing) != list(range(args.chains)):
            errors.append(f"{args.listing}: lists chains {sorted(listing)}")
        for chain, (length, first, last) in sorted(listing.items()):
            flops = orders.get(chain, [])
            if length != len(flops):
                errors.append(f"chain {chain}: {len(flops)} flops, the listing has {length}")
            elif flops and (plain(flops[0]), plain(flops[-1])) != (first, last):
                errors.append(f"chain {chain}: ends differ from the listing ({first}, {last})")

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for chain in range(args.chains):
                handle.write(f"+chain_length{chain}={lengths[chain]}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain in range(args.chains):
                for index, name in enumerate(orders[chain]):
                    handle.write(f"{chain} {index} {plain(name)}\n")

    for error in errors[:40]:
        print("error:", error)
    if len(errors) > 40:
        print(f"error: and {len(errors) - 40} more")
    print("CHAINS PASS" if not errors else f"CHAINS FAIL ({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
