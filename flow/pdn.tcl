# Power grid

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]

# Insert taps and end caps
# Taps alternate between rows 25 um apart, so no cell is more than about
# 13 um from a tap along either well. Every row segment beside a macro gets
# an end cap at each end, which also serves as its tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the drop analysis of later
# stages. The figures are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Build the core grid
# Rails follow the rows on M1 and M2 and are stacked straight up to the M9
# straps. The M8 straps and their M9 crossings form a second grid, because a
# stack from M2 to M9 is only made inside one grid where an M8 strap of the
# same net lies on its path. Stacks are kept to two cuts across, so that
# they take few M3 to M7 tracks.
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.0 -spacing 2.24 -pitch 6.48 -offset 1.0
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid mesh -layer M9 -width 1.0 -spacing 2.24 -pitch 6.48 -offset 1.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins
# Their M4 pins run east to west, so they are stacked up to the M9 straps
# that cross them. The M9 pitch of 6.48 um puts a full strap of each net over
# the narrowest macro (8.36 um).
set ram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name ram -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

pdngen

# Check that every supply shape and pin is reached
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
