# Clock gate split

# Split every clock gate that drives more than gate_sink_limit registers
# The tree builder times clock gates as sinks of a tree of their own and
# balances that tree only coarsely against the registers, so a gate with a
# few hundred registers below it arrives far from the ungated registers.
# Clones of the gate, each with its own register cluster, keep every gated
# branch one leaf deep. A clone shares the enable and test enable of its
# gate, so the logic is unchanged.
set gate_sink_limit 32

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set split_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} {
        lappend sinks [concat [list $iterm] [sink_center $iterm]]
      }
    }
  }
  set count [llength $sinks]
  if {$count <= $gate_sink_limit} {
    continue
  }

  # Cut the sinks into clusters: columns by x, then runs by y
  set groups [expr {int(ceil($count / double($gate_sink_limit)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil($count / double($columns)))}]
  set clusters {}
  set by_x [lsort -integer -index 1 $sinks]
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $gate_sink_limit} {
      lappend clusters [lrange $column $first [expr {$first + $gate_sink_limit - 1}]]
    }
  }

  # Give every cluster after the first a clone of the gate
  set gate_name [$gate getName]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "${gate_name}_split$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net

    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $clone_net
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # Move the gate to its own cluster
  set x 0
  set y 0
  foreach sink [lindex $clusters 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $gate setLocation [expr {$x / [llength [lindex $clusters 0]]}] [expr {$y / [llength [lindex $clusters 0]]}]
  incr split_gates
}
global_connect
puts "Clock gates split: $split_gates, clones added: $clones"
