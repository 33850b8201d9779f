# deliberate test bug: a VIA89 square overhanging the lowest M9 strap end
# Run from the project root with klayout -b -r tests/faults/grid_overhang.py.

import klayout.db as db

path = "build/fsst_engine/gds/6_1_merged.gds"
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
m9 = layout.layer(90, 0)

# Find the strap that ends lowest
region = db.Region(top.begin_shapes_rec(m9)).merged()
lowest = min((polygon.bbox() for polygon in region.each()), key=lambda box: box.bottom)
print(f"grid_overhang: lowest M9 strap {lowest}")

# Put a 40 nm square 11 nm below its end, as a cut on a rail would
scale = round(0.001 / layout.dbu)
x = lowest.left + 60 * scale
y = lowest.bottom - 11 * scale
top.shapes(m9).insert(db.Box(x, y, x + 40 * scale, y + 40 * scale))
layout.write(path)
print(f"grid_overhang: square at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um written to {path}")
