# FSST engine sign-off, base revision at 1.15 GHz
include = ["signoff/fsst_engine.limits.toml", "signoff/fsst_engine.common.toml", "signoff/fsst_engine.power.toml"]
design = "design.json"

# Equivalence and routing of a flat block of about 57,000 cells and 14
# SRAMs run several times longer than the tools' default time-outs.
patience = 4

[vars]
build = "build/fsst_engine"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/8_hold_fix.odb"
gds = "$build/gds/6_1_merged.gds"

# Functional mode at the base period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "869.6" }

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Faults that the bench must catch
# Each is planted in a copy of the project, where the bench check must fail.
[[fault]]
patch = "tests/faults/send_needed_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offsets_limit_taken.patch"
fails = "bench"

# Only at a release, because CI builds no layout
[[fault]]
name = "grid_overhang"
build = "klayout -b -r tests/faults/grid_overhang.py"
fails = "drc:own/grid/M9.L.1"
release = true
