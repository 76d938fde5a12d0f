# Clock-tree cells of revision B back where revision A has them

# The post-route repair legalizes with only the spares locked, so it may shift a clock buffer,
# which the frozen clock tree forbids. Each such cell goes back to its start location, the other
# cells stay locked while it is legalized, and the nets on its pins are routed again.
source $::env(FLOW_SCRIPTS)/load.tcl
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]
load_stage $::env(RESTORE_FROM)
set block [ord::get_db_block]
set_thread_count 8

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set restored {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_clock_cell $inst]} {
    continue
  }
  set original [$start_block findInst [$inst getName]]
  if {$original eq "NULL"} {
    continue
  }
  if {[$inst getLocation] ne [$original getLocation] || [$inst getOrient] ne [$original getOrient]} {
    lappend restored $inst
  }
}
puts "clock restore: [llength $restored] clock cells moved by repair: [lmap inst $restored {$inst getName}]"

if {[llength $restored]} {
  global_route -start_incremental

  # Back to the start location and fixed there; only cells that now overlap one may move.
  set boxes {}
  foreach inst $restored {
    set original [$start_block findInst [$inst getName]]
    $inst setPlacementStatus PLACED
    $inst setOrient [$original getOrient]
    $inst setLocation {*}[$original getLocation]
    $inst setPlacementStatus LOCKED
    lappend boxes [$original getBBox]
  }
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {$inst in $restored || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set overlaps 0
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set overlaps 1
      }
    }
    if {!$overlaps} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $restored {
    $inst setPlacementStatus PLACED
  }

  # nets of every cell that moved, the restored ones included
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation] && $inst ni $restored} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  puts "clock restore: [llength $nets] nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/reports/5_2_restore_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}
write_db $::env(RESTORE_TO)
