# Spare cells for metal-only changes, placed after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Cells of a unit keep its instance name as a prefix, joined by / or, where synthesis flattened it, by a dot.
proc centroid {unit} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$unit\[./\]" [$inst getName]] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set core [$::block getCoreArea]
    puts "spare cells: no placed cell lies in $unit, so we use the core's centre"
    return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_low {name x y} {
  set tie [new_inst TIELOx1_ASAP7_75t_L ${name}_tie $x $y]
  set net [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm L] connect $net
  lappend ::untouchable $tie
  return $net
}

# gate clusters around select
# ASAP7 has no MUX2 cell, so AO22 stands in for the multiplexer.
set gates {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L}
lassign [centroid u_select] select_x select_y
set spread [ord::microns_to_dbu 12]
set untouchable {}
set cluster 0
foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
  set x [expr {$select_x + $dx * $spread}]
  set y [expr {$select_y + $dy * $spread}]
  set low [tie_low spare_cluster$cluster $x $y]
  set index 0
  foreach master $gates {
    set gate [new_inst $master spare_cluster${cluster}_gate$index $x $y]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend untouchable $gate
    incr index
  }
  incr cluster
}

# spare flops
# A dont_touch flop stops the clock tree builder, so the flops stay free. Those beside dce_regs
# hang on cfg_clk and join its chain, for a late configuration bit.
proc spare_flops {prefix clock_port count x y} {
  set clock [[$::block findBTerm $clock_port] getNet]
  set scan_enable [[$::block findBTerm scan_en] getNet]
  set low [tie_low $prefix $x $y]
  for {set index 0} {$index < $count} {incr index} {
    set flop [new_inst SDFHx1_ASAP7_75t_L $prefix$index $x $y]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    set output [odb::dbNet_create $::block $prefix${index}_q]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
  }
}
spare_flops spare_flop_core core_clk 8 $select_x $select_y
lassign [centroid u_regs] regs_x regs_y
spare_flops spare_flop_cfg cfg_clk 4 $regs_x $regs_y

# Supplies are joined before dont_touch, which global_connect would respect.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
