# Global routing

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/4_cts.odb
set block [ord::get_db_block]

# Macros whose pins miss the M4 tracks
# The north row of history banks stands flush with the core top, which leaves their pins 16 nm
# off the M4 tracks, and the router then reaches none of them. Such a macro moves onto the
# tracks, away from its core edge, and the power grid is built again for its new vias.
set core [$block getCoreArea]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set moved {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
  if {$offset} {
    lassign [$inst getLocation] x y
    set y [expr {[[$inst getBBox] yMax] == [$core yMax] ? $y - $offset : $y + $track_step - $offset}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  puts "global route: [llength $moved] macros moved onto the M4 tracks: $moved"
  pdngen -ripup
  source $scripts/pdn.tcl
  check_macros
  check_supply_pins 1
}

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
