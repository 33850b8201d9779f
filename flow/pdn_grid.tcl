# Core grid and macro grids

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Build the rails, the M9 straps and their stacks
# Rails follow the rows on M1 and M2 and are stacked up to every M9 strap of
# their net that crosses them. pdngen makes a stack only where no other
# shape of the grid lies in its path, so the M8 straps are drawn after it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 2.24 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Reach the SRAM supply pins
# Their M4 pins run east to west, so they are stacked up to the M9 straps
# that cross them, four cuts wide, because an SRAM draws several milliamperes
# through its pins and M7 allows pads of 0.64 um at most. The M9 pitch of 6.48 um
# puts a full strap of each net over the narrowest macro (8.36 um).
set ram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name ram -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen

# Remove pdngen's M8 channel straps
# pdngen bridges M9 straps on M8 with 1.2 um straps where taps block some
# stacks. Such a strap covers rails of both nets, so it shorted the other
# net's stacks (VDD to VSS at 6.400, 4.050 um). The M8 straps drawn below
# do the same work on one net each. Their V8 arrays go with them.
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
          continue
        }
        set bottom_box ""
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq [$via getBottomLayer]} {
            set bottom_box $via_box
          }
        }
        if {$bottom_box ne "" && [$bottom_box yMax] - [$bottom_box yMin] > round(0.2 * $dbu)} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdngen M8 shapes removed: $removed"

# Collect the supply shapes of each net
proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# Lay an M8 strap over every rail and every SRAM supply pin
# Each strap lies on a shape of its own net and joins the stacks that rise
# through it, so M8 spreads current sideways without blocking a stack of
# the other net. Rails are 0.27 um apart, which leaves 0.07 um between
# straps of 0.2 um; SRAM pins are 0.384 um apart and take 0.3 um.
set rail_half [expr {round(0.1 * $dbu)}]
set pin_half [expr {round(0.15 * $dbu)}]
set m8_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  foreach box [supply_boxes $net $m2] {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    odb::dbSBox_create $wire $m8 $x0 [expr {$y - $rail_half}] $x1 [expr {$y + $rail_half}] STRIPE
    incr m8_count
  }
  set pin_spans [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set width [expr {[$inst_box xMax] - [$inst_box xMin]}]
    foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} {
          continue
        }
        switch [$inst getOrient] {
          R0 {
            set x0 [expr {[$inst_box xMin] + [$geometry xMin]}]
            set x1 [expr {[$inst_box xMin] + [$geometry xMax]}]
          }
          MY {
            set x0 [expr {[$inst_box xMin] + $width - [$geometry xMax]}]
            set x1 [expr {[$inst_box xMin] + $width - [$geometry xMin]}]
          }
          default {
            utl::error FLW 70 "SRAM [$inst getName] has orientation [$inst getOrient]."
          }
        }
        set y [expr {[$inst_box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        if {[dict exists $pin_spans $y]} {
          lassign [dict get $pin_spans $y] other_x0 other_x1
          set x0 [expr {min($x0, $other_x0)}]
          set x1 [expr {max($x1, $other_x1)}]
        }
        dict set pin_spans $y [list $x0 $x1]
      }
    }
  }

  # Run each pin strap across its whole macro row
  # The macros of a row share their pin heights, and the floorplan keeps
  # rows out of the gaps between them, so one strap joins the pins of a
  # height from the first macro to the last.
  dict for {y span} $pin_spans {
    lassign $span x0 x1
    odb::dbSBox_create $wire $m8 $x0 [expr {$y - $pin_half}] $x1 [expr {$y + $pin_half}] STRIPE
    incr m8_count
  }
}
puts "M8 straps: $m8_count"

# Widen the M9 straps and join them to the M8 straps
# M9 reads 0.4 ohm a square, so a 1 um strap dropped most of the supply
# between the bump rows. Each strap is widened to at most 1.98 um, under
# the deck's 2 um limit, as far as it keeps 1.04 um from the other net's
# straps (wide M9 needs 1 um) and 0.1 um from other straps of its own net,
# which pdngen adds where it bridges a channel. V8 cuts at the deck's
# 0.097 um pitch join the widened parts to every M8 strap beneath, and keep
# 0.06 um clear of the stacks under the original 1 um strap. The cuts sit
# on one grid for the whole block, so straps drawn twice over one rail give
# the same cuts, and each is placed once.
set strap_half [expr {round(0.99 * $dbu)}]
set core_half [expr {round(0.5 * $dbu)}]
set core_clearance [expr {round(0.06 * $dbu)}]
set other_net_spacing [expr {round(1.04 * $dbu)}]
set own_net_spacing [expr {round(0.1 * $dbu)}]
set cut_pitch [expr {round(0.097 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set cut_enclosure [expr {round(0.02 * $dbu)}]
set via89 [$tech findVia VIA89]

set straps {}
foreach net_name {VDD VSS} {
  foreach box [supply_boxes [$block findNet $net_name] $m9] {
    lappend straps [list $net_name {*}$box]
  }
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m9} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set widened 0
set cuts 0
set placed_cuts [dict create]
foreach strap $straps {
  lassign $strap net_name x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set wide_x0 [expr {min($x0, $x - $strap_half)}]
  set wide_x1 [expr {max($x1, $x + $strap_half)}]
  foreach other $straps {
    lassign $other other_net ox0 oy0 ox1 oy1
    if {$other eq $strap || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set spacing [expr {$other_net eq $net_name ? $own_net_spacing : $other_net_spacing}]
    if {$ox1 <= $x0} {
      set wide_x0 [expr {max($wide_x0, min($x0, $ox1 + $spacing))}]
    } elseif {$ox0 >= $x1} {
      set wide_x1 [expr {min($wide_x1, max($x1, $ox0 - $spacing))}]
    }
  }
  foreach obstruction $obstructions {
    lassign $obstruction ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$ox1 <= $x0} {
      set wide_x0 [expr {max($wide_x0, min($x0, $ox1 + $other_net_spacing))}]
    } elseif {$ox0 >= $x1} {
      set wide_x1 [expr {min($wide_x1, max($x1, $ox0 - $other_net_spacing))}]
    }
  }
  if {$wide_x0 == $x0 && $wide_x1 == $x1} {
    continue
  }
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $m9 $wide_x0 $y0 $wide_x1 $y1 STRIPE
  incr widened
  foreach m8_box [supply_boxes $net $m8] {
    lassign $m8_box mx0 my0 mx1 my1
    if {$my1 <= $y0 || $my0 >= $y1 || $mx1 <= $wide_x0 || $mx0 >= $wide_x1} {
      continue
    }
    set y [expr {($my0 + $my1) / 2}]

    # Skip a rail too near the strap's end
    # pdngen ends some straps short of the core edge, and a cut that
    # overhangs the end leaves M9 steps shorter than the deck's 40 nm edge.
    if {$y - $cut_half - $cut_enclosure < $y0 || $y + $cut_half + $cut_enclosure > $y1} {
      continue
    }
    foreach {fx0 fx1} [list $wide_x0 [expr {$x0 - $core_clearance}] [expr {$x1 + $core_clearance}] $wide_x1] {
      set fx0 [expr {max($fx0, $mx0)}]
      set fx1 [expr {min($fx1, $mx1)}]
      set first [expr {(($fx0 + $cut_half + $cut_pitch - 1) / $cut_pitch) * $cut_pitch}]
      for {set cut_x $first} {$cut_x + $cut_half <= $fx1} {incr cut_x $cut_pitch} {
        if {[dict exists $placed_cuts $cut_x,$y]} {
          continue
        }
        dict set placed_cuts $cut_x,$y 1
        odb::dbSBox_create $wire $via89 $cut_x $y STRIPE
        incr cuts
      }
    }
  }
}
puts "M9 straps widened: $widened, V8 cuts added: $cuts"
