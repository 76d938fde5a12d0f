# Shared set-up and checks of the flow stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set scripts $::env(FLOW_SCRIPTS)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}
file mkdir $build/reports

# libraries
# The platform's fast and slow views differ in a few arcs and carry arcs from output pins, and the
# macros' one typical view is read for both corners. OpenSTA reports each at every read.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

proc load_stage {odb} {
  read_db $odb
  # Every flop is a scan flop from the floorplan on, so the resizer may size SDFH but never
  # fall back to a plain or a falling-edge flop.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFL* SDFL* DHL* DLL*}
  source $::platform/setRC.tcl
  read_constraints
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layers
  }
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# The SDC is read with every warning made fatal, so that a name matching nothing stops the flow.
proc read_constraints {} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "reading $::env(FLOW_SDC) failed: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "$::env(FLOW_SDC) has [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}

# Macros are found by master, in dictionary order of their names, so bank 10 follows bank 9.
proc macro_insts {{master_name *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_name [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# checks that stop a stage
proc check_endpoints {} {
  set clean [check_setup -unconstrained_endpoints -verbose]
  if {!$clean} {
    error "unconstrained endpoints, see the log above"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $problems]} {
    error "illegal macros: [join $problems {; }]"
  }
}

# Before detailed placement the grid is judged by its own shapes, since cells are off their rows.
proc check_supply_pins {{placed_cells 0}} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] unconnected supply pins: [join [lrange $problems 0 19] {, }]"
  }
  foreach net {VDD VSS} {
    if {$placed_cells} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
