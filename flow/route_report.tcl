# Routed design report

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(BUILD_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report.tcl]

# Report with extracted wires
# Extraction drops the router's patches, so this stage never writes the
# database back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
write_spef $::env(BUILD_DIR)/7_route.spef

# Save a picture of the routed layout
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(BUILD_DIR)/7_route.png
