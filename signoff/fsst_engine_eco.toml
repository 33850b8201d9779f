# FSST engine sign-off, timing ECO revision at 1.20 GHz
include = ["signoff/fsst_engine.limits.toml", "signoff/fsst_engine.common.toml", "signoff/fsst_engine.power.toml"]
design = "designs/fsst_engine_eco.json"

# Equivalence and routing of a flat block of about 57,000 cells and 14
# SRAMs run several times longer than the tools' default time-outs.
patience = 4

# Database under sign-off
# An ECO round names its own database here to prove its netlist.
[vars]
eco_database = "7_route"

[files]
synth = "build/fsst_engine/1_2_yosys.v"
odb = "build/fsst_engine_eco/$eco_database.odb"
gds = "build/fsst_engine_eco/gds/6_1_merged.gds"

# Functional mode at the ECO period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen base design
# Rounds may resize, swap Vt and add or move buffers. A resized cell keeps
# its place, and one that a round must move is listed under except by name.
# V7 to M9 carry only the power mesh above the M7 signal layers.
[frozen]
start = "build/fsst_engine/8_hold_fix.odb"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Function, floorplan, macros, pins, power grid and clock tree stay as signed off in the base revision."

# ECO targets
[[goal]]
figure = "period_ns"
max = 0.8334

# Share of standard-cell instances touched since the base
# The sum counts a resized cell that also moved twice, so it bounds the
# share from above.
[[goal]]
figure = "touched_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
