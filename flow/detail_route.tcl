# Detailed routing

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(BUILD_DIR)/7_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill the rows before routing
# Decap cells carry M1 obstructions, so the router must see them, or wires
# placed beside their sites break spacing once they are filled.
# Each threshold voltage's rows take fill of their own implant.
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
set_thread_count $::env(NUM_CORES)
detailed_route \
  -output_drc $::env(BUILD_DIR)/7_route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/7_route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# Check antennas
# The technology LEF has no antenna rules, so there is nothing for
# repair_antennas to act on, and the check is kept to show it.
check_antennas -report_file $::env(BUILD_DIR)/7_route_antennas.rpt

# Save the routed design
write_db $::env(BUILD_DIR)/7_route.odb
write_def $::env(BUILD_DIR)/7_route.def
write_verilog $::env(BUILD_DIR)/7_route.v
