# Timing set-up of the ECO rounds

# Read both corners and a database
proc read_design {database} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_db $database
}

# Time at the ECO period with the extracted wires
# The SPEF is read once for each corner, because one read annotates only
# the first corner and leaves fast-corner hold several ps off. The SDC comes
# after it, so that each port budget counts from the register that sign-off
# picks on the extracted tree, and the SPEF is read again because the SDC's
# loads are timed wrongly until then.
set ::clock_tree_built 1
set period [expr {[info exists ::env(ECO_PERIOD_PS)] ? $::env(ECO_PERIOD_PS) : 833.3}]
set ::env(CORE_PERIOD_PS) $period

proc annotate {spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  foreach pass {wires loads} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    if {$pass eq "wires"} {
      read_sdc $::env(SDC_FILE)
      set_propagated_clock [all_clocks]
    }
  }
}

# Report setup in the functional mode at SS and hold at FF
# Setup holds scan_en and test_mode at 0, as the functional sign-off mode
# does. Hold is read with both free, so that shift paths count too.
proc report_timing {label} {
  global period
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set setup_failing [sta::endpoint_violation_count max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_failing [sta::endpoint_violation_count min]
  puts [format "%-22s setup at SS and %s ps WNS %+7.1f ps TNS %9.1f ps (%d endpoints), hold at FF WNS %+6.1f ps (%d endpoints)" \
    $label $period $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing]
}
