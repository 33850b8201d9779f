# Extraction and timing of a routed ECO round
#
# Runs after eco/route.tcl, in a session of its own, on the database that
# the router wrote.

set round $::env(ECO_ROUND)
set output $::env(ECO_OUTPUT)
source [file join [file dirname [info script]] timing.tcl]
read_design $output.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
annotate $output.spef
report_timing "Round $round routed"
source [file join [file dirname [info script]] .. flow report.tcl]
report_stage "eco_round$round"
