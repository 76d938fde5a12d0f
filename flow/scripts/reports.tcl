# Reports of a stage, by default the placed design

set reports $build/reports
set stage [expr {[info exists report_stage] ? $report_stage : "3_place"}]
set summary [open $reports/${stage}_summary.txt w]

# timing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
puts $summary "setup wns_ps [ps [sta::worst_slack_cmd max]] tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold wns_ps [ps [sta::worst_slack_cmd min]] tns_ps [ps [sta::total_negative_slack_cmd min]]"

# Endpoints within 100 ps of failing, grouped by the units at the two ends of their worst path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/.+/} $name -> unit]} {
    return $unit
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}
set groups {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 100] {
  set key "[unit_of [[[$path path] start_path] pin]] -> [unit_of [$path pin]]"
  set slack [ps [$path slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0.0]
  }
  lassign [dict get $groups $key] worst count total
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {$total + min($slack, 0)}]]
}
puts $summary "endpoints within 100 ps, by units (worst ps, endpoints, tns ps)"
foreach {key values} [join [lsort -real -index {1 0} [lmap {key values} $groups {list $key $values}]]] {
  lassign $values worst count total
  puts $summary [format "  %-50s %8.1f %6d %10.1f" $key $worst $count $total]
}

# utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match SDFH* $name]} {
    set kind scan_flop
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    set kind other_flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold_buffer
  } elseif {[regexp {^(BUF|HB)} $name] && [[$inst findITerm Y] getNet] ne "NULL"
      && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    set kind clock_buffer
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind logic
  }
  dict incr counts $kind
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set cells 0
set cell_area 0.0
foreach kind [dict keys $counts] {
  if {$kind ni {macro tap fill}} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
set total_area [expr {$cell_area + [dict get $areas macro] + [dict get $areas tap]}]
puts $summary [format "core_um2 %.0f cells %d cell_um2 %.0f macro_um2 %.0f utilization_pct %.1f" \
  $core_area $cells $cell_area [dict get $areas macro] [expr {100 * $total_area / $core_area}]]
foreach kind [lsort [dict keys $counts]] {
  puts $summary [format "  %-12s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}

# Vt share
set vts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vts $vt
  }
}
puts $summary "vt [join [lmap {vt count} $vts {format "%s %d" $vt $count}] { }]"
close $summary
puts [read [open $reports/${stage}_summary.txt]]
report_design_area
