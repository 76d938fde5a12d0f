# Global routing

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/4_cts.odb
set block [ord::get_db_block]

global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# Repair with the routed lengths, then route the changed nets again. The spares keep their places.
# Extracted wires cost the SRAM input paths up to 9 ps of setup against the estimate here, and
# the long select nets of the crossbar up to 60 ps of slew, hence the margins (fanout limit as at
# the clock-tree stage). Hold on a scan input came out 14 ps worse after extraction (run route-3),
# hence 15 ps there. Hold repair stops where a delay cell would take setup below its margin.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spares $inst
  }
}
global_route -start_incremental
set_max_fanout 24 [current_design]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15 -setup_margin 10 -max_utilization 70
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion.rpt
global_connect
estimate_parasitics -global_routing
set report_stage 5_1_grt
source $scripts/reports.tcl
report_clock_skew
write_db $build/5_1_grt.odb
