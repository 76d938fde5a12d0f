# Detailed routing

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/5_1_grt.odb

# The thread count is fixed, so that a rerun gives the same wires.
set_thread_count 8
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build/5_route.odb
