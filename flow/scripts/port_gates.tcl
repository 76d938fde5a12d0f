# Gates between an input port and an output port, placed at the output pin

# The interface gates s_axis_tready by core_rst_n and the AXI4-Lite ready and valid outputs by
# cfg_rst_n in the same cycle. Such a path has only the period less both port budgets (121 ps on
# core_clk). Its last gate therefore goes beside the output pin and takes the reset straight from
# the port, and one buffer at the input pin carries the reset's other loads.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set halo [ord::microns_to_dbu 2.5]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# The gate that drives a net, seen through buffers
proc logic_driver {net} {
  set inst [driver_of $net]
  while {[is_buffer $inst]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $inst
}

# The net of the input port behind a net, seen through buffers, or nothing
proc input_port_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set inst [driver_of $net]
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A point beside a pin, inside the core and clear of the macros' keep-outs
proc beside {bterm} {
  set pin [$bterm getBBox]
  set x [expr {max([$::core xMin] + $::inset, min([$::core xMax] - $::inset, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$::core yMin] + $::inset, min([$::core yMax] - $::inset, ([$pin yMin] + [$pin yMax]) / 2))}]
  foreach macro [macro_insts] {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo
        && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
      set y [expr {[$box yMax] == [$::core yMax] ? [$box yMin] - $::halo : [$box yMax] + $::halo}]
    }
  }
  return [list $x $y]
}

# gates at the output pins
set direct {}
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set gate [logic_driver [$bterm getNet]]
  if {$gate eq "" || [[$gate getMaster] isBlock] || [string match TIE* [[$gate getMaster] getName]]} {
    continue
  }
  set from_port 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [input_port_net [$iterm getNet]]
    if {$source eq ""} {
      continue
    }
    if {[$iterm getNet] ne $source} {
      $iterm disconnect
      $iterm connect $source
    }
    dict lappend direct $source $iterm
    set from_port 1
  }
  if {$from_port} {
    $gate setLocation {*}[beside $bterm]
    lappend moved "[$bterm getName]:[$gate getName]"
  }
}

# Buffers that lost their last load to the bypass go.
set pruned 1
while {$pruned} {
  set pruned 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set pruned 1
    }
  }
}

# one buffer for each reset's other loads
dict for {source gates} $direct {
  set port [lindex [$source getBTerms] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] [$port getName]_far_buffer]
  set far [odb::dbNet_create $block [$port getName]_far]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $gates} {
      $iterm disconnect
      $iterm connect $far
    }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $far
  $buffer setLocation {*}[beside $port]
  $buffer setPlacementStatus PLACED
}
global_connect
puts "port gates: [llength $moved] placed at their output pins: $moved"
