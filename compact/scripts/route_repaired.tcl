# Detailed route of a repaired design in a session of its own: the nets without wires, or with
# ROUTE_WHOLE=1 every signal net after its wire is removed

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(ROUTE_FROM)
set block [ord::get_db_block]
set_thread_count 8

if {$::env(ROUTE_WHOLE)} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route: the wires of all $removed signal and clock nets go; the router routes them again"
}

set report $::env(ROUTE_REPORT)
file delete -force $report
detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1
if {![file exists $report]} {
  error "the router wrote no violation report $report"
}
set handle [open $report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
if {$violations} {
  error "$violations routing violations remain, see $report"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(ROUTE_TO)
