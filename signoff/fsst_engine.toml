# FSST engine sign-off, base revision at 1.15 GHz
include = "signoff/fsst_engine.limits.toml"
design = "design.json"

# Equivalence and routing of a flat 50,000-cell block with 16 SRAMs run
# several times longer than the tools' default time-outs.
patience = 4

[files]
synth = "build/fsst_engine/1_synth.v"
odb = "build/fsst_engine/3_place.odb"
gds = "build/fsst_engine/6_final.gds"

# Functional mode at the base period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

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
# The bump sites on M9 lie in rows 50 um apart from y = 25 um. Along a row
# they are 25 um apart from x = 25 um, VDD in the odd columns (x = 25, 75,
# 125, 175, 225) and VSS in the even ones (x = 50, 100, 150, 200), so each
# rail has a 50 um array. The estimated box is 237 x 158 um with the notch
# above y = 79 um and east of x = 142 um, which leaves rows at y = 25, 75 and
# 125 and drops the two sites of each rail in the notch: 13 VDD and 10 VSS.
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
