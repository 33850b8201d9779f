# Long-wire splits of an ECO round

# Split a long wire on the failing paths
# Wires into the frozen clock tree and its gates are left as they are.
# Where a failing path crosses a long wire to a load, a buffer halfway
# along it drives that load alone. Sizing cannot recover such a wire, which
# also slows the driver's other loads, and a rebuffering move of the
# repair would need the net's global route, which a routed net lacks. Each
# split is listed with the wire delay and slew that chose it.
#
# Taking the fill out leaves the timing to be updated, and an update frees
# the paths that find_timing_paths returned. Timing is therefore brought up
# to date first, and the paths are read as pin names before any pin is
# queried.
proc split_long_wires {limit_ps max_paths buffer_cell} {
  global block round

  # Note the pins of the failing paths
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  sta::worst_slack -max -corner slow
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $max_paths \
                      -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach pin [lreverse [[$path_end path] pins]] {
      lappend names [get_full_name $pin]
    }
    lappend paths $names
  }
  puts "Split: [llength $paths] failing paths read"

  # Find the long wires
  set loads {}
  foreach names $paths {
    for {set index 1} {$index < [llength $names]} {incr index} {
      set load_name [lindex $names $index]
      set driver_name [lindex $names [expr {$index - 1}]]
      if {[lsearch -exact $loads $load_name] >= 0} {
        continue
      }
      set load_pin [get_pins -quiet $load_name]
      set driver_pin [get_pins -quiet $driver_name]
      if {$load_pin eq "" || $driver_pin eq ""} {
        continue
      }
      set load [sta::sta_to_db_pin $load_pin]
      set driver [sta::sta_to_db_pin $driver_pin]
      if {![$load isInputSignal] || ![$driver isOutputSignal]} {
        continue
      }
      if {[[$driver getNet] getSigType] eq "CLOCK" || [[$driver getInst] isDoNotTouch] || [[$load getInst] isDoNotTouch]} {
        continue
      }
      set wire_ps 0.0
      foreach edge {rise fall} {
        set wire_ps [expr {max($wire_ps, [get_property [get_pins $load_name] arrival_max_$edge] \
                                           - [get_property [get_pins $driver_name] arrival_max_$edge])}]
      }
      if {$wire_ps > $limit_ps} {
        lappend loads $load_name
        set info($load_name) [list $driver_name $wire_ps [get_property [get_pins $load_name] slew_max]]
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]

  # Buffer each long wire halfway
  set count 0
  foreach load_name $loads {
    lassign $info($load_name) driver_name wire_ps slew_ps
    lassign [[sta::sta_to_db_pin [get_pins $driver_name]] getAvgXY] found driver_x driver_y
    lassign [[sta::sta_to_db_pin [get_pins $load_name]] getAvgXY] found load_x load_y
    set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load_name] -location [list $x $y] \
      -buffer_name eco${round}_split$count -net_name eco${round}_split_net$count
    puts [format "Split: %s to %s, wire %.1f ps, slew %.1f ps at the load, buffer at (%.3f, %.3f) um" \
      $driver_name $load_name $wire_ps $slew_ps $x $y]
  }
  puts "Round $round: $count long wires split"
}
