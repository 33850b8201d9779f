# Netlist and cell map for the scan simulation

set database $::env(SCAN_DATABASE)
set output $::env(SCAN_OUTPUT)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 80 "$database holds no block."
}

# Sort the masters in use
# A master without signal pins (tap, filler, decap) is left out of the
# netlist, and every LVT or SLVT master gets a module on its RVT model.
set physical {}
set mapped {}
set macros {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set name [$master getName]
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals $mterm
    }
  }
  if {[llength $signals] == 0} {
    lappend physical $name
  } elseif {[$master isBlock]} {
    lappend macros $name
  } elseif {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $name]} {
    lappend mapped [list $name $signals]
  } elseif {![string match *_ASAP7_75t_R $name]} {
    utl::error FLW 81 "No simulation model for master $name."
  }
}
puts "scan-sim: [llength [$block getInsts]] instances, [llength $mapped] masters mapped to RVT, [llength $macros] macro masters, [llength $physical] physical masters left out"

# Write the netlist
write_verilog -remove_cells $physical $output/fsst_engine.v

# Write the cell map
# Flop outputs are delayed by 10 ps because the kit's models have no delay.
# Without it a flop behind a clock gate, whose clock arrives a few delta
# cycles late, would take its neighbour's new value and the chain would lose
# a stage.
set map [open $output/cell_map.v w]
puts $map "// LVT and SLVT cells on RVT models\n"
puts $map "`timescale 1ns/10ps"
foreach entry [lsort -index 0 $mapped] {
  lassign $entry name signals
  set rvt [regsub {_(L|SL)$} $name _R]
  set pins [lmap mterm $signals {$mterm getName}]
  set sequential [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]
  puts $map "\nmodule $name ([join $pins {, }]);"
  foreach mterm $signals {
    puts $map "  [string tolower [$mterm getIoType]] [$mterm getName];"
  }
  set connections {}
  foreach mterm $signals {
    set pin [$mterm getName]
    if {$sequential && [$mterm getIoType] eq "OUTPUT"} {
      puts $map "  wire ${pin}_model;"
      puts $map "  assign #0.01 $pin = ${pin}_model;"
      lappend connections ".$pin (${pin}_model)"
    } else {
      lappend connections ".$pin ($pin)"
    }
  }
  puts $map "  $rvt rvt ([join $connections {, }]);"
  puts $map "endmodule"
}
close $map

# List the macro masters for the model check
set macro_list [open $output/macros.txt w]
puts $macro_list [join $macros \n]
close $macro_list
puts "scan-sim: wrote $output/fsst_engine.v and $output/cell_map.v"
