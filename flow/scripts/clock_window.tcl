# Skew window between the clock pins: the worst hold and setup slack of the register-to-register
# crossings from core_clk to cfg_clk and from cfg_clk to core_clk, in one mode at one corner.
#   HANDOFF_CORNERS: the one corner (SS, TT or FF); with several loaded, cfg_clk, a generated
#     clock, would take the slow corner's latency at the fast one.
#   HANDOFF_ODB: the database; WINDOW_SPEF: its parasitics; WINDOW_SDC: the mode's constraints,
#     read as sign-off reads them (SIGNOFF_MODE set); WINDOW_OUT: CSV rows, appended.
# Port paths are left out: the port budgets count from each clock's own registers, so they do not
# bound the skew between the pins. A net without parasitics or constraints that warn stop the
# session; a direction without a crossing is written as "none".

set corner $::env(HANDOFF_CORNERS)
if {[llength $corner] != 1} {
  error "clock_window: one corner a session, not '$corner'"
}
source $::env(FLOW_SCRIPTS)/handoff_libs.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(WINDOW_SPEF)

set ::clock_tree_built 1
read_sdc_checked $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# Every net with a load must carry parasitics. Drivers with no load (the tree's dummy loads,
# unread inputs, outputs left open) have none and are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated names partial]} {
  error "clock_window: unparsed annotation report: [string range $annotation 0 200]"
}
set names [string trim $names]
if {[llength $names] != $unannotated} {
  error "clock_window: $unannotated unannotated drivers reported, [llength $names] names read"
}
set loaded {}
foreach name $names {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    # a port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    error "clock_window: unannotated driver $name found in neither pins nor ports"
  }
  # an output pin left unconnected gives the null object
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$partial || [llength $loaded]} {
  error "clock_window: [llength $loaded] loaded drivers and $partial partly without parasitics in\
    $::env(WINDOW_SPEF): [lrange $loaded 0 9]"
}
puts "clock_window: every loaded net annotated; [llength $names] drivers without a load have none"

# The worst slack from one clock's registers to the other's, and the number of endpoints.
proc crossing {check from to} {
  set paths [find_timing_paths -path_delay $check -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set endpoints 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    incr endpoints
    if {$worst eq ""} {
      set worst [list [format %.1f [get_property $path slack]] [get_full_name $start] [get_full_name $end]]
    }
  }
  if {$worst eq ""} {
    # In scan shift the flops take their scan inputs, so a direction may have no crossing left;
    # the summary accepts that only in shift.
    return [list none - - 0]
  }
  return [concat $worst $endpoints]
}

set out [open $::env(WINDOW_OUT) a]
foreach {check delay} {hold min setup max} {
  foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    lassign [crossing $delay $from $to] slack start end endpoints
    puts $out [join [list $::env(WINDOW_LEVEL) $::env(SIGNOFF_MODE) $corner $check $from $to $slack $start $end \
      $endpoints] ,]
    puts "clock_window $::env(WINDOW_LEVEL) $::env(SIGNOFF_MODE) $corner $check $from -> $to: slack $slack ps\
      ($endpoints endpoints), $start -> $end"
  }
}
close $out
