# Pin table of the block, by edge, and its supply straps

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dir $::env(HANDOFF_DIR)
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# every signal pin, with its edge and the centre of its shape
set pins {}
set straps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend straps [list [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } else {
        error "[$bterm getName] does not touch the die edge"
      }
      lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer $x $y $along]
    }
  }
}

set csv [open $dir/dce_pins.csv w]
puts $csv "pin,direction,edge,layer,x_um,y_um"
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name direction edge layer x y
  puts $csv [join [list $name $direction $edge $layer [um $x] [um $y]] ,]
}
close $csv

# A bus is one row on each edge and layer, with the span of its pins along the edge.
set groups {}
foreach pin $pins {
  lassign $pin name direction edge layer x y along
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  set key [list $edge $base $layer $direction]
  if {![dict exists $groups $key]} {
    dict set groups $key [list {} $along $along]
  }
  lassign [dict get $groups $key] indices low high
  if {$index ne ""} {
    lappend indices $index
  }
  dict set groups $key [list $indices [expr {min($low, $along)}] [expr {max($high, $along)}]]
}
set rows {}
foreach {key values} $groups {
  lassign $key edge base layer direction
  lassign $values indices low high
  set name $base
  set count 1
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    set count [llength $indices]
    set name "$base\[[lindex $indices end]:[lindex $indices 0]\]"
    if {[lindex $indices end] - [lindex $indices 0] + 1 != $count} {
      set name "$base\[[join $indices ,]\]"
    }
  }
  lappend rows [list [lsearch {north east south west} $edge] $edge $low $name $direction $layer $count $high]
}

set rst [open $dir/dce_pins.rst w]
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Edge\n     - Port\n     - Dir\n     - Layer\n     - Pins\n     - Span (um)"
foreach row [lsort -index 0 -integer [lsort -real -index 2 $rows]] {
  lassign $row order edge low name direction layer count high
  set span [um $low]
  if {$high != $low} {
    append span " to [um $high]"
  }
  puts $rst "   * - $edge\n     - ``$name``\n     - [string map {input in output out} $direction]\n     - $layer\n     - $count\n     - $span"
}
puts $rst ""

# supply straps: nets, layer, width, pitch and extent
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
puts $rst "   * - Net\n     - Layer\n     - Straps\n     - Width (um)\n     - Pitch (um)\n     - First and last centre x (um)\n     - y (um)"
foreach net [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
  set mine [lsort -integer -index 2 [lsearch -all -inline -index 0 $straps $net]]
  set layers [lsort -unique [lmap strap $mine {lindex $strap 1}]]
  set widths [lsort -unique [lmap strap $mine {expr {[lindex $strap 4] - [lindex $strap 2]}}]]
  set centres [lmap strap $mine {expr {([lindex $strap 2] + [lindex $strap 4]) / 2}}]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
  set bottom [tcl::mathfunc::min {*}[lmap strap $mine {lindex $strap 3}]]
  set top [tcl::mathfunc::max {*}[lmap strap $mine {lindex $strap 5}]]
  puts $rst "   * - $net\n     - [join $layers {, }]\n     - [llength $mine]\n     - [join [lmap w $widths {um $w}] {, }]\n     - [join [lmap p $pitches {um $p}] {, }]\n     - [um [lindex $centres 0]] to [um [lindex $centres end]]\n     - [um $bottom] to [um $top]"
}
puts $rst ""
puts $rst "Die [um [$die dx]] x [um [$die dy]] um. Spans run west to east on the north and south edges and south to north on the east and west edges."
close $rst
puts "[llength $pins] signal pins, [llength $straps] supply straps"
