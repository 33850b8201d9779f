# FSST engine sign-off, settings shared by both revisions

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
reason = "The configuration set and the status snapshot are held for the whole handshake and sampled under the synchronized request. The snapshot loads only out of core reset, and a reset of at least 80 ns outlasts any capture under a request raised before it."

# Workload power and static drop
# The feed points of the bumps are generated from the power grid by
# tests/power/bump_sources.py into signoff/fsst_engine.power.toml.
[power]
workload = "test=workload"

# Register address bits below the word
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32 bits wide at byte addresses, and the register port ignores address bits 1 and 0."

# Grid rules on the whole die
# The kit's deck runs on a share of the die's windows and measures gaps by
# projection. The grid deck checks M8 and M9 everywhere, with gaps at short
# edges measured in every direction, and the kit's spacing rules between
# supply shapes of M1 to M7 everywhere.
[decks]
own = ["tests/drc/grid.drc"]
