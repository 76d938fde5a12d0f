# Floorplan of the compact derivative

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/1_synth.odb

# die and core
# Revision A's as-built area of 16,530 um2 at about 65% utilization gives a core of about 25,400 um2,
# and the macros need a wide one (between 2:1 and 2.2:1). We take 231.12 x 110.16 um (25,460 um2,
# 64.9%, 2.10:1). The height is a multiple of 2.16 um, so a whole number of rows and M4 tracks, and
# the width one of 0.432 um, so whole sites and M5 tracks. The die with its 2.16 um ring is
# 235.44 x 114.48 um (26,953 um2), under the 27,000 um2 goal.
set core_width 231.12
set core_height 110.16
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

source $scripts/macro_place.tcl
source $scripts/pin_place.tcl
source $scripts/tapcell.tcl
source $scripts/scan_swap.tcl
source $scripts/pdn.tcl

check_macros
check_supply_pins
check_endpoints
report_design_area
write_db $build/2_floorplan.odb
