#!/usr/bin/env python3
"""Directed streams for the labeler testbench, one (valid, line start, reject) line a clock."""
import argparse
import os

LINE_CLOCKS = 2176
SAMPLES = 2048


def line(rejects, samples=SAMPLES, gaps=None, clocks=LINE_CLOCKS):
    """One line: samples 0 .. samples - 1, gaps[x] clocks with valid low before sample x."""
    gaps = gaps or {}
    rows = []
    for x in range(samples):
        rows.extend([(0, 0, 0)] * gaps.get(x, 0))
        rows.append((1, int(x == 0), int(x in rejects)))
    if len(rows) > clocks:
        raise ValueError("line longer than its clocks")
    rows.extend([(0, 0, 0)] * (clocks - len(rows)))
    return rows


def every_second(first, count):
    return set(range(first, first + 2 * count, 2))


def wide_runs(first, count, width=3, gap=1):
    rejects = set()
    for index in range(count):
        start = first + index * (width + gap)
        rejects.update(range(start, start + width))
    return {x for x in rejects if x < SAMPLES}


# The line before each stream is empty, and an empty line after it lets every blob close.
STREAMS = {
    # runs of 3 samples with 1-sample gaps, then one-sample runs on odd x touching them
    "grow": [wide_runs(300, 256), every_second(301, 256)],
    # 256 blobs beyond a short line, then dense runs after it
    "short": [every_second(512, 256), {"rejects": {0}, "samples": 100}, every_second(2, 256)],
    # one long run and 255 single runs beyond it; the next line's 256 runs sit on the long
    # run, the last widened, and end in the clock before the next line start
    "long_run": [set(range(0, 601)) | every_second(602, 255),
                 {"rejects": every_second(0, 256), "gaps": {SAMPLES - 1: LINE_CLOCKS - SAMPLES}},
                 every_second(1, 256)],
    # 256 blobs take every label, so the next line's 256 runs are dropped but two
    "widened": [every_second(512, 256), every_second(0, 256), every_second(1, 256)],
    "widened_late_end": [every_second(512, 256),
                         {"rejects": every_second(0, 256), "gaps": {SAMPLES - 1: LINE_CLOCKS - SAMPLES}},
                         every_second(1, 256)],
}


def write(name, folder):
    rows = line(set())
    for entry in STREAMS[name]:
        if isinstance(entry, dict):
            rows.extend(line(**entry))
        else:
            rows.extend(line(entry))
    rows.extend(line(set()))
    path = os.path.join(folder, name + ".stream")
    with open(path, "w") as handle:
        handle.writelines("%d %d %d\n" % row for row in rows)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(STREAMS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        print(write(name, args.out))


if __name__ == "__main__":
    main()
