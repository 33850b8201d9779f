# Detailed routing of an ECO round
#
# The session reads the round's database alone, with no timing libraries,
# because holding the routed nets disconnects their pins for the length of
# the router's run (below). eco/extract.tcl then extracts and times the
# routed round in a session of its own.

set round $::env(ECO_ROUND)
set output $::env(ECO_OUTPUT)
read_db $output.global.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Route every signal net again, on request
# By default a round routes only the nets that it changed, with every other
# net held as it was routed (below). ECO_ROUTE_ALL = 1 instead takes the
# wires off every signal and clock net and routes the whole block globally
# and in detail, as the flow's routing stage does. Cells, places, the clock
# tree's cells and the power grid stay as they are. A full routing of this
# block takes about two and a half hours at eight threads.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
proc count_unrouted {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}
if {$route_all && [count_unrouted $block] > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Wires taken off $destroyed nets; the block is routed again"
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $output.congestion_all.rpt -verbose
}

# Route the nets of pins without an access point again
# An earlier attempt of the router may have stopped with DRT-1231 on these
# pins. Each such net loses its wires and is routed globally again, and the
# router starts from the round's database once more.
set reroute_file $output.reroute
if {!$route_all && [file exists $reroute_file]} {
  set file [open $reroute_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 82 "Net $name of $reroute_file is not in the round's database."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Reconnecting a pin marks the net for the incremental global route.
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    puts "Net $name routed again from its global route"
  }
  global_route -end_incremental
}

# Count the nets left without wires
set unrouted [count_unrouted $block]
puts "Nets without wires before detailed routing: $unrouted"

# Hold every routed net as fixed shapes
# The detailed router, given a routed database, checks every existing wire
# again and reroutes wherever it finds a violation: on this block's routed
# base it found 1,777 metal spacing violations on M1 and M2 in its first
# pass, with nothing changed, and worked for hours. Here each routed net
# without a port hands its wires, as shapes, to a special net of its own
# (eco_held_<id>) that the router treats as fixed, its wire is detached and
# its guides are kept aside, and its cell pins are disconnected for the
# router's run, so that they stand as pins of no net. A net with a port
# keeps the port alone, which the router skips as a net of one pin. The
# router then routes only the nets without wires and keeps clear of every
# held shape. Afterwards each held net gets back its pins, its own wire and
# its guides, and the special nets are destroyed.
#
# A held wire cannot move. When the router ends with a violation against a
# held net's shapes (a trial round ended with two M2 shorts at new buffers
# whose pins lay under held M2 wires), that net is routed again in the next
# attempt (below).
set held {}

proc hold_routed_nets {block} {
  global held
  set shapes 0
  set guides_kept 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set holder [odb::dbNet_create $block "eco_held_[$net getId]"]
    if {$holder eq "NULL"} {
      utl::error FLW 87 "Net eco_held_[$net getId] already exists; net [$net getName] cannot be held."
    }
    $holder setSpecial
    set swire [odb::dbSWire_create $holder ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    incr guides_kept [llength $guides]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend held [list $net $wire $holder $guides $iterms]
  }
  puts "Held [llength $held] routed nets as $shapes fixed shapes ($guides_kept guides kept aside)"
}

proc release_held_nets {} {
  global held
  foreach entry $held {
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
  puts "Released [llength $held] held nets with their pins, wires and guides"
  set held {}
}

# Route in detail
# A round that changed nothing skips the router. On DRT-1231 the nets of the
# named pins are added to the reroute list, and the session ends with exit
# code 3, so that the stage starts it again.
if {$unrouted > 0} {
  if {!$route_all} {
    hold_routed_nets $block
  }
  # With the held nets fixed, what the router has not cleared in ten passes
  # needs a held net routed again (below), not more passes: in the trial
  # round the last two shorts stood from the fifth pass on.
  set end_iter [expr {$route_all ? 64 : 10}]
  set_thread_count $::env(NUM_CORES)
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $output.drc.rpt \
      -output_maze $output.maze.log \
      -droute_end_iter $end_iter \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error $message
    }
    # A full routing starts from the same state each time, so a new attempt
    # would stop in the same place.
    if {$route_all} {
      utl::error FLW 84 "Detailed routing of the whole block stopped with DRT-1231 ($message)."
    }
    release_held_nets
    set file [open $reroute_file a]
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $file [$net getName]
      puts "Router stopped: no access point at $pin, net [$net getName] is routed again in the next attempt"
    }
    close $file
    exit 3
  }
  # Route the held nets of the last violations again
  # A violation against a held net's shapes may need that net to move. The
  # net is added to the reroute list, and the session ends with exit code 3,
  # so that the stage starts it again with that net routed as well. Once no
  # held net is left in the violations, any violation fails the stage.
  set file [open $output.drc.rpt]
  set report [read $file]
  close $file
  set violations [regexp -all {violation type:} $report]
  set blocking {}
  foreach {match id} [regexp -all -inline {eco_held_([0-9]+)} $report] {
    lappend blocking [[odb::dbNet_getNet $block $id] getName]
  }
  set blocking [lsort -unique $blocking]
  release_held_nets
  if {$violations > 0 && [llength $blocking] && !$route_all} {
    set file [open $reroute_file a]
    foreach name $blocking {
      puts $file $name
      puts "Router left a violation against held net $name; it is routed again in the next attempt"
    }
    close $file
    exit 3
  }
  if {$violations > 0} {
    utl::error FLW 83 "Detailed routing ended with $violations violations ($output.drc.rpt)."
  }
  puts "Detailed routing ended with no violation"
}

# Every net of two pins or more has wires again
set unrouted [count_unrouted $block]
if {$unrouted > 0} {
  utl::error FLW 88 "$unrouted nets have no wires after detailed routing."
}
check_antennas -report_file $output.antennas.rpt

# Save the round
write_db $output.odb
write_def $output.def
write_verilog $output.v
