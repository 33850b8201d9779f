# Holding routed nets as fixed shapes for a router run
#
# hold_net gives a routed net's wires, as shapes, to a special net of its
# own (eco_held_<id>) that the detailed router treats as fixed, detaches the
# net's wire, sets its guides aside and disconnects its cell pins, so that
# they stand as pins of no net. A port keeps its net, which the router then
# skips as a net of one pin. release_nets gives each held net back its pins,
# its own wire object and its guides, and destroys the special nets. Used
# by eco/route.tcl and eco/route_check.tcl.

# The shapes of a wire
# Each item is {via VIA X Y x1 y1 x2 y2 LAYERS} or {wire LAYER 0 0 x1 y1 x2
# y2 LAYERS}, with the metal layers that the shape lies on. The iterator
# reuses one shape object, so everything is read while it points at the
# shape.
proc wire_boxes {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] x y
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend boxes [list via $via $x $y {*}$box $layers]
      } else {
        set layer [$shape getTechLayer]
        lappend boxes [list wire $layer 0 0 {*}$box [list [$layer getName]]]
      }
    }
  }
  return $boxes
}

# Hold one routed net; returns its entry for release_nets
proc hold_net {block net boxes} {
  set holder [odb::dbNet_create $block "eco_held_[$net getId]"]
  if {$holder eq "NULL"} {
    utl::error FLW 87 "Net eco_held_[$net getId] already exists; net [$net getName] cannot be held."
  }
  $holder setSpecial
  set swire [odb::dbSWire_create $holder ROUTED]
  foreach item $boxes {
    lassign $item kind object x y x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    odb::dbGuide_destroy $guide
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  return [list $net $wire $holder $guides $iterms]
}

# Give held nets back their pins, wires and guides
proc release_nets {entries} {
  foreach entry $entries {
    lassign $entry net wire holder guides iterms
    odb::dbNet_destroy $holder
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
    }
  }
}

# Names of the original nets of the held nets in a router's report
proc held_nets_in_report {block report} {
  set names {}
  foreach {match id} [regexp -all -inline {eco_held_([0-9]+)} $report] {
    lappend names [[odb::dbNet_getNet $block $id] getName]
  }
  return [lsort -unique $names]
}
