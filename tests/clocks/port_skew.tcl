# Port-register skew and insertion delay

# Read the design at one corner
# Arguments come from the environment: DATABASE, CORNER (SS or FF), SDC_FILE,
# LIB_FILES (slow-corner list), PLATFORM_DIR and SKEW_LIMIT_PS.
foreach name {DATABASE CORNER SDC_FILE LIB_FILES PLATFORM_DIR SKEW_LIMIT_PS} {
  if {![info exists ::env($name)]} {
    puts "port_skew: FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _$::env(CORNER)_] $lib]
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Take the wires from a SPEF, from extraction of a routed design, or else
# from estimates with the clock on M5 as the tree stage assumes
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "port_skew: parasitics from $::env(SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "port_skew: parasitics extracted from the routed wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "port_skew: parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Find the registers on port paths
source [file join [file dirname [info script]] .. .. flow port_registers.tcl]
set block [ord::get_db_block]
set port_registers [port_registers $block]

# Hold every port register off the clock gates
set failures 0
foreach name $port_registers {
  if {[behind_clock_gate [$block findInst $name]]} {
    puts "FAIL  port register $name is behind a clock gate"
    incr failures
  }
}
puts "port_skew: [llength $port_registers] port registers, $failures behind a clock gate"

# Measure each clock
# The core clock's limit is 5% of the ECO period (41.7 ps) because the ECO
# may not touch the tree, and the register clock's 5% of its own period.
foreach {clock limit} [list clk_core $::env(SKEW_LIMIT_PS) clk_reg 250.0] {
  set sum 0.0
  set count 0
  set lowest 1e9
  set highest -1e9
  array unset latency
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set value [latency_ps $pin]
    if {$value eq ""} {
      continue
    }
    set domain [get_full_name [lindex [get_property [get_pins [get_full_name $pin]] clocks] 0]]
    if {$domain ne $clock} {
      continue
    }
    set latency($cell) $value
    set sum [expr {$sum + $value}]
    incr count
    set lowest [expr {min($lowest, $value)}]
    set highest [expr {max($highest, $value)}]
  }
  if {$count == 0} {
    puts "port_skew: FAIL: no register found on $clock"
    exit 1
  }
  set mean [expr {$sum / $count}]
  set worst 0.0
  set worst_name ""
  set ports_seen 0
  foreach cell $port_registers {
    if {![info exists latency($cell)]} {
      continue
    }
    incr ports_seen
    set offset [expr {abs($latency($cell) - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $cell
    }
  }
  set status [expr {$ports_seen > 0 && $worst <= $limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %s at %s: insertion delay %.1f to %.1f ps, mean %.1f ps over %d registers" \
    $status $clock $::env(CORNER) $lowest $highest $mean $count]
  puts [format "      %d port registers, worst %.1f ps from the mean (limit %.1f ps) at %s" \
    $ports_seen $worst $limit $worst_name]
}
exit [expr {$failures > 0}]
