# Pin placement of the 1 GHz grade
# Every signal pin takes revision A's position, layer and size from the pin table, which is
# generated from revision A's routed database, so that either grade fits the same place in the
# chip. The pin placer is not run: it would move the pins with the grade's logic. The supply
# pins on M7 come from the power grid as in revision A.

source $scripts/pins.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $dce_pin_die} {
  error "pin table: die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] is not revision A's $dce_pin_die"
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_ports [$bterm getName] $bterm
  }
}
set problems {}
foreach entry $dce_pins {
  lassign $entry name layer_name x0 y0 x1 y1
  if {![dict exists $signal_ports $name]} {
    lappend problems "$name is in the table but not a port"
    continue
  }
  set bterm [dict get $signal_ports $name]
  dict unset signal_ports $name
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    lappend problems "$name: no layer $layer_name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
foreach name [dict keys $signal_ports] {
  lappend problems "$name is a port but not in the table"
}
if {[llength $problems]} {
  error "pin table: [llength $problems] problems: [join [lrange $problems 0 19] {; }]"
}
puts "pin table: [llength $dce_pins] pins at revision A's places"
