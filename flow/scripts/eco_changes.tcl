# Cells that an ECO added, removed, resized and moved, against its start database

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(ECO_RESULT)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]

# Fill is taken out and put back by every ECO, so it is left out of the counts.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}
set before [cell_states $start]
set after [cell_states $block]

set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added "$name [lindex $state 0]"
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    lappend moved "$name [lrange $old 1 2] -> [lrange $state 1 2]"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed "$name [lindex $state 0]"
  }
}

set report [open $build/reports/6_eco_changes.txt w]
foreach {kind cells} [list added $added removed $removed resized $resized moved $moved] {
  puts $report "$kind [llength $cells]"
  foreach cell [lsort $cells] {
    puts $report "  $cell"
  }
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
