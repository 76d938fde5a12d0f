# Detailed placement and setup repair

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/3_1_global.odb

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply_pins 1

estimate_parasitics -placement
source $scripts/reports.tcl
write_db $build/3_place.odb
