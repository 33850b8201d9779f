# Scan flop swap

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "Port scan_en has no net."
}

# Swap every flop for its scan twin
# scan_replace fails on this platform, so each DFFHQNxN is rebuilt as the
# SDFHxN of the same Vt under the same name, with D, CLK and QN moved over
# and SE on scan_en. SI stays open until the chains are stitched after
# global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
      lappend kept "$master_name [$inst getName]"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    utl::error FLW 21 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend supplies [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} [concat $connections $supplies] {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flops for their scan twins."
if {[llength $kept]} {
  foreach entry $kept {
    puts "  not swapped: $entry"
  }
  utl::error FLW 22 "[llength $kept] flops have no scan twin."
}

global_connect

write_db $::env(BUILD_DIR)/4_scan.odb
