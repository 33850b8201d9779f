# Layouts for the grid deck

import os

import klayout.db as db

M8 = 80
V8 = 85
M9 = 90

# Each case: file name, shapes in nm, and the rules it must break
CASES = [
    ("clean", [(M9, (8650, 2151, 10630, 153400)), (M8, (2160, 10060, 10098, 10260)),
               (V8, (8710, 10140, 8750, 10180)), (M9, (8710, 10140, 8750, 10180))], []),
    # VIA89 squares on the bottom rail, overhanging a strap that starts at 2.151 um
    ("overhang", [(M9, (8650, 2151, 10630, 20000)), (M8, (2160, 2060, 10098, 2260)),
                  (V8, (8710, 2140, 8750, 2180)), (M9, (8710, 2140, 8750, 2180)),
                  (V8, (8807, 2140, 8847, 2180)), (M9, (8807, 2140, 8847, 2180))], ["M9.L.1"]),
    ("overhang_m8", [(M8, (0, 0, 5000, 200)), (M8, (1000, 190, 1054, 230))], ["M8.L.1"]),
    # Squares of 50 nm whose corners are 42.4 nm apart
    ("corners", [(M9, (0, 0, 50, 50)), (M9, (80, 80, 130, 130))], ["M9.S.3"]),
    # A square's corner 36 nm from a strap's corner
    ("corner_to_strap", [(M8, (0, 0, 2000, 5000)), (M8, (2030, 5020, 2080, 5070))], ["M8.S.2"]),
    # A 70 nm line end 45 nm above a strap, overlapping it by 10 nm
    ("line_end", [(M9, (0, 0, 3000, 2000)), (M9, (2990, 2045, 3060, 3000))], ["M9.S.4"]),
]


def write(directory):
    expected = []
    for name, shapes, rules in CASES:
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("TOP")
        for layer, box in shapes:
            top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
        layout.write(os.path.join(directory, name + ".gds"))
        expected.append(f"{name} {','.join(rules)}")
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")


write(out)
