# Revision B on the routed database of revision A: logic patch, placement and routing

source $::env(FLOW_SCRIPTS)/load.tcl
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-16s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

source $scripts/eco_logic.tcl
load_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/eco_proofs

# netlists of both revisions
set old_netlist [read_netlist $::env(ECO_REFERENCE)]
set new_netlist [read_netlist $::env(ECO_NETLIST)]
set old_ends [endpoints $old_netlist]
set new_ends [endpoints $new_netlist]

# logic that the routed database still holds
# A gate of revision A's netlist that the database still holds under its own name drives the same
# function there, since placement and repair only size, buffer, clone and swap like pins.
foreach inst [$block getInsts] {
  if {[is_anchor $inst]} {
    set db_anchor([anchor_name $inst]) $inst
  }
}
foreach inst [$old_netlist getInsts] {
  set function [function_of [$inst getMaster]]
  if {[is_anchor $inst] || [is_buffer $function] || [regexp {^TIE} $function]} {
    continue
  }
  set placed [$block findInst [$inst getName]]
  if {$placed eq "NULL" || [function_of [$placed getMaster]] ne $function} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [[$placed findITerm [[$iterm getMTerm] getName]] getNet]
      if {$net ne "NULL"} {
        set reuse([structure [$iterm getNet]]) $net
      }
    }
  }
}

# Words of what a cone can use: held logic, registers and ports
set by_word {}
foreach id [array names reuse] {
  dict lappend by_word [word_hash [word $id]] $id
}
for {set id 0} {$id < [llength $structure_keys]} {incr id} {
  lassign [lindex $structure_keys $id] kind name
  if {($kind eq "pin" && [info exists db_anchor($name)]) || ($kind eq "port" && [$block findBTerm $name] ne "NULL")} {
    dict lappend by_word [word_hash [word $id]] $id
  }
}
step_done "netlists"

# changed endpoints
# An endpoint whose structure differs has changed if simulation tells the two apart; otherwise
# Yosys decides.
set changed {}
set new_registers {}
set claims {}
set claimed {}
dict for {end id} $new_ends {
  lassign $end name pin
  if {![dict exists $old_ends $end]} {
    lappend changed $end
    if {$name ne "port" && $name ni $new_registers} {
      lappend new_registers $name
    }
    continue
  }
  set old [dict get $old_ends $end]
  if {$old == $id} {
    continue
  }
  if {[word $old] != [word $id]} {
    lappend changed $end
  } else {
    lappend claims [list $id $old 0]
    lappend claimed $end
  }
}
foreach end [dict keys $old_ends] {
  if {![dict exists $new_ends $end]} {
    error "eco: revision B has no [join $end /], and this stage handles no removed endpoint"
  }
}
foreach claim [prove $claims $build/eco_proofs/endpoints] {
  lappend changed [lindex $claimed [lsearch -exact $claims $claim]]
}
puts "eco: [llength $claims] endpoints differ in structure only, [llength $changed] changed, [llength $new_registers] new registers"
foreach end $changed {
  puts "  [join $end /]"
}

step_done "compare"

# plan of the new cones
# Going down from each changed endpoint, a net is a leaf, held logic, held logic proved equal to
# it (or to its inverse), or else a gate to add. The first round draws every net of the cones as
# a gate and proposes, for each one, the held nets with the same word or its inverse. Yosys proves
# those, and the second round takes the proved ones. Words with fewer than two ones or zeros
# propose nothing, since random patterns hardly tell such functions apart.
proc candidates {id} {
  set found {}
  set ones [regexp -all 1 [format %llb [word $id]]]
  if {$ones < 2 || $ones > $::patterns - 2} {
    return {}
  }
  foreach inverted {0 1} {
    set target [expr {$inverted ? ~[word $id] & $::pattern_mask : [word $id]}]
    if {![dict exists $::by_word [word_hash $target]]} {
      continue
    }
    foreach candidate [dict get $::by_word [word_hash $target]] {
      if {[word $candidate] == $target && [llength $found] < 64} {
        lappend found [list $id $candidate $inverted]
      }
    }
  }
  return $found
}

proc plan {id} {
  if {[info exists ::plan($id)]} {
    return
  }
  if {[is_leaf $id]} {
    set ::plan($id) leaf
  } elseif {[info exists ::reuse($id)]} {
    set ::plan($id) held
  } elseif {[info exists ::proved($id)]} {
    set ::plan($id) [list equal {*}$::proved($id)]
  } elseif {[info exists ::care_match($id)]} {
    set ::plan($id) [list equal {*}$::care_match($id)]
  } else {
    set ::plan($id) gate
    if {![info exists ::tried($id)]} {
      set ::tried($id) 1
      lappend ::claims {*}[candidates $id]
    }
    foreach {pin input} [lrange [lindex $::structure_keys $id] 3 end] {
      plan $input
    }
  }
}

set root_of {}
foreach end $changed {
  lassign $end name pin
  if {$name eq "port"} {
    error "eco: output port $pin changed, and only inputs of registers, clock gates and macros are handled"
  }
  if {$pin eq "CLK" && $name ni $new_registers} {
    error "eco: the clock of $name changed, and the clock tree stays as it is"
  }
  if {$pin ne "CLK"} {
    dict set root_of $end [dict get $new_ends $end]
  }
}

# A written patch stands in for revision B's cone at each endpoint that it gives, once Yosys has
# proved the two equal. One that is not proved stops the stage.
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  set claims {}
  dict for {end id} [read_patch $::env(ECO_PATCH) $old_netlist $build/eco_proofs/patch_map] {
    if {![dict exists $root_of $end]} {
      error "eco: the patch gives [join $end /], which did not change"
    }
    lappend claims [list [dict get $root_of $end] $id 0]
    dict set root_of $end $id
  }
  set refuted [prove $claims $build/eco_proofs/patch]
  if {[llength $refuted]} {
    set names {}
    dict for {end id} $root_of {
      if {[lsearch -index 1 $refuted $id] >= 0} {
        lappend names [join $end /]
      }
    }
    error "eco: the patch differs from revision B at $names"
  }
  puts "eco: the patch gives [llength $claims] endpoints, each proved equal to revision B"
}
set roots [dict values $root_of]
set folded {}
foreach name $new_registers {
  lassign [clock_of [[$anchor($new_netlist,$name) findITerm CLK] getNet]] port gate
  if {$gate ne ""} {
    dict set folded $name $gate
    lappend roots [structure [[$anchor($new_netlist,$gate) findITerm ENA] getNet]]
  }
}
foreach round {1 2} {
  array unset plan
  set claims {}
  foreach root $roots {
    plan $root
  }
  set refuted [prove $claims $build/eco_proofs/plan$round]
  foreach claim $claims {
    lassign $claim id other inverted
    if {$claim ni $refuted && ![info exists proved($id)]} {
      set proved($id) [list $other $inverted]
    }
  }
  set gates 0
  set equal 0
  foreach id [array names plan] {
    incr gates [expr {$plan($id) eq "gate"}]
    incr equal [expr {[lindex $plan($id) 0] eq "equal"}]
  }
  puts "eco: plan $round has $gates gates and $equal proved equalities; [llength $claims] proposed, [llength $refuted] refuted"
}

# equal where it is seen
# A gate that equals no held net may still take one that agrees with it wherever a root can see
# it, that is in the patterns where flipping the gate flips a root (its care word). Such matches
# are taken one at a time from the roots down, each only if the roots keep their words, and at the
# end Yosys proves every root with its matches against the root of revision B. A root that fails
# gives up its matches and the search runs again without them.
proc built_word {id flip memo} {
  upvar $memo value
  if {[info exists value($id)]} {
    return $value($id)
  }
  set plan $::plan($id)
  if {$id == $flip} {
    set result [expr {~[built_word $id -1 value] & $::pattern_mask}]
    unset value($id)
  } elseif {[lindex $plan 0] eq "equal"} {
    lassign $plan kind other inverted
    set result [expr {$inverted ? ~[word $other] & $::pattern_mask : [word $other]}]
  } elseif {$plan ne "gate"} {
    set result [word $id]
  } else {
    set key [lindex $::structure_keys $id]
    set procedure [gate_procedure $::master_of($id) [lindex $key 2]]
    set arguments {}
    foreach argument [info args $procedure] {
      set index [lsearch -exact [lrange $key 3 end] $argument]
      lappend arguments [built_word [lindex $key [expr {$index + 4}]] $flip value]
    }
    set result [$procedure {*}$arguments]
  }
  set value($id) $result
  return $result
}

proc root_words {flip} {
  array set value {}
  return [lmap root $::roots {built_word $root $flip value}]
}

proc replan {} {
  array unset ::plan
  foreach root $::roots {
    plan $root
  }
}

# Rewritten structure of a root with its matches, for the proof
proc matched_structure {id} {
  set plan $::plan($id)
  if {[lindex $plan 0] eq "equal"} {
    lassign $plan kind other inverted
    if {!$inverted} {
      return $other
    }
    set result [intern [list gate INV Y A $other]]
    set ::master_of($result) INVx1_ASAP7_75t_R
    return $result
  }
  if {$plan ne "gate"} {
    return $id
  }
  set key [lindex $::structure_keys $id]
  set inputs {}
  foreach {pin input} [lrange $key 3 end] {
    lappend inputs $pin [matched_structure $input]
  }
  set result [intern [list {*}[lrange $key 0 2] {*}$inputs]]
  if {![info exists ::master_of($result)]} {
    set ::master_of($result) $::master_of($id)
  }
  return $result
}

# The search looks among the held nets of revision A's cones in the units that changed, where the
# logic that a change builds on stands.
set units {}
foreach end $changed {
  regexp {^[^/.]+} [lindex $end 0] unit
  dict set units $unit 1
}
set unit_roots {}
dict for {end id} $old_ends {
  regexp {^[^/.]+} [lindex $end 0] unit
  if {[dict exists $units $unit]} {
    lappend unit_roots $id
  }
}
set available {}
foreach id [cone_ids $unit_roots] {
  lassign [lindex $structure_keys $id] kind name
  if {[info exists reuse($id)] || ($kind eq "pin" && [info exists db_anchor($name)])
      || ($kind eq "port" && [$block findBTerm $name] ne "NULL")} {
    lappend available $id
  }
}
puts "eco: [llength $available] held nets to search in [dict keys $units]"
proc care_word {id baseline} {
  set care 0
  foreach flipped [root_words $id] base $baseline {
    set care [expr {$care | ($flipped ^ $base)}]
  }
  return $care
}

# Each round proposes up to two matches for every gate still to build, each proved on its own
# against every root, and takes the proved ones from the roots down. Matches are then proved
# together, and a root that fails gives up those of the round.
set baseline [root_words -1]
for {set round 1} {$round <= 4} {incr round} {
  replan
  set order {}
  set todo $roots
  array unset seen
  while {[llength $todo]} {
    set todo [lassign $todo id]
    if {[info exists seen($id)] || $plan($id) ne "gate"} {
      continue
    }
    set seen($id) 1
    lappend order $id
    foreach {pin input} [lrange [lindex $structure_keys $id] 3 end] {
      lappend todo $input
    }
  }
  set claims {}
  set proposals {}
  foreach id $order {
    if {[info exists tried_care($id)]} {
      continue
    }
    set tried_care($id) 1
    set care [care_word $id $baseline]
    if {[regexp -all 1 [format %llb $care]] < 4} {
      continue
    }
    set own [word $id]
    set found 0
    foreach candidate $available {
      foreach inverted {0 1} {
        if {(($own ^ [word $candidate] ^ ($inverted ? $pattern_mask : 0)) & $care) != 0} {
          continue
        }
        set care_match($id) [list $candidate $inverted]
        replan
        foreach root $roots {
          set matched [matched_structure $root]
          if {$matched != $root} {
            lappend claims [list $root $matched 0]
            lappend proposals [list $id $candidate $inverted]
          }
        }
        unset care_match($id)
        incr found
        break
      }
      if {$found == 2} {
        break
      }
    }
  }
  replan
  if {![llength $claims]} {
    break
  }
  set refuted [prove $claims $build/eco_proofs/care$round]
  array unset rejected
  foreach claim $claims proposal $proposals {
    if {$claim in $refuted} {
      set rejected($proposal) 1
    }
  }
  set taken {}
  foreach id $order {
    foreach proposal $proposals {
      if {[lindex $proposal 0] == $id && ![info exists rejected($proposal)] && ![info exists care_match($id)]} {
        set care_match($id) [lrange $proposal 1 2]
        lappend taken $id
      }
    }
  }
  replan
  set claims {}
  foreach root $roots {
    set matched [matched_structure $root]
    if {$matched != $root} {
      lappend claims [list $root $matched 0]
    }
  }
  set refuted [prove $claims $build/eco_proofs/together$round]
  foreach claim $refuted {
    foreach id [cone_ids [list [lindex $claim 0]]] {
      if {$id in $taken} {
        unset care_match($id)
      }
    }
  }
  replan
  set gates 0
  foreach id [array names plan] {
    incr gates [expr {$plan($id) eq "gate"}]
  }
  puts "eco: care round $round: [llength $proposals] proposals, [llength $taken] taken, [llength $refuted] roots refuted, $gates gates"
  if {![llength $taken]} {
    break
  }
}

# Every root is proved once more with all the matches it keeps.
set claims {}
foreach root $roots {
  set matched [matched_structure $root]
  if {$matched != $root} {
    lappend claims [list $root $matched 0]
  }
}
if {[llength [prove $claims $build/eco_proofs/final]]} {
  error "eco: the matches kept do not prove equal to revision B"
}
puts "eco: [llength $claims] roots with matches proved equal to revision B"
step_done "plan"

# The fillers go before any cell is added, and the router records every change from here on.
remove_fillers
global_route -start_incremental

# editing
proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched($net) 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {} {
  set name "eco_revb_net_[incr ::net_count]"
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A gate comes from the nearest free spare of its function within reach, otherwise it is new. The
# spare clusters stand 12 um from the centre of select, so the reach covers select and its
# neighbours but not the far units. Spares at the same distance go by name: the array's keys are
# object addresses, whose order differs from run to run, and an order-dependent tie made two
# rebuilds take different spares.
set spare_reach_um 40
proc add_gate {master_name location} {
  set master [$::db findMaster $master_name]
  set function [function_of $master]
  set best ""
  set best_far 0
  set reach [ord::microns_to_dbu $::spare_reach_um]
  foreach spare [array names ::free_spare] {
    set far [distance [$spare getLocation] $location]
    if {[function_of [$spare getMaster]] ne $function || $far > $reach} {
      continue
    }
    if {$best eq "" || $far < $best_far
        || ($far == $best_far && [string compare [$spare getName] [$best getName]] < 0)} {
      set best $spare
      set best_far $far
    }
  }
  if {$best ne ""} {
    unset ::free_spare($best)
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend ::spares_used $best
    return $best
  }
  set inst [odb::dbInst_create $::block $master "eco_revb_[incr ::cell_count]"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set ::new_cell($inst) 1
  lappend ::new_cells $inst
  return $inst
}

proc gate_output {inst pin} {
  set net [new_net]
  [$inst findITerm $pin] connect $net
  return $net
}

# Nets of a port are taken after its input buffer, so that the port keeps one load.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# A number of revision B as a net of the routed database, by its plan
proc held_net {id} {
  set key [lindex $::structure_keys $id]
  switch [lindex $key 0] {
    port {
      return [port_net [lindex $key 1]]
    }
    pin {
      lassign $key kind name pin
      set net [[$::db_anchor($name) findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [gate_output $::db_anchor($name) $pin]
      }
      return $net
    }
    gate {
      return $::reuse($id)
    }
  }
  error "eco: revision B has a net with no driver ($key)"
}

proc build {id} {
  if {[info exists ::built($id)]} {
    return $::built($id)
  }
  set plan $::plan($id)
  if {$plan in {leaf held}} {
    set net [held_net $id]
  } elseif {[lindex $plan 0] eq "equal"} {
    lassign $plan kind other inverted
    set net [held_net $other]
    if {$inverted} {
      set inverter [add_gate INVx1_ASAP7_75t_L $::sink_location]
      [$inverter findITerm A] connect $net
      touch $net
      set net [gate_output $inverter Y]
    }
  } else {
    set key [lindex $::structure_keys $id]
    set gate [add_gate $::master_of($id) $::sink_location]
    foreach {pin input} [lrange $key 3 end] {
      set net [build $input]
      [$gate findITerm $pin] connect $net
      touch $net
    }
    set net [gate_output $gate [lindex $key 2]]
  }
  set ::built($id) $net
  return $net
}

# D of a flop on the ungated tree for a register that revision B clocks through a gate:
# D = enable ? data : Q, with Q from the flop's QN.
proc fold_enable {data enable inverted} {
  set mux [add_gate AO22x1_ASAP7_75t_L $::sink_location]
  set not_enable [add_gate INVx1_ASAP7_75t_L $::sink_location]
  set state [add_gate INVx1_ASAP7_75t_L $::sink_location]
  [$not_enable findITerm A] connect $enable
  [$state findITerm A] connect $inverted
  foreach {pin net} [list A1 $enable A2 $data B1 [gate_output $not_enable Y] B2 [gate_output $state Y]] {
    [$mux findITerm $pin] connect $net
    touch $net
  }
  return [gate_output $mux Y]
}

# Spare flops still have their D on a tie cell.
proc take_spare_flop {port location} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_flop_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match TIE* [[[[driver_of $data] getInst] getMaster] getName]]} {
      continue
    }
    if {[lindex [clock_of [[$inst findITerm CLK] getNet]] 0] ne $port} {
      continue
    }
    if {$best eq "" || [distance [$inst getLocation] $location] < [distance [$best getLocation] $location]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco: no free spare flop on $port"
  }
  reconnect [$best findITerm D] [new_net]
  return $best
}

# Where the anchors that feed a number of revision B stand in the routed database
proc cone_centre {id} {
  set xs {}
  set ys {}
  foreach leaf [cone_ids [list $id]] {
    lassign [lindex $::structure_keys $leaf] kind name
    if {$kind eq "pin" && [info exists ::db_anchor($name)]} {
      lassign [$::db_anchor($name) getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set core [$::block getCoreArea]
    return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# scan chains
# Loads on the shift path of a net: SI pins and scan_out ports, seen through buffers and inverters
proc shift_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[shift_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# Other output ports on the way (a register that drives a port) are no part of the chain.
proc chain_flops {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set loads {}
    foreach load [shift_loads $net] {
      lassign $load kind object
      if {$kind eq "pin" || [$object getName] eq "scan_out\[$index\]"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      error "eco: chain $index forks or breaks after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      return $flops
    }
    set flop [$load getInst]
    if {$flop in $flops} {
      error "eco: chain $index meets [$flop getName] twice"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# A spare already sits in a chain. One that does not goes in ahead of the nearest flop of a chain
# on its clock: chain 15 for cfg_clk, any of the others for core_clk.
proc join_chain {flop port} {
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set flops [chain_flops $index]
    set position [lsearch $flops $flop]
    if {$position >= 0} {
      puts "eco: [$flop getName] is already flop [expr {$position + 1}] of [llength $flops] in chain $index"
      return
    }
    if {($port eq "cfg_clk") == ($index == 15)} {
      lappend chains $index $flops
    }
  }
  set next ""
  foreach {index flops} $chains {
    foreach other $flops {
      if {$next eq "" || [distance [$other getLocation] [$flop getLocation]]
          < [distance [$next getLocation] [$flop getLocation]]} {
        set next $other
        set chain $index
      }
    }
  }
  set output [[$flop findITerm QN] getNet]
  reconnect [$flop findITerm SI] [[$next findITerm SI] getNet]
  reconnect [$next findITerm SI] $output
  puts "eco: [$flop getName] joins chain $chain ahead of [$next getName]"
}

# Gates whose outputs lost their last load go, and so on back through their inputs.
proc sweep_dead_logic {nets} {
  set removed {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists gone($net)] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver ne ""} {
      if {[is_anchor $driver] || [$driver isDoNotTouch] || [string match spare_* [$driver getName]]} {
        continue
      }
      set inputs {}
      set outputs 0
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          incr outputs
        } elseif {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      if {$outputs > 1} {
        continue
      }
      foreach input $inputs {
        lappend nets $input
        touch $input
      }
      lappend removed "[$driver getName] ([[$driver getMaster] getName])"
      odb::dbInst_destroy $driver
    }
    set gone($net) 1
    unset -nocomplain ::touched($net)
    odb::dbNet_destroy $net
  }
  return $removed
}

# the patch
# Spare gates are free while their outputs are open.
array set free_spare {}
foreach inst [$block getInsts] {
  if {[string match spare_cluster*_gate* [$inst getName]]} {
    set free_spare($inst) 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        unset free_spare($inst)
      }
    }
  }
}

# New registers take spare flops. A spare is already on a leaf of its clock's tree, so the tree is
# left as it was; where revision B clocks the register through a clock gate, the gate's enable is
# folded into D.
set spare_flops {}
foreach name $new_registers {
  set register $anchor($new_netlist,$name)
  if {![string match DFF* [[$register getMaster] getName]]} {
    error "eco: new anchor $name is a [[$register getMaster] getName], and only new flops are handled"
  }
  set port [lindex [clock_of [[$register findITerm CLK] getNet]] 0]
  set spare [take_spare_flop $port [cone_centre [structure [[$register findITerm D] getNet]]]]
  puts "eco: $name takes [$spare getName] on $port"
  $spare rename [$register getName]
  set db_anchor($name) $spare
  lappend spare_flops $spare $port
}

set dead {}
foreach end $changed {
  lassign $end name pin
  if {$pin eq "CLK"} {
    continue
  }
  set sink [$db_anchor($name) findITerm $pin]
  set sink_location [lrange [$sink getAvgXY] 1 2]
  set net [build [dict get $root_of $end]]
  if {[dict exists $folded $name] && $pin eq "D"} {
    set enable [build [structure [[$anchor($new_netlist,[dict get $folded $name]) findITerm ENA] getNet]]]
    set net [fold_enable $net $enable [[$db_anchor($name) findITerm QN] getNet]]
    puts "eco: $name takes the enable of [dict get $folded $name] into D"
  }
  set old [$sink getNet]
  if {$old ne $net} {
    reconnect $sink $net
    lappend dead $old
  }
}
foreach spare $spares_used {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: spare [$spare getName] has its input [[$iterm getMTerm] getName] open"
    }
  }
}

foreach {flop port} $spare_flops {
  join_chain $flop $port
}
set removed [sweep_dead_logic $dead]
puts "eco: [llength $new_cells] new cells, [llength $spares_used] spare gates, [expr {[llength $spare_flops] / 2}] spare flops, [llength $removed] cells removed"
foreach inst $new_cells {
  puts "  new   [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [concat $spares_used [dict keys $spare_flops]] {
  puts "  spare [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
  puts "  gone  $cell"
}
step_done "patch"

# incremental placement
# New cells start between the cells they connect to. Only they are free to move while the rest
# is locked, so the layout around them stays as it was.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_cell($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "placement"

# incremental routing
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
foreach net [array names touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
global_connect
step_done "global route"

# The thread count is fixed, as in the flow, so that a rerun gives the same wires.
set_thread_count 8
detailed_route -output_drc $build/reports/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
step_done "detailed route"

write_db $build/5_eco.odb
