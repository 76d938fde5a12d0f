# Global placement

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/2_floorplan.odb

# The first pass only finds where the logic wants the pins.
global_placement -skip_io -density 0.60
source $scripts/pin_place.tcl
global_placement -timing_driven -routability_driven -density 0.60
source $scripts/port_flops.tcl

source $scripts/spare_cells.tcl
source $scripts/scan_stitch.tcl

estimate_parasitics -placement
repair_design
global_connect

check_macros
check_supply_pins
check_endpoints
report_design_area
write_db $build/3_1_global.odb
