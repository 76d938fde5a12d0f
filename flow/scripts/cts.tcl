# Clock trees and timing repair

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# The spares keep their places for metal-only changes.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spares $inst
  }
}

# Every switching port gets a buffer of its own beside its pin.
buffer_ports

# The platform estimates clock wires at 51 ohm/um, while the trees are routed on M5 and above.
set_wire_rc -clock -layer M5

# The builder would put the SRAMs on a macro tree of their own, clocked well apart from the flops
# that talk to them, so their clock pins wait off the tree.
set macro_clock_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Port budgets count from the registers' mean clock arrival, which the constraints measure once
# the tree is built. They are read again after each change to the registers' latency.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
source $scripts/clock_hookup.tcl
read_constraints
estimate_parasitics -placement
report_clock_skew

# timing repair at both corners
# Each bank select of the history crossbar drives about 70 gates across the slot columns, and
# after routing those nets broke the slew limit by up to 57 ps (runs route-2 and route-3). A fanout
# limit, set in the flow's session only and not in the constraints, makes repair split them into
# trees while the cells can still move.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70

# The HB delay cells stand in for chains of buffers on the SRAM inputs, which need about 50 ps of
# hold at the fast corner.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -max_utilization 70
set_dont_use {HB*xp67_ASAP7_75t_*}

detailed_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_supply_pins 1

estimate_parasitics -placement
set report_stage 4_cts
source $scripts/reports.tcl
report_clock_skew
puts "cts: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
write_db $build/4_cts.odb
