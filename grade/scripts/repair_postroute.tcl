# Post-route repair of the 1 GHz grade: revision A's (repair_postroute_revision_a.tcl, a copy of the
# flow's script that the grade's build lays beside this file), with one change to its detailed route:
# every signal wire goes first, and the router routes the whole design again on the global routes.
#
# Revision A's script removes only the wires of the nets whose cells the repair changed. In the
# grade's attempt 2 the router then stopped with DRT-1231 on two scan-enable pins of untouched flops
# that had no access point; with those two nets' wires removed as well, it ran through, but left 124
# shorts around history bank 0 (nets of cells that only changed their threshold voltage, against a
# VSS strap and each other) that 60 passes did not clear. A whole route on the repaired placement
# avoids both, at the time of one detailed route.

rename detailed_route detailed_route_revision_a
proc detailed_route {args} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "post-route repair: the wires of all $removed routed signal and clock nets go; the router routes them again"
  uplevel 1 [list detailed_route_revision_a {*}$args]
}

# Revision A's script removes the wires of the nets whose cells changed, and routes only when it
# removed some. In the release-1.2 run's scan-shift repair, hold repair changed no cell but left the
# scan-out net u_hash/_00472_ without its wire, and the stage stopped on unrouted nets. Replaying the
# stage's steps one by one showed the wire going during hold repair, which reported no change (a
# buffer tried and taken back is the likely cause; not traced in the tool). After the incremental global route, each
# signal or clock net of two pins or more without a wire is listed and counted as removed, so that
# the router runs.
rename global_route global_route_revision_a
proc global_route {args} {
  uplevel 1 [list global_route_revision_a {*}$args]
  if {[lsearch -exact $args -end_incremental] < 0} {
    return
  }
  set lost {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost]} {
    puts "post-route repair: [llength $lost] nets without wires after global route, to be routed: [join [lsort $lost] { }]"
    incr ::rerouted [llength $lost]
  }
}

source [file join [file dirname [info script]] repair_postroute_revision_a.tcl]
