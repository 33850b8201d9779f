# FSST engine sign-off, timing ECO revision at 1.20 GHz
include = "signoff/fsst_engine.limits.toml"
design = "designs/fsst_engine_eco.json"

# Equivalence and routing of a flat 50,000-cell block with 16 SRAMs run
# several times longer than the tools' default time-outs.
patience = 4

[files]
synth = "build/fsst_engine/1_synth.v"
odb = "build/fsst_engine_eco/6_final.odb"
gds = "build/fsst_engine_eco/6_final.gds"

# Functional mode at the ECO period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Setup at the slow corner, hold also at the fast one
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# Frozen base design
# Rounds may resize, swap Vt and add or move buffers. A resized cell keeps
# its place, and one that a round must move is listed under except by name.
# V7 to M9 carry only the power mesh above the M7 signal layers.
[frozen]
start = "build/fsst_engine/6_final.odb"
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

# SRAMs, with models that overwrite on a write
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan added after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after placement, and the RTL leaves scan_in unread and ties scan_out low."

# Reset pins in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and enters only its own domain's three-flop reset synchronizer."

# Reset pins in scan shift
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "With test_mode high the reset synchronizers are bypassed and the tester drives each reset pin as an input timed to its own clock."

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["configuration.request", "configuration.acknowledge", "configuration.config_valid", "status.request", "status.acknowledge"]
stages = 3
reason = "Four-phase request and acknowledge levels, and the core's configuration-valid bit, each sampled by a three-flop bit synchronizer."

# Held data
[[crossing]]
scheme = "qualified"
from = ["configuration.held_*", "status.held_*"]
reason = "The configuration set and the status snapshot are held for the whole handshake and sampled under the synchronized request."

# Workload power and static drop
# Same bump sites as the base revision: rows 50 um apart from y = 25 um,
# sites 25 um apart along a row from x = 25 um, VDD and VSS alternating.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0],
]
sources.VSS = [
  ["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0],
  ["M9", 50.0, 75.0], ["M9", 100.0, 75.0], ["M9", 150.0, 75.0], ["M9", 200.0, 75.0],
  ["M9", 50.0, 125.0], ["M9", 100.0, 125.0],
]
