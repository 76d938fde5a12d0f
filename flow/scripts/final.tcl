# Fill and the final database

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/5_2_repair.odb
set block [ord::get_db_block]

# Fill cells carry only the rails, so they go in after routing. Decap cells would bring M1 shapes
# beside the wires. Each gap takes fill of its neighbours' Vt.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supply_pins 1

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
read_constraints
set report_stage 6_final
source $scripts/reports.tcl
report_clock_skew
