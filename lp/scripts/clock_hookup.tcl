# Macro clocks through their gates

source [file join $scripts clock_hookup_revision_a.tcl]

# Revision A's hookup has given each macro a buffer from a tap chosen for hold at its inputs. Each
# gate now goes between that buffer and its pin, beside the pin, sized to drive the pin's 25 fF
# within the clock slew limit at the slow corner. The wrapper's ICGx1 gives 348 to 498 ps of slew
# there, over the 320 ps limit, and ICGx4 in LVT about 100 ps for 67 to 73 ps of delay (the
# specification's gate sizing).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set before {}
foreach {macro buffer clock_names x y} $macro_buffers {
  set name [$macro getName]
  dict set before $name [clock_arrival $name/[lindex $clock_names 0]]
  set buffer_net [[$buffer findITerm Y] getNet]
  foreach clock_name $clock_names {
    set gate [$block findInst [dict get $::macro_gates $name/$clock_name]]
    set pin [$macro findITerm $clock_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    $pin disconnect
    $pin connect $gated
    [$gate findITerm CLK] connect $buffer_net
    $gate swapMaster $gate_master
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# Each buffer then moves up the tree by its gates' delay, to the tap that brings the macro's
# early arrival back nearest to revision A's hookup, as far as setup at its inputs allows. The
# reach is revision A's. At 120 um (trial lp-1) the placement estimate underrated the long clock
# wires, and at global route the macros came 80 ps late and hold at the history banks' inputs
# missed.
set gate_reach $reach
set moves {}
foreach {macro buffer clock_names x y} $macro_buffers {
  set name [$macro getName]
  lassign [dict get $before $name] before_late before_early
  lassign [clock_arrival $name/[lindex $clock_names 0]] late early
  set setup 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ni $clock_names} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
  }
  set source [[[$buffer findITerm A] getNet] getName]
  lassign [clock_arrival $tap_driver($source)/Y] source_late source_early
  set wanted [expr {$early - $before_early}]
  set allowed [expr {max(0.0, $setup - $setup_reserve)}]
  set best [list 0.0 0.0 $source 0.0]
  foreach tap $taps {
    lassign $tap inst tap_net tap_x tap_y
    set far [distance $tap_x $tap_y $x $y]
    if {$far > $gate_reach} {
      continue
    }
    lassign [clock_arrival [$inst getName]/Y] tap_late tap_early
    set advance_late [expr {$source_late - $tap_late}]
    set advance_early [expr {$source_early - $tap_early}]
    if {$advance_late <= $allowed && abs($advance_early - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $advance_early $advance_late [$tap_net getName] $far]
    }
  }
  lassign $best advance_early advance_late tap far
  lappend moves $buffer $tap
  puts [format "gate hookup: %-45s revision A hookup %5.1f/%5.1f, gated %5.1f/%5.1f -> advance %5.1f/%5.1f from %s at %.0f um" \
    $name $before_late $before_early $late $early $advance_late $advance_early $tap $far]
}
foreach {buffer tap} $moves {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $tap]
}
estimate_parasitics -placement
puts "gate hookup: [dict size $::macro_gates] gates as [$gate_master getName]"
