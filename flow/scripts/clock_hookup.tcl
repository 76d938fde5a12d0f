# SRAM clocks on the register tree, and cfg_clk matched to core_clk

# Arrival of a rising clock at the slow corner (late) and at the fast corner (early)
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The port behind a clock net, seen through buffers only, so that gated branches give nothing
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [clock_source [[$driver findITerm A] getNet]]
      }
    }
  }
  return ""
}

proc distance {x1 y1 x2 y2} {
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# taps of the register tree
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_source $net] ne "core_clk"} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  lappend taps [list $inst $net $x $y $leaf]
  set tap_driver([$net getName]) [$inst getName]
}
puts "clock hookup: [llength $taps] buffers on the core_clk register tree"

# cfg_clk
# The crossings are timed with one core_clk period, so cfg_clk gets a chain of buffers at its port
# until its registers on crossing paths see the latency of their core_clk partners.
proc crossing_clock_pins {from to} {
  set pins [dict create $from {} $to {}]
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach {clock pin} [list $from [[[$path path] start_path] pin] $to [$path pin]] {
      set cell [get_full_name [$pin instance]]
      if {[llength [get_pins -quiet $cell/CLK]]} {
        dict set pins $clock $cell/CLK 1
      }
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lassign [clock_arrival $pin] pin_late pin_early
    lappend late $pin_late
    lappend early $pin_early
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

set crossing [crossing_clock_pins cfg_clk core_clk]
set back [crossing_clock_pins core_clk cfg_clk]
set core_pins [lsort -unique [concat [dict keys [dict get $crossing core_clk]] [dict keys [dict get $back core_clk]]]]
set cfg_pins [lsort -unique [concat [dict keys [dict get $crossing cfg_clk]] [dict keys [dict get $back cfg_clk]]]]
lassign [mean_latency $core_pins] core_late core_early
set port [$block findBTerm cfg_clk]
set chain 0
while {1} {
  lassign [mean_latency $cfg_pins] cfg_late cfg_early
  puts [format "clock hookup: crossing registers core_clk %d at %.1f/%.1f, cfg_clk %d at %.1f/%.1f ps" \
    [llength $core_pins] $core_late $core_early [llength $cfg_pins] $cfg_late $cfg_early]
  if {$core_late - $cfg_late < ($chain ? $last_step / 2 : 5.0)} {
    break
  }
  set before $cfg_late
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 2.0}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clkbuf_cfg_delay_$chain
  incr chain
  estimate_parasitics -placement
  set last_step [expr {[lindex [mean_latency $cfg_pins] 0] - $before}]
  if {$chain > 30} {
    error "clock hookup: cfg_clk still $core_late - $cfg_late ps early after 30 buffers"
  }
}
puts "clock hookup: $chain buffers ahead of the cfg_clk tree"
read_constraints
estimate_parasitics -placement

# Each SRAM gets a buffer of its own beside its clock pins, first fed from the nearest leaf.
set clock_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set step [ord::microns_to_dbu 3.0]
set macro_buffers {}
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set clock_names [lmap iterm $iterms {[$iterm getMTerm] getName}]
  set box [$macro getBBox]
  set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $step : [$box xMin] - $step}]
  set name "clkbuf_macro_[llength $macro_buffers]"
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set nearest {}
  foreach tap $taps {
    lassign $tap inst tap_net tap_x tap_y leaf
    if {$leaf} {
      lappend nearest [list [distance $tap_x $tap_y $x $pin_y] $tap_net]
    }
  }
  [$buffer findITerm A] connect [lindex [lsort -real -index 0 $nearest] 0 1]
  lappend macro_buffers $macro $buffer $clock_names $x $pin_y
}
global_connect
estimate_parasitics -placement

# Each SRAM then moves to the tap whose lead at the fast corner comes nearest to what hold at its
# inputs needs with the margin, as far as setup at those inputs allows at the slow corner.
set hold_target 10.0
set setup_reserve 10.0
set reach 60.0
set moves {}
foreach {macro buffer clock_names x y} $macro_buffers {
  set name [$macro getName]
  lassign [clock_arrival $name/[lindex $clock_names 0]] late early
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in $clock_names} {
      continue
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set source [[[$buffer findITerm A] getNet] getName]
  lassign [clock_arrival $tap_driver($source)/Y] source_late source_early
  set wanted [expr {max(0.0, $hold_target - $hold)}]
  set allowed [expr {max(0.0, $setup - $setup_reserve)}]
  set best [list 0.0 0.0 $source 0.0]
  foreach tap $taps {
    lassign $tap inst tap_net tap_x tap_y
    set far [distance $tap_x $tap_y $x $y]
    if {$far > $reach} {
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
  puts [format "clock hookup: %-45s latency %5.1f/%5.1f setup %6.1f hold %6.1f -> advance %5.1f/%5.1f from %s at %.0f um" \
    $name $late $early $setup $hold $advance_late $advance_early $tap $far]
}
foreach {buffer tap} $moves {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $tap]
}
estimate_parasitics -placement
