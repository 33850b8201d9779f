# Layouts for the grid deck

import os

import klayout.db as db

M8 = 80
V8 = 85
M9 = 90

# Metals M1 to M7 and the via layer above each
METALS = [19, 20, 30, 40, 50, 60, 70]
VIAS = [21, 25, 35, 45, 55, 65, 75]


def stack(x, y, bottom):
    """A 100 nm square stack from an M8 strap down to metal number bottom (1 to 7) at x, y."""
    shapes = []
    for index in range(bottom - 1, 7):
        shapes.append((METALS[index], (x, y, x + 100, y + 100)))
        shapes.append((VIAS[index], (x + 30, y + 30, x + 70, y + 70)))
    return shapes


# Two M8 straps, one for each supply net
STRAPS = [(M8, (0, 0, 5000, 200)), (M8, (0, 1000, 5000, 1200))]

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
    # Stacks of both nets down to M2 rails 252 nm apart
    ("supply_clean", STRAPS + stack(1000, 50, 2) + stack(3000, 1050, 2)
     + [(20, (0, 91, 5000, 109)), (20, (0, 361, 5000, 379))], []),
    # The rail of the second stack 15 nm above the first stack's M2 pad
    ("supply_m2_gap", STRAPS + stack(1000, 50, 2) + stack(3000, 1050, 2)
     + [(20, (0, 91, 5000, 109)), (20, (0, 165, 5000, 183)), (20, (3000, 183, 3100, 1100))], ["M2.S.1"]),
    # The same gap to a rail that no cut joins to the grid: the router checks it
    ("signal_m2_gap", STRAPS + stack(1000, 50, 2) + [(20, (0, 91, 5000, 109)), (20, (0, 165, 5000, 183))], []),
    # The same on M1, with stacks that reach it
    ("supply_m1_gap", STRAPS + stack(1000, 50, 1) + stack(3000, 1050, 1)
     + [(19, (0, 91, 5000, 109)), (19, (0, 165, 5000, 183)), (19, (3000, 183, 3100, 1100))], ["M1.S.1"]),
    # The M5 pad of one stack 20 nm across the tracks from an M5 wire of the other
    ("supply_m5_gap", STRAPS + stack(1000, 50, 5) + stack(1120, 1050, 5) + [(50, (1120, 40, 1220, 1100))], ["M5.S.1"]),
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
