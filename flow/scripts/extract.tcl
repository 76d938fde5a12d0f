# Parasitics of a routed database, and its timing reports

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(EXTRACT_FROM)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}

set ::clock_tree_built 1
read_constraints
set report_stage $::env(EXTRACT_STAGE)
source $scripts/reports.tcl
