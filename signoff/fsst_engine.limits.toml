# FSST predicate engine, base revision: the specification's sign-off targets
kind = "block"
kit = "asap7"

# Planned size, as a ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis, per instance
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2
fakeram7_64x28 = 0.4

# Core clock, 1.15 GHz; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8696
uncertainty_ns = [0.010, 0.0261]

# Register port clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Every port: an on-chip driver and an abutting load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Ingest stream from the scan DMA, 45% of the core period
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Match-flag stream to the projection unit, 40%
[[timing.port]]
name = "mf_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Expanded-string stream to the abutting projection unit, 35%
[[timing.port]]
name = "xs_*"
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# Register port, 2.5 ns in and out of its 5 ns period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan and test ports in the functional mode, 40% of their clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port during scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Sustained decode rate on escape-free pages: one code a cycle per lane,
# three lanes after trial synthesis
[[goal]]
figure = "bench_codes_per_cycle"
min = 2.98

# Match-flag latency after a string's last code is read from the page buffer
[[goal]]
figure = "bench_flag_latency_max_cycles"
max = 13

# Outline frozen with the RTL: a 1.5:1 box of 233.280 x 155.520 um, whose
# northeast notch gives the L 48% utilization
[[goal]]
figure = "die_area_um2"
max = 36280.0
