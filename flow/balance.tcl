# Gated and ungated branch balance

# Read a register's clock arrival at the rising edge
proc clock_arrival_ps {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Tell which branch of the port's tree drives a clock net
# The answer is free, gated (a clock gate lies between net and port) or
# other (another clock).
proc clock_branch {net port_net} {
  global branch_of
  if {$net eq $port_net} {
    return free
  }
  if {[info exists branch_of($net)]} {
    return $branch_of($net)
  }
  set branch other
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set branch [clock_branch [$input getNet] $port_net]
      if {$branch eq "free" && [string match ICG* [[$inst getMaster] getName]]} {
        set branch gated
      }
    }
  }
  set branch_of($net) $branch
  return $branch
}

# Measure the mean clock arrival of the gated and the ungated registers
proc branch_means {block port_net} {
  global branch_of
  array unset branch_of
  sta::worst_slack_cmd max
  set sum(gated) 0.0
  set sum(free) 0.0
  set count(gated) 0
  set count(free) 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set branch [clock_branch [$clock getNet] $port_net]
    if {$branch eq "other"} {
      continue
    }
    set arrival [clock_arrival_ps $clock]
    if {$arrival ne ""} {
      set sum($branch) [expr {$sum($branch) + $arrival}]
      incr count($branch)
    }
  }
  return [list [expr {$sum(gated) / max($count(gated), 1)}] [expr {$sum(free) / max($count(free), 1)}] \
    $count(gated) $count(free)]
}

# Find the root input of the tree that holds a cell's clock pin
proc tree_root {port_net iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq $port_net} {
      return $iterm
    }
    set iterm [[[$net getFirstOutput] getInst] findITerm A]
  }
}

# Delay the earlier of the two trees
# The tree builder drives the clock gates and the ungated registers from two
# trees under the clock port and balances them only coarsely. Buffers in
# front of the earlier tree's root close the gap between the branches'
# mean arrivals, one buffer a step. The port registers are all ungated, so
# an early ungated tree also shows as port-register skew.
proc balance_branches {block port_net delay_cell step_limit} {
  set gate ""
  set register ""
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$gate eq "" && [string match ICG* $master_name]} {
      set gate [$inst findITerm CLK]
    }
    if {$register eq "" && [string match SDFH* $master_name]
        && [[$inst findITerm CLK] getNet] ne "NULL"
        && [clock_branch [[$inst findITerm CLK] getNet] $port_net] eq "free"} {
      set register [$inst findITerm CLK]
    }
  }
  set master [[ord::get_db] findMaster $delay_cell]
  for {set step 0} {$step <= $step_limit} {incr step} {
    estimate_parasitics -placement
    lassign [branch_means $block $port_net] gated free gated_count free_count
    set gap [expr {$free - $gated}]
    puts [format "Mean clock arrival: gated %.1f ps (%d), ungated %.1f ps (%d), gap %.1f ps" \
      $gated $gated_count $free $free_count $gap]
    if {abs($gap) < 12.0 || $step == $step_limit} {
      return
    }
    set root [tree_root $port_net [expr {$gap > 0 ? $gate : $register}]]
    if {[tree_root $port_net $gate] eq [tree_root $port_net $register]} {
      utl::warn FLW 70 "Gated and ungated registers share one tree root; gap left as built."
      return
    }
    set name "clock_balance_$step"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    $root disconnect
    $root connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$root getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
