# Reset registers and handshake flops at their pins

# Each reset port drives only its reset register and the handshake flops of its own interface,
# which take the port ANDed with their next state. These flops go beside their pins, so that the
# port's wire stays short and each handshake output leaves its flop on a short wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set halo [ord::microns_to_dbu 2.5]
set handshakes {s_axis_tready s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}
set resets {core_rst_n cfg_rst_n}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [expr {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
}

proc is_flop {inst} {
  return [expr {$inst ne "" && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]}]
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
      set y [expr {[$box yMax] >= [$::core yMax] - $::halo ? [$box yMin] - $::halo : [$box yMax] + $::halo}]
    }
  }
  return [list $x $y]
}

proc place_beside {inst bterm} {
  $inst setLocation {*}[beside $bterm]
  $inst setPlacementStatus PLACED
}

# Loads of a net, seen through repeaters, which go along to the same place
proc loads_through {net bterm} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      place_beside $inst $bterm
      lappend loads {*}[loads_through [[$inst findITerm Y] getNet] $bterm]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# handshake flops, their repeaters and the gate ahead of each
set placed {}
foreach name $handshakes {
  set bterm [$block findBTerm $name]
  set inst [driver_of [$bterm getNet]]
  while {[is_repeater $inst]} {
    place_beside $inst $bterm
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {![is_flop $inst]} {
    error "$name is not driven by a flop"
  }
  place_beside $inst $bterm
  set gate [driver_of [[$inst findITerm D] getNet]]
  if {$gate ne "" && ![is_flop $gate]} {
    place_beside $gate $bterm
  }
  lappend placed "$name:[$inst getName]"
}

# reset registers
foreach name $resets {
  set bterm [$block findBTerm $name]
  set registers 0
  foreach iterm [loads_through [$bterm getNet] $bterm] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      place_beside $inst $bterm
      lappend placed "$name:[$inst getName]"
      incr registers
    }
  }
  if {$registers != 1} {
    error "$name drives $registers registers, not its one reset register"
  }
}
puts "port flops: [llength $placed] placed at their pins: $placed"
