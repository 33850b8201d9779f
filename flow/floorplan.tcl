# Floorplan

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/1_synth.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Find the placement site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the synthesized instance area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set instance_area [expr {$cell_area + $macro_area}]
puts [format "Standard cells      %8d  %10.1f um2" $cell_count $cell_area]
puts [format "Macros              %8d  %10.1f um2" [llength $macros] $macro_area]
puts [format "All instances                 %10.1f um2" $instance_area]

# Take the outline frozen with the RTL
# It was sized once, at the RTL freeze, to 48% utilization of the L by the
# synthesized netlist, with a 1.5:1 box whose northeast notch is 40% of the
# width and half the height. The figures are fixed here so that a later
# netlist cannot move the outline. Each lies on the site and row grid.
set die_width 233.280
set die_height 155.520
set notch_x0 139.968
set notch_y0 77.760

# Leave a core margin of 2.16 um, a common multiple of the row height and
# the M4 pitch, so that macros flush with the core edge have their pins on
# M4 tracks.
set core_margin 2.16

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

set notch_area [expr {($die_width - $notch_x0) * ($die_height - $notch_y0)}]
set l_area [expr {$die_width * $die_height - $notch_area}]

puts [format "Die (bounding box)  %8.3f x %8.3f um" $die_width $die_height]
puts [format "Notch               %8.3f x %8.3f um from (%.3f, %.3f)" \
  [expr {$die_width - $notch_x0}] [expr {$die_height - $notch_y0}] $notch_x0 $notch_y0]
puts [format "L area              %10.1f um2" $l_area]
puts [format "Utilization of the L %6.2f %%" [expr {100.0 * $instance_area / $l_area}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site [$site getName]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
suppress_message PPL 70
suppress_message MPL 35

# Cut the rows under the notch
# The two rows just below the notch stop at its west edge too. The M9
# straps end 0.5 um short of the notch, so east of it no strap crosses
# those rows' upper rails, and a rail fed only from the west leg dropped
# 33 mV.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [to_dbu [expr {$notch_y0 - 2 * $row_height}]]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {int(round(($notch_x0 - $core_x0) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
    $orient HORIZONTAL $sites $spacing
}

# Block the notch for placement and routing
# The routing obstruction starts three rail widths above the notch's lower
# edge, so the supply rail of the last row below the notch keeps its spacing
# to the obstruction and survives the cut.
set rail_width 0.018
set notch_box [list [to_dbu $notch_x0] [to_dbu $notch_y0] [to_dbu $die_width] [to_dbu $die_height]]
set notch_obstruction [list [to_dbu $notch_x0] [to_dbu [expr {$notch_y0 + 3 * $rail_width}]] \
  [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 9} {
    odb::dbObstruction_create $block $layer {*}$notch_obstruction
  }
}

# Sort the macros into their groups
# Page buffers and offset buffers are found by master and hierarchy. Each
# length table joins the symbol table with which it shares the longest
# hierarchical prefix, that is, its own lane.
proc by_master {instances master_name} {
  set found {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -length -1 [$a getName] [$b getName]]
}

proc common_prefix {a b} {
  set length 0
  foreach x [split $a .] y [split $b .] {
    if {$x ne $y} {
      break
    }
    incr length
  }
  return $length
}

set page_buffers {}
set symbol_tables {}
foreach inst [by_master $macros fakeram_256x64] {
  if {[string match -nocase *page* [$inst getName]]} {
    lappend page_buffers $inst
  } else {
    lappend symbol_tables $inst
  }
}
set offset_buffers [by_master $macros fakeram7_256x32]
set length_tables [by_master $macros fakeram7_64x28]

set lanes [llength $symbol_tables]
if {[llength $page_buffers] != 4 || [llength $offset_buffers] != 4} {
  utl::error FLW 1 "Expected four page and four offset buffers, found [llength $page_buffers] and [llength $offset_buffers]."
}
if {$lanes < 1 || [llength $length_tables] != $lanes} {
  utl::error FLW 2 "Found $lanes symbol tables and [llength $length_tables] length tables."
}
if {[llength $macros] != 8 + 2 * $lanes} {
  utl::error FLW 3 "Found [llength $macros] macros, of which [expr {[llength $macros] - 8 - 2 * $lanes}] belong to no group."
}

set length_of [dict create]
foreach symbol $symbol_tables {
  set best ""
  set best_length -1
  foreach length $length_tables {
    set shared [common_prefix [$symbol getName] [$length getName]]
    if {$shared > $best_length} {
      set best $length
      set best_length $shared
    }
  }
  dict set length_of [$symbol getName] $best
  set length_tables [lsearch -all -inline -not -exact $length_tables $best]
}

proc width_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc height_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Group the buffers into facing pairs
# In a pair the west macro is mirrored (MY), so both pin edges face the
# shared channel between them.
set halo 2.0
set channel 10.0
set logic_band 10.0

set buffer_pairs {}
foreach buffers [list $page_buffers $offset_buffers] {
  foreach {west east} $buffers {
    lappend buffer_pairs [list $west $east]
  }
}

proc span_of {groups} {
  global halo channel site_width
  set span 0.0
  foreach group $groups {
    if {$span > 0} {
      set span [expr {$span + 2 * $halo}]
    }
    foreach inst $group {
      set span [expr {$span + ceil([width_of $inst] / $site_width) * $site_width + $site_width}]
    }
    set span [expr {$span + $channel}]
  }
  return $span
}

# Group the lanes the same way
# An odd lane takes the west end with its pins facing east into its own
# channel.
set lane_groups {}
set remaining $symbol_tables
if {[llength $remaining] % 2} {
  lappend lane_groups [list [lindex $remaining 0]]
  set remaining [lrange $remaining 1 end]
}
foreach {west east} $remaining {
  lappend lane_groups [list $west $east]
}

# Count the south-edge pins
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[string match xs_* [$bterm getName]] || [string match mf_* [$bterm getName]]} {
    lappend south_pins $bterm
  }
}
set south_pin_pitch 0.096
set south_pin_span [expr {[llength $south_pins] * $south_pin_pitch}]

# Check every region before placing
set row_x0 [snap_near [expr {$core_x0 + $logic_band}] $site_width $core_x0]
set row_span [span_of $buffer_pairs]
set row_x1 [expr {$row_x0 + $row_span}]
set row_height_needed [expr {[height_of [lindex $page_buffers 0]] + $halo}]
set row_limit [expr {$core_x1 - $halo - $south_pin_span}]

set lane_span [span_of $lane_groups]
set lane_x1 [snap_down [expr {$notch_x0 - $halo}] $site_width $core_x0]
set lane_x0 [snap_down [expr {$lane_x1 - $lane_span}] $site_width $core_x0]
set lane_stack [expr {$halo + [height_of [lindex $symbol_tables 0]] + 2 * $halo \
  + [height_of [dict get $length_of [[lindex $symbol_tables 0] getName]]] + $halo}]

set misfits {}
if {$row_x1 + $halo > $row_limit} {
  lappend misfits [format "buffer row ends at %.2f um, beyond %.2f um left for %d south pins" \
    $row_x1 $row_limit [llength $south_pins]]
}
if {$row_height_needed > $notch_y0 - $core_y0} {
  lappend misfits [format "buffer row needs %.2f um of the lower half's %.2f um" \
    $row_height_needed [expr {$notch_y0 - $core_y0}]]
}
if {$lane_x0 < $core_x0 + $logic_band} {
  lappend misfits [format "symbol lanes need %.2f um of the SRAM leg's %.2f um" \
    $lane_span [expr {$lane_x1 - $core_x0 - $logic_band}]]
}
if {$lane_stack > $core_y1 - $notch_y0} {
  lappend misfits [format "symbol lanes need %.2f um of the upper half's %.2f um" \
    $lane_stack [expr {$core_y1 - $notch_y0}]]
}
foreach misfit $misfits {
  puts "Misfit: $misfit"
}
if {[llength $misfits]} {
  utl::error FLW 4 "[llength $misfits] macro regions do not fit; no macro was placed."
}
puts [format "Buffer row          %8.2f to %8.2f um (bend at %.2f um)" $row_x0 $row_x1 $notch_x0]
puts [format "Symbol lanes        %8.2f to %8.2f um" $lane_x0 [expr {$lane_x0 + $lane_span}]]

# Place the macros
# Macro origins sit on a 2.16 um grid in y so that the M4 pins fall on M4
# tracks, and on the site grid in x.
set macro_y_grid 2.16

proc place_ram {inst x y orient} {
  global site_width core_x0 macro_y_grid dbu
  set x [snap_up $x $site_width $core_x0]
  set y [snap_down $y $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "  %-16s %-4s at (%8.3f, %8.3f)  %s" [[$inst getMaster] getName] $orient $x $y [$inst getName]]
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

proc place_groups {groups x y} {
  global halo channel
  foreach group $groups {
    if {[llength $group] == 1} {
      set x [expr {[place_ram [lindex $group 0] $x $y MY] + $channel + 2 * $halo}]
      continue
    }
    lassign $group west east
    set x [expr {[place_ram $west $x $y MY] + $channel}]
    set x [expr {[place_ram $east $x $y R0] + 2 * $halo}]
  }
  return [expr {$x - 2 * $halo}]
}

puts "Buffer row:"
set row_x1 [place_groups $buffer_pairs $row_x0 $core_y0]

puts "Symbol lanes:"
set lane_y [expr {$core_y1 - [height_of [lindex $symbol_tables 0]]}]
place_groups $lane_groups $lane_x0 $lane_y

# Hang each length table below its symbol table, pin edges aligned
# A mirrored table is snapped west, so its pins never reach into the channel.
foreach symbol $symbol_tables {
  set length [dict get $length_of [$symbol getName]]
  set symbol_box [$symbol getBBox]
  set orient [$symbol getOrient]
  set y [expr {[$symbol_box yMin] / double($dbu) - 2 * $halo - [height_of $length]}]
  if {$orient eq "MY"} {
    set x [snap_down [expr {[$symbol_box xMax] / double($dbu) - [width_of $length]}] $site_width $core_x0]
  } else {
    set x [expr {[$symbol_box xMin] / double($dbu)}]
  }
  place_ram $length $x $y $orient
}

# Keep rows out of the halos
# Slivers beside the notch may fall between two M9 straps and get no supply
# stack, so rows shorter than 5 um are dropped too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5.0

# Clear the rows between the macros of each macro row
# The power grid runs the M8 straps over the SRAM pins from macro to macro
# across these gaps, so that an SRAM draws on the bump sites over its
# neighbours. A rail's stack in a gap would cross the other net's straps,
# so the pin channels carry routing only.
set macro_rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend macro_rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
}
set gaps {}
dict for {span spans} $macro_rows {
  lassign $span y0 y1
  set spans [lsort -integer -index 0 $spans]
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    lappend gaps [list [lindex $west 1] [expr {$y0 - [to_dbu $halo]}] [lindex $east 0] [expr {$y1 + [to_dbu $halo]}]]
  }
}
set cleared 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr cleared
      break
    }
  }
}
puts "Rows cleared from [llength $gaps] macro gaps: $cleared"

# Place the pins
# Each bus is laid out from bit 0 upwards, and neighbouring pins alternate
# between the two layers of their edge.
proc ports_like {patterns} {
  global block
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 5 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

proc place_pin_row {names edge from to layers} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] \
        -pin_size [list 0.2 [pin_width $layer]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] \
        -pin_size [list [pin_width $layer] 0.2] -force_to_die_boundary
    }
    incr index
  }
  return $pitch
}

proc pin_width {layer_name} {
  global tech dbu
  return [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
}

set west_layers {M4 M6}
set south_layers {M5 M7}
set mid_height [expr {$die_height / 2.0}]
set corner_gap 2.0
set clock_gap 1.0

set west_lower [ports_like {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* \
  rst_reg_n rst_core_n scan_en test_mode scan_in* scan_out*}]
set west_clocks [ports_like {clk_reg clk_core}]
set west_upper [ports_like {ing_valid ing_ready ing_kind* ing_last ing_data*}]

set south_order {}
for {set lane 0} {$lane < 32} {incr lane} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_order "xs_data\[[expr {8 * $lane + $bit}]\]"
  }
  lappend south_order "xs_keep\[$lane\]" "xs_end\[$lane\]"
}
lappend south_order xs_page_end xs_valid xs_ready
lappend south_order {*}[ports_like {mf_data* mf_count*}] mf_page_end mf_valid mf_ready

set placed [concat $west_lower $west_clocks $west_upper $south_order]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 6 "Port [$bterm getName] has no place on an edge."
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 7 "A port is listed twice in the pin order."
}

set pitch [place_pin_row $west_lower west $corner_gap [expr {$mid_height - 2 * $clock_gap}] $west_layers]
puts [format "West, lower half    %4d pins at %.3f um" [llength $west_lower] $pitch]
place_pin_row $west_clocks west [expr {$mid_height - $clock_gap}] [expr {$mid_height + $clock_gap}] $west_layers
puts [format "West, clocks        %4d pins at mid-height %.3f um" [llength $west_clocks] $mid_height]
set pitch [place_pin_row $west_upper west [expr {$mid_height + 2 * $clock_gap}] [expr {$die_height - $corner_gap}] $west_layers]
puts [format "West, upper half    %4d pins at %.3f um" [llength $west_upper] $pitch]

set south_x0 [expr {$row_x1 + $halo}]
set south_x1 [expr {$die_width - $corner_gap}]
set pitch [place_pin_row $south_order south $south_x0 $south_x1 $south_layers]
puts [format "South               %4d pins at %.3f um from %.2f to %.2f um" \
  [llength $south_order] $pitch $south_x0 $south_x1]

write_db $::env(BUILD_DIR)/2_floorplan.odb
