# Floorplan of dce

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/1_synth.odb

# die and core
# The outline is fixed at RTL freeze from the as-built area of the routed design (run route-4):
# 16,530 um2 of cells, taps and macros at 50% utilization gives a core of 33,060 um2, about 2:1
# wide. We take 257.04 x 129.60 um (33,312 um2, 49.6%). Both sides are multiples of 2.16 um, so a
# whole number of rows (0.27 um) and of M4 tracks (0.048 um), and the die with its 2.16 um ring
# is 261.36 x 133.92 um (35,001 um2).
set core_width 257.04
set core_height 129.60
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

source $scripts/macro_place.tcl
set first_pin_placement 1
source $scripts/pin_place.tcl
source $scripts/tapcell.tcl
source $scripts/scan_swap.tcl
source $scripts/pdn.tcl

check_macros
check_supply_pins
check_endpoints
report_design_area
write_db $build/2_floorplan.odb
