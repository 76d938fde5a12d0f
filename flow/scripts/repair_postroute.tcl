# Post-route repair on the routed database, one mode a session

source $::env(FLOW_SCRIPTS)/load.tcl
set mode $::env(REPAIR_MODE)
set source_db $::env(REPAIR_FROM)
set target_db $::env(REPAIR_TO)
load_stage $source_db
set block [ord::get_db_block]
set_thread_count 8

# What each cell is and where it stands, so that the nets of new, resized and moved cells can be
# routed again afterwards
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set states_before [cell_states]
set nets_before {}
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [cell_nets $inst]
}

# Parasitics of the routed wires come from a session of their own, since extraction rewrites the
# wires and the router then takes every net for unrouted.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_constraints
set_max_fanout 24 [current_design]
proc slack_summary {label} {
  set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "post-route repair, $::mode, $label: setup $setup ps, hold $hold ps, slew $slew, capacitance $cap"
}
slack_summary before

# Repair at both corners on the extracted wires. The spares keep their places. The margins are
# the smallest that still leave for the difference between this extraction and sign-off's.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spares $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_utilization 70
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells changed go, so that the router joins them again.
set states_after [cell_states]
set changed_nets {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    foreach net [cell_nets [$block findInst $name]] {
      dict set changed_nets $net 1
    }
  }
}
dict for {name nets} $nets_before {
  if {![dict exists $states_after $name]} {
    foreach net $nets {
      dict set changed_nets $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added [expr {[dict size $states_after] - [llength [lmap name [dict keys $states_after] {
  if {[dict exists $states_before $name]} {set name} else {continue}}]]}]
puts "post-route repair, $mode: $added cells added, [dict size $changed_nets] nets changed, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $build/reports/5_2_${mode}_congestion.rpt
global_connect
if {$rerouted} {
  detailed_route -output_drc $build/reports/5_2_${mode}_drc.rpt -drc_report_iter_step 10 -verbose 1
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $target_db
