# Port registers

# Read a clock pin's latency
# The figure lies midway between early and late, as sign-off reads it at
# one corner. With several corners loaded, early and late come from
# different corners, so the late arrival alone is taken there.
proc latency_ps {pin {side mid}} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  if {$side eq "late"} {
    return [expr {[$late arrival] * 1e12}]
  }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e12}]
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Find the registers on port paths
# Inputs that are static or asynchronous (test controls, resets, clocks,
# scan) are left out, because no budget applies to them in the functional
# mode. The walk runs forward from the inputs and backward from the outputs
# through logic, and the result is a list of instance names.
proc port_registers {block} {
  set static_ports {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode scan_in* scan_out*}
  set registers {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set kept 1
    foreach pattern $static_ports {
      if {[string match $pattern [$bterm getName]]} {
        set kept 0
      }
    }
    if {!$kept || [$bterm getNet] eq "NULL"} {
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
        lappend registers [$inst getName]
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
      lappend registers [$inst getName]
    } elseif {![[$inst getMaster] isBlock] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Tell whether a clock gate lies between a register and its clock port
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
