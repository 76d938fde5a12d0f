# Scan chains stitched by location

set block [ord::get_db_block]
set core_chains 15

# Each flop's clock port is found by walking back through clock gates, buffers and inverters.
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

set flops(core_clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "scan stitch: [$inst getName] is clocked from '$port', neither core_clk nor cfg_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# A chain runs south along the west half of its stripe and back north along the east half, so that
# both its ends lie near the scan pins on the north edge.
proc snake {entries} {
  set sorted [lsort -integer -index 1 $entries]
  set half [expr {[llength $sorted] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $sorted $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
}

proc stitch {chain insts} {
  set scan_in [$::block findBTerm scan_in\[$chain\]]
  set scan_out [$::block findBTerm scan_out\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_in_$chain]
    $scan_in connect $net
  }
  foreach inst $insts {
    set shift [$inst findITerm SI]
    $shift disconnect
    $shift connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Once the port leaves that net, the net and the tie and buffers that
  # drove only it go, since a netlist would otherwise write the port's name for a second driver.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_net $old
}

proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set input "NULL"
    if {$driver ne ""} {
      set pin [$driver findITerm A]
      if {$pin ne "NULL"} {
        set input [$pin getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

set core_flops [lsort -integer -index 1 $flops(core_clk)]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch $chain [snake [lrange $core_flops $first $last]]
}
stitch $core_chains [snake $flops(cfg_clk)]
puts "scan stitch: $count core_clk flops in $core_chains chains, [llength $flops(cfg_clk)] cfg_clk flops in one"
