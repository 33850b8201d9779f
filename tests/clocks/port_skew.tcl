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
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Read a clock pin's latency, midway between early and late
proc latency_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e12}]
}

# Find the registers on port paths
# Inputs that are static or asynchronous (test controls, resets, clocks,
# scan) are left out, because no budget applies to them in the functional
# mode.
set static_ports {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode scan_in* scan_out*}
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc kept_port {name} {
  global static_ports
  foreach pattern $static_ports {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Walk forward from the inputs and backward from the outputs through logic
set block [ord::get_db_block]
set port_registers {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  if {![kept_port [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
array set seen {}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend port_registers [string map {\\ {}} [$inst getName]]
    } elseif {![[$inst getMaster] isBlock] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
array unset seen
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    lappend port_registers [string map {\\ {}} [$inst getName]]
  } elseif {![[$inst getMaster] isBlock] && ![info exists seen([$inst getName])]} {
    set seen([$inst getName]) 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]

# Measure each clock
# The core clock's limit is 5% of the ECO period (41.7 ps) because the ECO
# may not touch the tree, and the register clock's 5% of its own period.
set failures 0
foreach {clock limit} [list clk_core $::env(SKEW_LIMIT_PS) clk_reg 250.0] {
  set sum 0.0
  set count 0
  set lowest 1e9
  set highest -1e9
  array unset latency
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_full_name [$pin instance]]
    set cell [string map {\\ {}} $cell]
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
