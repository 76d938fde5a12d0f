# Floorplan of dce

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/1_synth.odb

# die and core
# Core sized from the first synthesis (30,022 cells), at 50% utilization and about 2:1 wide:
#   standard cells after synthesis                          3,492 um2
#   scan flops, 3,511 x (SDFHx1 - DFFHQNx1 = 0.073 um2)       +256 um2
#   clock tree and timing repair, 20%                         +750 um2
#   hold buffers, about 2,500 macro inputs x 3 x 0.073 um2    +550 um2
#   taps and end caps                                         +230 um2
#   macros                                                 11,142 um2
#   total                                                  16,420 um2, so a core of 32,840 um2
# We take 259.2 x 129.6 um (33,592 um2). Both sides are multiples of 2.16 um, a whole number of
# rows (0.27 um) and of M4 tracks (0.048 um).
set core_width 259.2
set core_height 129.6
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
