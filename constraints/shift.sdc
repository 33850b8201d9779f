# Scan shift mode

# Hold shift and the reset bypass on
# The tester shifts every chain with scan_en high and drives both resets
# straight through the bypass, so neither control toggles during shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Run both clocks at the tester's 100 MHz
set ::CORE_PERIOD_PS 10000.0
set ::REG_PERIOD_PS 10000.0

# Read the shared clocks, budgets and crossing bounds
set ::sdc_mode shift
source [file join [file dirname [info script]] fsst_engine.sdc]
