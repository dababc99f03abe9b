#!/usr/bin/env python3
import argparse
import os
import sys

LINE_CLOCKS = 2176
LINE_SAMPLES = 2048


class Line:
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.accepting = True
        self.valid = []          # clock of each valid sample, from the line start
        self.rejects = []        # sample index of each reject sample
        self.widened = 0
        self.peak = 0

    def spans(self):
        spans = []
        for clock in self.valid:
            if spans and spans[-1][0] + spans[-1][1] == clock:
                spans[-1][1] += 1
            else:
                spans.append([clock, 1])
        return spans

    def reject_ranges(self):
        ranges = []
        for x in self.rejects:
            if ranges and ranges[-1][1] + 1 == x:
                ranges[-1][1] = x
            else:
                ranges.append([x, x])
        return ranges

    def clean(self):
        return (self.accepting and self.valid and self.valid[-1] < LINE_CLOCKS
                and len(self.valid) <= LINE_SAMPLES)


def read_dump(path):
    """Accepted lines of one labeler, from its start to the next accepted start."""
    lines = []
    line = None
    with open(path) as handle:
        for cycle, text in enumerate(handle):
            fields = text.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}:{cycle + 1}: expected six fields, read {text.strip()!r}")
            accept, valid, first, reject, count, overflow = (int(field) for field in fields)
            if accept and valid and first:
                line = Line(len(lines), cycle)
                lines.append(line)
            if line is None:
                continue
            if not accept:
                line.accepting = False
                continue
            if valid:
                line.rejects.extend([len(line.valid)] if reject else [])
                line.valid.append(cycle - line.start)
            line.widened += overflow
            line.peak = max(line.peak, count)
    return lines


def window(lines, burst, before):
    """Lines around a burst that a case can replay: accepted throughout and 2,176 clocks apart."""
    first = burst
    while first > burst - before and first > 0:
        previous = lines[first - 1]
        if not previous.clean() or lines[first].start - previous.start != LINE_CLOCKS:
            break
        first -= 1
    last = burst
    if (burst + 1 < len(lines) - 1 and lines[burst + 1].clean()
            and lines[burst + 1].start - lines[burst].start == LINE_CLOCKS):
        last = burst + 1
    for line in lines[first:last + 1]:
        if not line.clean():
            raise SystemExit(f"line {line.number} around the burst of line {burst} cannot be replayed")
    return first, last


def write_pattern(path, seed, start, view, lines, first, last):
    with open(path, "w") as handle:
        handle.write(f"seed {seed}\nstart {start}\nview {view}\n")
        for line in lines[first:last + 1]:
            handle.write(f"line {line.number}\n")
            handle.write("valid " + " ".join(f"{clock}:{count}" for clock, count in line.spans()) + "\n")
            handle.write("reject " + " ".join(str(a) if a == b else f"{a}-{b}"
                                              for a, b in line.reject_ranges()) + "\n")
            handle.write(f"widened {line.widened}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", nargs="+", help="seed_N_front.dump or seed_N_rear.dump of the comparison")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--start", choices=["zero", "random"], required=True)
    parser.add_argument("--before", type=int, default=3, help="lines replayed before each burst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    found = 0
    for path in args.dump:
        view = "front" if path.endswith("_front.dump") else "rear" if path.endswith("_rear.dump") else None
        if view is None:
            raise SystemExit(f"{path}: not a front or rear dump")
        lines = read_dump(path)
        if not lines:
            raise SystemExit(f"{path}: no accepted line")
        bursts = [line.number for line in lines if line.widened]
        print(f"{path}: {len(lines)} accepted lines, {sum(line.widened for line in lines)} runs widened "
              f"at a full queue, in lines {bursts or 'none'}")
        for burst in bursts:
            first, last = window(lines, burst, args.before)
            name = f"seed{args.seed}_{view}_{burst}"
            write_pattern(os.path.join(args.out, name + ".txt"), args.seed, args.start, view, lines, first, last)
            print(f"  {name}: lines {first} to {last}, {lines[burst].widened} widened, "
                  f"queue peak {lines[burst].peak}")
            found += 1
    if found == 0:
        sys.exit("no run was widened at a full queue in these dumps")


if __name__ == "__main__":
    main()
