# Nets that revision A1 touched: slew and slack at every pin, load, at both corners

source $::env(FLOW_SCRIPTS)/load.tcl
# REPORT_STEM reads another database with the same nets, such as revision A's, for comparison.
set stem [expr {[info exists ::env(REPORT_STEM)] ? $::env(REPORT_STEM) : "$build/6_a1"}]
load_stage $stem.odb
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
set ::clock_tree_built 1
read_constraints

set names [split [string trim [read [open $build/reports/eco_a1_nets.txt]]] \n]
if {![llength $names]} {
  error "no touched nets listed"
}

# Slew is the worst of both corners, setup slack is the slow corner's and hold the fast one's.
puts [format "%-26s %-36s %-6s %9s %9s %9s" net pin dir "slew ps" "setup ps" "hold ps"]
set worst_slew 0
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts [format "%-26s not in this database" $name]
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "%-26s %-36s %-6s %9.1f %9.1f %9.1f" $name [get_full_name $pin] \
      [get_property $pin direction] $slew $setup $hold]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$setup ne "INF"} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {$hold ne "INF"} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
}
puts [format "touched nets: %d, worst slew %.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [llength $names] $worst_slew $worst_setup $worst_hold]

foreach name $names {
  if {[get_nets -quiet $name] ne ""} {
    report_net -corner slow $name
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
