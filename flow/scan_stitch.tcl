# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# The trace passes through clock gates (CLK to GCLK) and through buffers and
# inverters, and stops with an error anywhere else.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Collect the scan flops by clock domain
# The stages of a synchronizer stay together and in order, so that a chain
# never leaves a first stage for anything but its own second stage and
# never ends on a first stage.
set units [dict create clk_core {} clk_reg {}]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 30 "Scan flop [$inst getName] is clocked from '$clock', not from a clock port."
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*synchronizer[^.]*)\.stages\[(\d+)\]} $name -> owner stage]} {
    dict lappend synchronizers "$clock $owner" [list $stage $inst]
    continue
  }
  dict lappend units $clock [list $inst]
}
dict for {key stages} $synchronizers {
  set clock [lindex $key 0]
  set ordered {}
  foreach entry [lsort -integer -index 0 $stages] {
    lappend ordered [lindex $entry 1]
  }
  dict lappend units $clock $ordered
}

# Order units along a snake
# Units are cut into bands 10 um high and walked east and west in turn.
proc snake {units} {
  set keyed {}
  foreach unit $units {
    lassign [location_of [lindex $unit 0]] x y
    set band [expr {int($y / 10.0)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach entry [lsort -command compare_snake $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc compare_snake {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Split the core flops into eight balanced chains
# The flops are sorted west to east and cut into eight strips of equal
# length, and each strip is walked as a snake.
set core_units {}
foreach unit [dict get $units clk_core] {
  lassign [location_of [lindex $unit 0]] x y
  lappend core_units [list $x $unit]
}
set core_units [lsort -real -index 0 $core_units]
set core_total [unit_count [dict get $units clk_core]]
set core_chains 8
set chains {}
set strip {}
set filled 0
set chain_index 0
foreach entry $core_units {
  set unit [lindex $entry 1]
  lappend strip $unit
  incr filled [llength $unit]
  if {$chain_index < $core_chains - 1 && $filled >= ($chain_index + 1) * $core_total / double($core_chains)} {
    lappend chains [list clk_core [snake $strip]]
    set strip {}
    incr chain_index
  }
}
lappend chains [list clk_core [snake $strip]]
lappend chains [list clk_reg [snake [dict get $units clk_reg]]]
if {[llength $chains] != 9} {
  utl::error FLW 31 "Built [llength $chains] chains instead of nine."
}

# Find or make the net of a port
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 32 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free scan_out from its tie
# The RTL ties each scan_out low until the chains exist. The port is moved
# to a net of its own, and a tie cell left without loads is removed.
proc free_output {name} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && [$old getName] eq $name && [llength [$old getITerms]] == 0} {
    return $old
  }
  $bterm disconnect
  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    utl::error FLW 33 "Net $name already exists beside port $name."
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# Stitch each chain and write its order
# SDFH has only QN, so every stage inverts the scan data.
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chain_file "# chain index clock length scan_in scan_out, then its flops from scan_in to scan_out"
puts $chain_file "# names are the netlist's, without the database's backslashes"
puts $chain_file "# every stage is an SDFH, whose QN drives the next SI, so each stage inverts"
set chain_index 0
foreach chain $chains {
  lassign $chain clock chain_units
  set flops [concat {*}$chain_units]
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Drive scan_out from the last stage through a buffer of its own
  set out_net [free_output "scan_out\[$chain_index\]"]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [location_of [lindex $flops end]] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $chain_index $clock [llength $flops] scan_in\[$chain_index\] scan_out\[$chain_index\]"
  foreach flop $flops {
    puts $chain_file [string map {\\ ""} [$flop getName]]
  }
  puts [format "Chain %d on %-8s %5d flops" $chain_index $clock [llength $flops]]
  incr chain_index
}
close $chain_file
global_connect
