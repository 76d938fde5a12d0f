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

source [file join [file dirname [info script]] repair_postroute_revision_a.tcl]
