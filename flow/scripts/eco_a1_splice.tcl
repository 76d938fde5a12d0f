# The routed wires of the touched nets, written into revision A1's edited database

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/5_a1_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set names [split [string trim [read [open $build/reports/eco_a1_nets.txt]]] \n]

# routing of each touched net in the scratch DEF
# Statements run from "+ ROUTED" or "NEW" to the next; a net ends at its semicolon.
set def [open $build/5_a1_routed.def]
set in_nets 0
set current ""
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> escaped]} {
    set current [string map {\\ ""} $escaped]
    if {$current ni $names} {
      set current ""
    }
    set text($current) ""
  }
  if {$current ne ""} {
    append text($current) " $line"
    if {[regexp {;\s*$} $line]} {
      set current ""
    }
  }
}
close $def

proc encode {net statements} {
  set tokens [regexp -all -inline {\S+} $statements]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $tokens]
  set x ""
  set y ""
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        set layer [$::tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
          error "[$net getName]: unknown layer at token $index"
        }
        $encoder newPath $layer ROUTED
      }
      ( {
        set point {}
        while {[set token [lindex $tokens [incr index]]] ne ")"} {
          lappend point $token
        }
        lassign $point new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
        $encoder addRect $left $bottom $right $top
        incr index 6
      }
      ; {
      }
      default {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$::block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "[$net getName]: cannot read '$token' in its routing"
        }
      }
    }
  }
  $encoder end
}

foreach name $names {
  if {![info exists text($name)] || ![regexp {\+ ROUTED (.*)$} $text($name) -> statements]} {
    error "no routing for touched net $name in the routed DEF"
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "touched net $name already has a wire"
  }
  encode $net "ROUTED [string trimright $statements { ;}]"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# No cell may differ from revision A: not its master, place or orientation, fill and taps too.
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [split [string trim [read [open $build/reports/eco_a1_cells.txt]]] \n]
if {[lsort $cells] ne $before} {
  error "eco: the base layers changed"
}
puts "eco: base layers unchanged, [llength $cells] cells; [llength $names] nets routed"

# The flow's fill stage reads this name, and finds no gap to fill.
write_db $build/5_2_repair.odb
write_def $build/5_2_repair.def
