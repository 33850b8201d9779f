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
reason = "The configuration set and the status snapshot are held for the whole handshake and sampled under the synchronized request."

# Workload power and static drop
# Bump sites lie in rows 50 um apart from y = 25 um. Along a row they are
# 25 um apart from x = 25 um, VDD in the odd columns and VSS in the even ones,
# so each rail has a 50 um array; sites in the notch are dropped. A bump pad
# is 16 um wide, so each site feeds every M9 strap of its rail within 8 um
# of its centre (straps every 6.48 um, as the power grid lays them):
# 31 points for 13 VDD sites and 26 points for 10 VSS sites.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 19.360, 25.0], ["M9", 25.840, 25.0], ["M9", 32.320, 25.0], ["M9", 71.200, 25.0],
  ["M9", 77.680, 25.0], ["M9", 123.040, 25.0], ["M9", 129.520, 25.0], ["M9", 168.400, 25.0],
  ["M9", 174.880, 25.0], ["M9", 181.360, 25.0], ["M9", 220.240, 25.0], ["M9", 226.720, 25.0],
  ["M9", 19.360, 75.0], ["M9", 25.840, 75.0], ["M9", 32.320, 75.0], ["M9", 71.200, 75.0],
  ["M9", 77.680, 75.0], ["M9", 123.040, 75.0], ["M9", 129.520, 75.0], ["M9", 168.400, 75.0],
  ["M9", 174.880, 75.0], ["M9", 181.360, 75.0], ["M9", 220.240, 75.0], ["M9", 226.720, 75.0],
  ["M9", 19.360, 125.0], ["M9", 25.840, 125.0], ["M9", 32.320, 125.0], ["M9", 71.200, 125.0],
  ["M9", 77.680, 125.0], ["M9", 123.040, 125.0], ["M9", 129.520, 125.0],
]
sources.VSS = [
  ["M9", 42.040, 25.0], ["M9", 48.520, 25.0], ["M9", 55.000, 25.0], ["M9", 93.880, 25.0],
  ["M9", 100.360, 25.0], ["M9", 106.840, 25.0], ["M9", 145.720, 25.0], ["M9", 152.200, 25.0],
  ["M9", 197.560, 25.0], ["M9", 204.040, 25.0], ["M9", 42.040, 75.0], ["M9", 48.520, 75.0],
  ["M9", 55.000, 75.0], ["M9", 93.880, 75.0], ["M9", 100.360, 75.0], ["M9", 106.840, 75.0],
  ["M9", 145.720, 75.0], ["M9", 152.200, 75.0], ["M9", 197.560, 75.0], ["M9", 204.040, 75.0],
  ["M9", 42.040, 125.0], ["M9", 48.520, 125.0], ["M9", 55.000, 125.0], ["M9", 93.880, 125.0],
  ["M9", 100.360, 125.0], ["M9", 106.840, 125.0],
]

# Register address bits below the word
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32 bits wide at byte addresses, and the register port ignores address bits 1 and 0."
