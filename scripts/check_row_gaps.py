import bisect
import re
import sys

# LEF SIZES
if len(sys.argv) < 3:
    sys.exit("usage: check_row_gaps.py LEF... DEF")
lef_files = sys.argv[1:-1]
def_file = sys.argv[-1]

sizes = {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

def is_filler(master):
    return master.startswith("sg13g2_decap_") or master.startswith("sg13g2_fill_")

filler_widths = [size[0] for name, size in sizes.items() if is_filler(name)]
if not filler_widths:
    sys.exit("FAIL: no decap or fill cell in the LEF")

# DEF ROWS AND COMPONENTS
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
smallest = round(min(filler_widths) * units)

rows = {}
for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    x, y, count, count_y, step = (int(match.group(i)) for i in range(1, 6))
    if count_y != 1:
        sys.exit("FAIL: a row of more than one site in y")
    rows.setdefault(y, []).append((x, x + count * step))
if not rows:
    sys.exit("FAIL: no rows in the DEF")
row_height = round(sizes["sg13g2_fill_1"][1] * units)
row_ys = sorted(rows)

start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit("FAIL: no COMPONENTS section in the DEF")
placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

cells = {y: [] for y in row_ys}
fillers = {y: [] for y in row_ys}
for statement in text[start:end].split(";")[1:]:
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        continue
    master = words[2]
    found = placement.search(statement)
    if not found:
        continue
    if master not in sizes:
        sys.exit(f"FAIL: no LEF size for {master}")
    width, height = (round(value * units) for value in sizes[master])
    if found.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(found.group(2)), int(found.group(3))
    first = bisect.bisect_right(row_ys, y - row_height)
    for row_y in row_ys[first:]:
        if row_y >= y + height:
            break
        (fillers if is_filler(master) else cells)[row_y].append((x, x + width))
del text

# GAPS
def free_stretches(low, high, occupied):
    stretches = []
    position = low
    for left, right in sorted(occupied):
        if left > position:
            stretches.append((position, min(left, high)))
        position = max(position, right)
        if position >= high:
            break
    if position < high:
        stretches.append((position, high))
    return [(left, right) for left, right in stretches if right - left >= smallest]

row_count = 0
gaps = 0
empty = 0
for row_y in row_ys:
    for low, high in rows[row_y]:
        row_count += 1
        for left, right in free_stretches(low, high, cells[row_y]):
            gaps += 1
            inside = [(a, b) for a, b in fillers[row_y] if a < right and b > left]
            if free_stretches(left, right, inside):
                empty += 1
                if empty <= 10:
                    print(f"gap not closed, row at y {row_y / units:.2f} um, x {left / units:.2f} to {right / units:.2f} um")

# VERDICT
print(f"smallest decap or fill cell {smallest / units:.2f} um")
print(f"rows {row_count}, gaps found {gaps}, gaps left empty {empty}")
if empty:
    sys.exit("ROW GAPS FAIL")
print("ROW GAPS PASS")
