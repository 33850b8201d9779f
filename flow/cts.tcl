# Clock tree

# Read both corners
# Setup is repaired at the slow corner and hold at both, so the fast
# libraries are derived from the slow list by name.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(BUILD_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is for M1-class resistance, about 2.7 times
# what the tree's M5 trunks have.
set_wire_rc -clock -layer M5

# Note the flops on the ungated clock
# Only these may later lend a leaf net to an SRAM, because a gated leaf
# would stop the SRAM's clock when its own valid bit is low.
set core_net [[$block findBTerm clk_core] getNet]
set ungated_flops {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ungated_flops $inst
  }
}
puts "Flops on the ungated core clock: [llength $ungated_flops]"

# Take the SRAM clock pins off the tree
# The tree builder otherwise gives the macros a tree of their own and clocks
# them well ahead of the flops, which then needs hundreds of hold buffers on
# the read data.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $core_net} {
      utl::error FLW 60 "SRAM [$inst getName] is not clocked by clk_core."
    }
    $iterm disconnect
    lappend srams $inst
  }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# Split the wide clock gates
source [file join [file dirname [info script]] clock_gates.tcl]
detailed_placement

# Build the trees
clock_tree_synthesis \
  -sink_clustering_enable \
  -repair_clock_nets

# Hang each SRAM on the leaf of its nearest ungated flop
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach flop $ungated_flops {
    lassign [center_of $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf
  puts [format "  %-44s on %-28s %6.1f um from %s" [$sram getName] [$leaf getName] \
    [expr {$best_distance / $dbu}] [$best getName]]
}

# Balance the gated and ungated branches
source [file join [file dirname [info script]] balance.tcl]
balance_branches $block $core_net BUFx12f_ASAP7_75t_L 10
global_connect

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Time from the built tree
# The port budgets follow the tree once clock_tree_built is set, so the SDC
# is read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# Pull the port registers towards the mean arrival
source [file join [file dirname [info script]] port_skew.tcl]
pull_port_registers $block $core_net 30.0 25.0
estimate_parasitics -placement

# Repair setup and hold
# Hold is repaired at both corners with 5 ps of margin. About 3,500
# endpoints miss hold after the tree, most of them scan inputs between
# gated and ungated branches and the SRAM data and address pins, so the
# buffer limit is raised above the default share of instances.
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -allow_setup_violations
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage cts

# Tie the supplies of the repair buffers
global_connect
write_db $::env(BUILD_DIR)/6_cts.odb
