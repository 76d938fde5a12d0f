# Revision A1 on the routed database of revision A: STATUS bit 3 (ERROR) from spare cells, in metal
# and vias only

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(ECO_START)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# base layers before the change
proc base_layers {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}
set base_before [base_layers]

# sources in revision A
# Each net was read from revision A's netlist, with the polarity that the register behind it gives.
# The flops keep QN only, so a register's QN net is its complement.
#   u_input.framing_error QN   _0048_                 not framing_error
#   u_input.length_error QN    _0047_                 not length_error
#   place3921 (BUFx5)          net3920                core reset released (core_rst_q)
#   u_regs.u_core/_1083_       u_regs.u_core/_0539_   core reset or counter clear
#   u_regs.ar_addr[0] QN       _0320_                 not ar_addr[0]
#   _3357_ (INVx1)             _1653_                 ar_addr[1]
#   _3348_ (INVx1)             _1646_                 ar_addr[3]
#   _4114_ (AO32x1)            _2099_                 register_value[3] of revision A, from
#                                                     ar_addr[9:4] and [2] low
#   _4115_ (AO32x1)            rdata[3]'s D, which takes _2099_ on B2 under the cfg reset, the
#                                                     table answer and the decode of ar_addr[9:4,2]
# The spare flop stores ERROR, so its QN is the complement.
set flop spare_flop_core0
set held spare_flop_core0_q

# new nets
# Each spare gate's inputs come off its cluster's tie net, and its output gets a net of its own.
foreach name {a1_events a1_held_clear a1_error_next a1_status_low a1_error_low a1_register3} {
  set new_net($name) [odb::dbNet_create $block $name]
}

# The spare gates are dont_touch, which guards them against repair, so the mark is lifted for the
# edit and set again.
proc connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set ::touched([$old getName]) $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $guarded
  set ::touched([$net getName]) $net
}

# next state of ERROR, in the cluster east of select
# events = framing_error or length_error; held = ERROR unless a reset or a clear comes
connect spare_cluster1_gate0 A [find_net _0048_]
connect spare_cluster1_gate0 B [find_net _0047_]
connect spare_cluster1_gate0 Y $new_net(a1_events)

connect spare_cluster1_gate1 A [find_net u_regs.u_core/_0539_]
connect spare_cluster1_gate1 B [find_net $held]
connect spare_cluster1_gate1 Y $new_net(a1_held_clear)

connect spare_cluster1_gate3 A1 [find_net net3920]
connect spare_cluster1_gate3 A2 $new_net(a1_events)
connect spare_cluster1_gate3 B1 $new_net(a1_held_clear)
connect spare_cluster1_gate3 B2 $new_net(a1_held_clear)
connect spare_cluster1_gate3 Y $new_net(a1_error_next)

connect $flop D $new_net(a1_error_next)

# read term, in the cluster north of select
# register_value[3] | (ar_addr[0] and not ar_addr[1]) and (not ar_addr[3] and ERROR)
connect spare_cluster3_gate1 A [find_net _0320_]
connect spare_cluster3_gate1 B [find_net _1653_]
connect spare_cluster3_gate1 Y $new_net(a1_status_low)

connect spare_cluster3_gate5 A [find_net _1646_]
connect spare_cluster3_gate5 B [find_net $held]
connect spare_cluster3_gate5 Y $new_net(a1_error_low)

connect spare_cluster3_gate3 A1 $new_net(a1_status_low)
connect spare_cluster3_gate3 A2 $new_net(a1_error_low)
connect spare_cluster3_gate3 B1 [find_net _2099_]
connect spare_cluster3_gate3 B2 [find_net _2099_]
connect spare_cluster3_gate3 Y $new_net(a1_register3)

connect _4115_ B2 $new_net(a1_register3)

# The gates' tie nets and the flop's lose loads and are routed again with the others.
puts "eco: [array size touched] nets touched: [lsort [array names touched]]"
set touched_file [open $build/reports/eco_a1_nets.txt w]
puts $touched_file [join [lsort [array names touched]] \n]
close $touched_file

# The touched nets lose their wires here and are routed in a session of their own
# (eco_a1_route.tcl), which reads this state as DEF.
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[base_layers] ne $base_before} {
  error "eco: the edits changed the base layers"
}
set cells_file [open $build/reports/eco_a1_cells.txt w]
puts $cells_file [join $base_before \n]
close $cells_file

write_db $build/5_a1_edit.odb
write_def $build/5_a1_edit.def
