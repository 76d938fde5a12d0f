# Macro placement of the compact derivative, west to east

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Rows pair MY and R0 across a shared pin channel as in revision A, and blank edges abut. Each
# channel is sized for the nets of the pin edges that face it in one row, all of which cross the
# channel's mouth into the logic band (the derivation is in the specification).
set channel_width [dict create \
  fakeregfile_128x64 9.5 \
  fakeregfile_64x64 9.5 \
  fakeram7_256x32 5.0 \
  fakeram_256x128 12.0]

# A macro flush with the core top has its pins 16 nm off the M4 tracks, and the router then
# reaches none of them. Such a macro moves onto the tracks, away from its core edge.
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

proc track_offset {inst edge} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $::track_origin) % $::track_step}]
  if {$offset == 0} {
    return 0
  }
  return [expr {$edge eq "north" ? -$offset : $::track_step - $offset}]
}

proc place_row {insts left edge} {
  set x $left
  set index 0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set channel [dict get $::channel_width [$master getName]]
    set y [expr {$edge eq "north" ? $::core_top - $height : $::core_bottom}]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + [track_offset $inst $edge]}]
    $inst setPlacementStatus $status
    if {$orient eq "MY"} {
      lappend ::pin_channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
      set x [expr {$x + $width + $channel}]
    } else {
      set x [expr {$x + $width}]
    }
    incr index
  }
  return $x
}

set pin_channels {}
set hash_banks [macro_insts fakeregfile_128x64]
set history_banks [macro_insts fakeregfile_64x64]
set literal_tables [macro_insts fakeram7_256x32]
set slot_memories [macro_insts fakeram_256x128]
if {[llength $hash_banks] != 8 || [llength $history_banks] != 8 || [llength $literal_tables] != 4
    || [llength $slot_memories] != 4} {
  error "expected 8 hash banks, 8 history banks, 4 literal tables and 4 slot memories"
}

# hash banks at the west, beside the input pins, then the history banks and the literal tables
set left $core_left
place_row [lrange $hash_banks 0 3] $left north
set right [place_row [lrange $hash_banks 4 7] $left south]
set left $right
place_row [lrange $history_banks 0 3] $left north
set right [place_row [lrange $history_banks 4 7] $left south]
set left $right
place_row [lrange $literal_tables 0 1] $left north
set right [place_row [lrange $literal_tables 2 3] $left south]

# The slot memories stand one high on the south edge, the last flush with the core's east edge,
# so the output logic and the east pins sit above them. What width is left opens between the
# literal tables and this row. The row starts on a site.
set slot_width [expr {[llength $slot_memories] / 2 * [dict get $channel_width fakeram_256x128]}]
foreach inst $slot_memories {
  set slot_width [expr {$slot_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set site_width 0.054
set left [expr {floor(($core_right - $slot_width) / $site_width) * $site_width}]
if {$left < $right + 4.0} {
  error "the slot memories do not fit east of the literal tables"
}
puts [format "macro place: %.2f um between the literal tables and the slot memories" [expr {$left - $right}]]
place_row $slot_memories $left south

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# The global placer keeps logic out of the pin channels, so that the nets can reach the pins. The
# blockages are soft, because the detailed placer treats a partial one as solid and must still
# legalize tie cells and repair buffers there.
foreach channel $pin_channels {
  create_blockage -region $channel -soft
}
