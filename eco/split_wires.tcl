# Long-wire splits of an ECO round

# Split a long wire on the failing paths
# Where a failing path crosses a long wire to a load, a buffer halfway
# along it drives that load alone. Sizing cannot recover such a wire, which
# also slows the driver's other loads, and a rebuffering move of the
# repair would need the net's global route, which a routed net lacks. Each
# split is listed with the wire delay and slew that chose it.
proc split_long_wires {limit_ps max_paths buffer_cell} {
  global block clock_cells round
  set frozen {}
  foreach inst $clock_cells {
    lappend frozen [$inst getName]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set loads {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $max_paths \
                      -endpoint_path_count 1 -slack_max 0] {
    set pins [lreverse [[$path_end path] pins]]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set load [lindex $pins $index]
      set driver [lindex $pins [expr {$index - 1}]]
      if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
        continue
      }
      set wire_ps 0.0
      foreach edge {rise fall} {
        set wire_ps [expr {max($wire_ps, [get_property $load arrival_max_$edge] - [get_property $driver arrival_max_$edge])}]
      }
      set load_name [get_full_name $load]
      if {$wire_ps > $limit_ps && [lsearch -exact $loads $load_name] < 0
          && [lsearch -exact $frozen [get_full_name [get_cells -of_objects $driver]]] < 0} {
        lappend loads $load_name
        set info($load_name) [list [get_full_name $driver] $wire_ps [get_property $load slew_max]]
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count 0
  foreach load_name $loads {
    lassign $info($load_name) driver_name wire_ps slew_ps
    set driver [$block findITerm $driver_name]
    set load [$block findITerm $load_name]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${round}_split$count -net_name eco${round}_split_net$count
    puts [format "Split: %s to %s, wire %.1f ps, slew %.1f ps at the load, buffer at (%.3f, %.3f) um" \
      $driver_name $load_name $wire_ps $slew_ps [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "Round $round: $count long wires split"
}
