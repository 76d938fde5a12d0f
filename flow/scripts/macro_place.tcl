# Macro placement along the data flow, west to east

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Every signal pin is on a macro's west edge. A row therefore starts at its west end with MY, whose
# pins face east, and pairs MY and R0 across a shared pin channel, with their blank edges abutting,
# also from one kind of macro to the next.
set pin_channel 10.0
set output_band 27.0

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
    set y [expr {$edge eq "north" ? $::core_top - $height : $::core_bottom}]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + [track_offset $inst $edge]}]
    $inst setPlacementStatus $status
    if {$orient eq "MY"} {
      lappend ::pin_channels [list [expr {$x + $width}] $y [expr {$x + $width + $::pin_channel}] [expr {$y + $height}]]
      set x [expr {$x + $width + $::pin_channel}]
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

# hash banks at the west, beside the input pins
set left $core_left
place_row [lrange $hash_banks 0 3] $left north
set right [place_row [lrange $hash_banks 4 7] $left south]

# history banks
set left $right
place_row [lrange $history_banks 0 3] $left north
set right [place_row [lrange $history_banks 4 7] $left south]

# literal tables
set left $right
place_row [lrange $literal_tables 0 1] $left north
set right [place_row [lrange $literal_tables 2 3] $left south]

# The 84 um slot memories cannot stack two high, so they stand in one row on the south edge of the
# east band, and the output logic sits between them and the east pins. The row starts on a site.
set slot_width [expr {[llength $slot_memories] / 2 * $pin_channel}]
foreach inst $slot_memories {
  set slot_width [expr {$slot_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set site_width 0.054
set left [expr {round(($core_right - $output_band - $slot_width) / $site_width) * $site_width}]
# Their blank west edge faces the blank east edge of the literal tables, so only the two
# keep-outs must fit between them.
if {$left < $right + 4.0} {
  error "the slot memories do not fit east of the literal tables"
}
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
