import sys

import klayout.db as db

# TopMetal2 drawing is GDS layer 134, datatype 0, in the kit's layer map.
TOPMETAL2 = (134, 0)
WIDE_LINE = 5.0      # um, a line wider than this
SPACE = 5.0          # um, least space beside a wide line
PARALLEL_RUN = 50.0  # um, rule applies above this run

if len(sys.argv) != 2:
    sys.exit("usage: check_topmetal2.py GDS")

# LAYOUT
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"TOPMETAL2 FAIL: {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

# SHAPES
layer = layout.find_layer(*TOPMETAL2)
shapes = 0
metal = db.Region()
if layer is not None:
    shapes_iterator = top.begin_shapes_rec(layer)
    while not shapes_iterator.at_end():
        shapes += 1
        shapes_iterator.next()
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()

# WIDE LINE SPACING
# A line is wide where it survives shrinking by half the width limit; the
# space is then measured from those parts to every line, over runs longer
# than the limit.
half = round(WIDE_LINE / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal

# Shielding is off because the wide part's own line would otherwise hide
# every neighbour.
pairs = wide.separation_check(metal, round(SPACE / dbu), metrics=db.Metrics.Projection,
                              min_projection=round(PARALLEL_RUN / dbu) + 1, shielded=False)
# Two wide lines report each other, so every pair is counted once.
unique = {}
for pair in pairs.each():
    unique.setdefault(tuple(sorted((str(pair.first), str(pair.second)))), pair)
violations = len(unique)

# VERDICT
print(f"top cell {top.name}, TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}")
print(f"TopMetal2 shapes {shapes}, wide-line spacing violations {violations}")
for pair in list(unique.values())[:10]:
    print(f"  spacing {pair.distance() * dbu:.3f} um at {pair.bbox().to_dtype(dbu)}")
if shapes or violations:
    sys.exit("TOPMETAL2 FAIL")
print("TOPMETAL2 PASS")
