import re
import sys

MAX_REGISTER_SPREAD_NS = 0.25
MAX_MACRO_SPREAD_NS = 0.10
MAX_INSERTION_NS = 2.45
ADVANCE_NS = (0.75, 1.05)
MACRO_PINS = 26
CORNERS = ("slow", "fast")
CLOCKS = ("core_clk", "hclk")

LINE = re.compile(
    r"^clock (\S+) (\S+) (registers|macros) (\d+)(?: of (\d+))? pins, "
    r"(?:(\d+) on hclk, (\d+) without arrival, )?"
    r"arrival min (-?[0-9.]+) mean (-?[0-9.]+) max (-?[0-9.]+) ns$")


def main(path):
    rows = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line.startswith("clock "):
                continue
            match = LINE.match(line)
            if not match:
                print(f"unread line: {line}")
                return 1
            clock, corner, kind, count, pins, muxed, missing, low, mean, high = match.groups()
            rows[(clock, corner, kind)] = {
                "count": int(count), "pins": int(pins) if pins else None,
                "muxed": int(muxed or 0), "missing": int(missing or 0),
                "min": float(low), "mean": float(mean), "max": float(high)}

    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures += 1

    for corner in CORNERS:
        for clock in CLOCKS:
            key = (clock, corner, "registers")
            if key not in rows:
                verdict(False, f"{clock} {corner}: no register line in the report")
                continue
            row = rows[key]
            verdict(row["missing"] == 0 and row["count"] > 0,
                    f"{clock} {corner}: {row['count']} register arrivals, {row['missing']} register clock pins "
                    f"without arrival")
            spread = row["max"] - row["min"]
            verdict(spread <= MAX_REGISTER_SPREAD_NS,
                    f"{clock} {corner}: register skew {spread:.3f} ns (at most {MAX_REGISTER_SPREAD_NS})")
        key = ("core_clk", corner, "macros")
        if key not in rows:
            verdict(False, f"core_clk {corner}: no macro line in the report")
            continue
        macros = rows[key]
        verdict(macros["count"] == MACRO_PINS, f"core_clk {corner}: {macros['count']} macro clock pins ({MACRO_PINS})")
        spread = macros["max"] - macros["min"]
        verdict(spread <= MAX_MACRO_SPREAD_NS,
                f"core_clk {corner}: macro branch spread {spread:.3f} ns (at most {MAX_MACRO_SPREAD_NS})")

    registers = rows.get(("core_clk", "slow", "registers"))
    macros = rows.get(("core_clk", "slow", "macros"))
    if registers and macros:
        verdict(registers["mean"] <= MAX_INSERTION_NS,
                f"core_clk slow: insertion delay {registers['mean']:.3f} ns (at most {MAX_INSERTION_NS})")
        advance = registers["mean"] - macros["mean"]
        verdict(ADVANCE_NS[0] <= advance <= ADVANCE_NS[1],
                f"core_clk slow: macro advance {advance:.3f} ns ({ADVANCE_NS[0]} to {ADVANCE_NS[1]})")
    else:
        verdict(False, "core_clk slow: insertion delay and macro advance not measured")

    print("CLOCKS PASS" if failures == 0 else f"CLOCKS FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_clocks.py FINAL_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
