# Functional mode

# Hold the test controls inactive
# Scan and the reset bypass serve only on the tester, so the clock gates are
# timed on their enables and every reset through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Read the shared clocks, budgets and crossing bounds
set ::sdc_mode func
source [file join [file dirname [info script]] fsst_engine.sdc]
