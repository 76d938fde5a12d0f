# Floorplan of dce

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/1_synth.odb

# die and core
# Core sized from the synthesis at COMPARE_SLOTS = 6 (36,011 cells), at 50% utilization and
# about 2:1 wide:
#   standard cells after synthesis                          4,206 um2
#   scan flops, 3,971 x (SDFHx1 - DFFHQNx1 = 0.073 um2)       +290 um2
#   clock tree and timing repair, 20%                         +841 um2
#   hold buffers, about 2,500 macro inputs x 3 x 0.073 um2    +550 um2
#   taps and end caps                                         +191 um2
#   macros                                                 11,142 um2
#   total                                                  17,220 um2, so a core of 34,440 um2
# We take 263.52 x 131.76 um (34,722 um2). Both sides are multiples of 2.16 um, a whole number of
# rows (0.27 um) and of M4 tracks (0.048 um).
set core_width 263.52
set core_height 131.76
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
