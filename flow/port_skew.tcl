# Port-register skew

source [file join [file dirname [info script]] port_registers.tcl]

proc clock_pin {inst} {
  return [sta::find_pin "[$inst getName]/CLK"]
}

proc center_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move port registers onto leaves that arrive near the mean
# The ECO may not touch the tree, so the base must hold every port register
# within the ECO's skew limit. A register that lies more than target_ps from
# the mean arrival of its clock's registers is moved to the ungated leaf net
# within reach_um whose sinks arrive nearest the mean. Late arrivals at the
# slow corner are compared. Port registers behind
# a clock gate stop the stage, because no leaf move can mend them.
proc pull_port_registers {block port_net target_ps reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  set sum 0.0
  set count 0
  array set leaf_sum {}
  array set leaf_count {}
  array set leaf_net {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set latency [latency_ps [clock_pin $inst] late]
    if {$latency eq ""} {
      continue
    }
    set root $net
    while {[$root getBTerms] eq "" && [$root getFirstOutput] ne "NULL"} {
      set cell [[$root getFirstOutput] getInst]
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set root [$input getNet]
    }
    if {$root ne $port_net} {
      continue
    }
    set sum [expr {$sum + $latency}]
    incr count
    if {![behind_clock_gate $inst] && [$net getFirstOutput] ne "NULL"} {
      set name [$net getName]
      set leaf_net($name) $net
      set leaf_sum($name) [expr {[info exists leaf_sum($name)] ? $leaf_sum($name) + $latency : $latency}]
      incr leaf_count($name)
    }
  }
  if {$count == 0} {
    utl::error FLW 80 "No register found on [$port_net getName]."
  }
  set mean [expr {$sum / $count}]
  puts [format "Mean arrival on %s: %.1f ps over %d registers, %d ungated leaves" \
    [$port_net getName] $mean $count [array size leaf_net]]

  set moved 0
  foreach name [port_registers $block] {
    set inst [$block findInst $name]
    set latency [latency_ps [clock_pin $inst] late]
    if {$latency eq "" || [[[$inst findITerm CLK] getNet] getName] ni [array names leaf_net]} {
      if {$latency ne "" && [behind_clock_gate $inst]} {
        utl::error FLW 81 "Port register $name is behind a clock gate."
      }
      continue
    }
    set offset [expr {$latency - $mean}]
    if {abs($offset) <= $target_ps} {
      continue
    }
    lassign [center_xy $inst] x y
    set best ""
    set best_offset $offset
    foreach leaf [array names leaf_net] {
      set driver [[$leaf_net($leaf) getFirstOutput] getInst]
      lassign [center_xy $driver] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach_um * $dbu} {
        continue
      }
      set leaf_offset [expr {$leaf_sum($leaf) / $leaf_count($leaf) - $mean}]
      if {abs($leaf_offset) < abs($best_offset)} {
        set best $leaf
        set best_offset $leaf_offset
      }
    }
    if {$best eq "" || abs($best_offset) > abs($offset) - 5.0} {
      puts [format "  %-52s %+6.1f ps, no nearer leaf" $name $offset]
      continue
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $leaf_net($best)
    incr moved
    puts [format "  %-52s %+6.1f ps, moved to %s (%+.1f ps)" $name $offset $best $best_offset]
  }
  puts "Port registers moved: $moved"
}
