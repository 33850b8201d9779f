# Placement

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : ""}]

# Count what the constraints leave open
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  if {[string trim $text] ne ""} {
    utl::error FLW 42 "Unexpected check_setup report: $text"
  }
  return 0
}

# Report setup at one core period
proc report_period {label} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set failing [sta::endpoint_violation_count max]
  puts [format "Setup at %-24s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %5d" $label $wns $tns $failing]
}

# Report both periods, as constrained and in the functional mode
# The flow's SDC leaves scan_en and test_mode free. The functional figures
# hold both at 0, as the functional sign-off mode does.
proc report_periods {} {
  foreach period {833.3 869.6} {
    set ::env(CORE_PERIOD_PS) $period
    read_sdc $::env(SDC_FILE)
    report_period "$period ps"
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_period "$period ps, functional"
    report_checks -path_delay max -group_path_count 1 -digits 1
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  unset ::env(CORE_PERIOD_PS)
  read_sdc $::env(SDC_FILE)
}

# Give every tie its own cell
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# Drop the synthesis buffers
# Timing-driven placement and repair_design rebuild the buffering from the
# placed netlist, as in the stock flow.
remove_buffers

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the scan chains by placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Check the netlist that the constraints see
set open_endpoints [unconstrained_endpoints]
puts "Unconstrained endpoints: $open_endpoints"
if {$open_endpoints > 0} {
  check_setup -verbose -unconstrained_endpoints
  utl::error FLW 40 "$open_endpoints endpoints are unconstrained."
}

# Check that every supply pin is on its net
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
      incr unpowered
    } elseif {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
      incr unpowered
    }
  }
}
puts "Supply pins off VDD or VSS: $unpowered"
if {$unpowered > 0} {
  utl::error FLW 41 "$unpowered supply pins are not on VDD or VSS."
}

# Legalize and stop here for the quick check
if {$stop eq "global"} {
  detailed_placement
  check_placement -verbose
  write_db $::env(BUILD_DIR)/5_1_global_place.odb
  exit
}

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup at the ECO period in the functional mode
# The SDC defaults to 833.3 ps, so this repair already works to the ECO's
# clock. It holds scan_en and test_mode at 0, as the functional sign-off
# mode does, so that no effort goes to their fanout trees, which need only
# meet the shift period. SLVT is allowed here and nowhere earlier.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# Report setup at both periods
estimate_parasitics -placement
report_periods
report_checks -path_delay max -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the SLVT share and the utilization of the L
set cells 0
set slvt 0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set instance_area [expr {$instance_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
set l_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set l_area [expr {$l_area - [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "Standard cells %d, of which SLVT %d (%.2f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "Utilization of the L %.1f %% (%.0f um2 of instances in %.0f um2)" \
  [expr {100.0 * $instance_area / $l_area}] $instance_area $l_area]

write_db $::env(BUILD_DIR)/5_place.odb

# Save a picture of the placed layout
# Cells are drawn only above about two pixels, hence the width. The supply
# mesh is hidden so that the cells show.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(BUILD_DIR)/5_place.png
