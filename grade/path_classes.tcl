# Setup endpoints of a stage at the slow corner, for the grade's path-class table
#   PATHS_DB: database; PATHS_SPEF: its extraction, else the estimate PATHS_ESTIMATE
#   (global_routing unless given, or placement);
#   PATHS_SLACK_MAX: endpoints with less slack than this (ps) are listed, 0 unless given;
#   PATHS_OUT: JSON of the worst path to each listed endpoint; PATHS_SUMMARY: totals

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(PATHS_DB)
# The constraints time the ports against the built tree, so a database without one gives no sense.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {!$tree_cells} {
  error "path_classes: $::env(PATHS_DB) has no clock tree; classes are taken from the clock-tree stage on"
}
set ::clock_tree_built 1
proc parasitics {} {
  if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
  } else {
    set estimate [expr {[info exists ::env(PATHS_ESTIMATE)] ? $::env(PATHS_ESTIMATE) : "global_routing"}]
    if {$estimate eq "placement"} {
      # as the clock-tree stage estimates its clock wires
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -$estimate
  }
}
parasitics
read_constraints
parasitics
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]
set slack_max_time $slack_max
report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max_time -format json -fields {input_pin fanout} > $::env(PATHS_OUT)
set summary [open $::env(PATHS_SUMMARY) w]
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set listed [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_max_time]]
puts $summary "setup_slow wns_ps [ps [sta::worst_slack_cmd max]] tns_ps [ps [sta::total_negative_slack_cmd max]] endpoints $listed slack_max_ps $slack_max"
puts $summary "hold_fast wns_ps [ps [sta::worst_slack_cmd min]] tns_ps [ps [sta::total_negative_slack_cmd min]]"
close $summary
