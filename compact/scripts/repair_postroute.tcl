# Post-route repair of the compact derivative, one mode a session
#
# Revision A's repair, changed in its routing only. Every repair move, a threshold-voltage swap or a
# buffer tried and taken back included, marks the cell's nets dirty in the global router, whose
# incremental route then takes their detailed wires off. Those nets are routed with the changed
# ones, in a session of their own, and only where that route stops or leaves violations is the
# whole design routed again, as in the grade (runs/compact.rst, the repair).

source $::env(FLOW_SCRIPTS)/load.tcl
set mode $::env(REPAIR_MODE)
set source_db $::env(REPAIR_FROM)
set target_db $::env(REPAIR_TO)
load_stage $source_db
set block [ord::get_db_block]
set_thread_count 8

# Cells by footprint (the master without its Vt suffix), place and connections, so that the
# record can tell a Vt swap from a resized, moved or rewired cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list $footprint [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $states
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# signal and clock nets of two pins or more that have no wire
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return [lsort $found]
}

proc wire_census {label} {
  set unwired [unwired_nets]
  puts "post-route repair, $::mode, $label: [llength $unwired] nets without wire [lrange $unwired 0 19]"
  return $unwired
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
set unwired_before [wire_census "before"]

# Repair at both corners on the extracted wires, with revision A's margins. The spares keep their
# places.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spares $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
wire_census "after repair_design"
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
wire_census "after setup repair"
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_utilization 70
set_dont_use {HB*xp67_ASAP7_75t_*}
wire_census "after hold repair"
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
slack_summary after

# changed cells by kind
set states_after [cell_states]
set changed_nets {}
set kinds [dict create added 0 resized 0 moved 0 rewired 0 removed 0 threshold 0]
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    set kind added
  } else {
    set before [dict get $states_before $name]
    if {$before eq $state} {
      continue
    } elseif {[lindex $before 0] ne [lindex $state 0]} {
      set kind resized
    } elseif {[lrange $before 2 4] ne [lrange $state 2 4]} {
      set kind moved
    } elseif {[lindex $before 5] ne [lindex $state 5]} {
      set kind rewired
    } else {
      set kind threshold
    }
  }
  dict incr kinds $kind
  if {$kind eq "rewired"} {
    # only the pins whose net changed, since a macro rewired at one pin keeps the others' wires
    set pins_before [lindex $before 5]
    foreach {pin net} [lindex $state 5] {
      if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
        dict set changed_nets $net 1
        if {[dict exists $pins_before $pin]} {
          dict set changed_nets [dict get $pins_before $pin] 1
        }
      }
    }
    continue
  }
  foreach net [cell_nets [$block findInst $name]] {
    dict set changed_nets $net 1
  }
}
dict for {name nets} $nets_before {
  if {![dict exists $states_after $name]} {
    dict incr kinds removed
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
puts "post-route repair, $mode: cells [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
puts "post-route repair, $mode: [dict size $changed_nets] nets changed, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $build/reports/5_2_${mode}_congestion.rpt
global_connect

# A net that lost its wire in the repair without a change of its cells is routed too.
set lost {}
foreach name [unwired_nets] {
  if {![dict exists $changed_nets $name] && $name ni $unwired_before} {
    lappend lost $name
  }
}
puts "post-route repair, $mode: [llength $lost] more nets lost their wire in the repair: $lost"
incr rerouted [llength $lost]

# The router, run on a routed design, can stop with DRT-1231 on a pin of an untouched cell beside
# the changed ones, or leave violations among the rerouted pins that its passes do not clear. A
# second detailed_route in the same session inherits the first one's state (the repair record shows
# it ending on the same violations even with every wire gone), so each route runs in an OpenROAD
# session of its own (route_repaired.tcl): first the changed nets, and if that stops or leaves
# violations, the whole design on the global routes, as the grade's repair does. The routing
# session writes the stage's database.
if {!$rerouted} {
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  write_db $target_db
} else {
  set repaired $build/5_2_${mode}_repaired.odb
  write_db $repaired
  set route_script [file join [file dirname [info script]] route_repaired.tcl]
  set route_env [list ROUTE_FROM=$repaired ROUTE_TO=$target_db ROUTE_REPORT=$build/reports/5_2_${mode}_drc.rpt]
  if {[catch {exec env {*}$route_env ROUTE_WHOLE=0 openroad -no_init -no_splash -threads 8 -exit \
      -log $build/logs/5_2_${mode}_route.log $route_script >@ stdout 2>@ stderr} message]} {
    puts "post-route repair, $mode: the route of the changed nets did not finish clean ($message)"
    exec env {*}$route_env ROUTE_WHOLE=1 openroad -no_init -no_splash -threads 8 -exit \
      -log $build/logs/5_2_${mode}_whole.log $route_script >@ stdout 2>@ stderr
  }
  file delete $repaired
}
