# Routing of the nets that revision A1 touched, with every other wire held in place

# A scratch database read from DEF, since the router stops with an out-of-memory error at its end
# when special signal nets come from a routed .odb.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/5_a1_edit.def
set block [ord::get_db_block]

set touched {}
foreach name [split [string trim [read [open $build/reports/eco_a1_nets.txt]]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "touched net $name is not in the DEF"
  }
  dict set touched $name 1
}

# Every other net is held as a special net whose shapes are special wires, which the router takes
# as fixed obstacles. Only the touched nets stay regular, and only they are routed.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$::path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] STRIPE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# The path iterator leaves out the router's patches (RECT in the DEF), so they are read from the
# DEF itself.
set patches {}
set def [open $build/5_a1_edit.def]
set net_name ""
while {[gets $def line] >= 0} {
  regexp {^\s*- (\S+)} $line -> net_name
  if {[regexp {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
      -> layer x y left bottom right top]} {
    dict lappend patches $net_name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] \
      [expr {$y + $top}]]
  }
}
close $def

set held 0
set held_patches 0
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    set name [$net getName]
    set wire_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    hold $net
    if {[llength $wire_patches]} {
      set special [lindex [$net getSWires] 0]
      foreach patch $wire_patches {
        lassign $patch layer left bottom right top
        odb::dbSBox_create $special [$tech findLayer $layer] $left $bottom $right $top STRIPE
        incr held_patches
      }
    }
    incr held
  }
}
set all_patches 0
dict for {name net_patches} $patches {
  if {![dict exists $touched $name]} {
    incr all_patches [llength $net_patches]
  }
}
if {$held_patches != $all_patches} {
  error "eco route: only $held_patches of $all_patches patches found their nets"
}
puts "eco route: $held_patches patches held with them"
puts "eco route: [dict size $touched] nets to route, $held held"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/eco_a1_congestion.rpt

# The thread count is fixed, as in the flow, so that a rerun gives the same wires.
set_thread_count 8
detailed_route -output_drc $build/reports/eco_a1_drc.rpt -drc_report_iter_step 10 -verbose 1
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "touched net $name was not routed"
  }
}
write_def $build/5_a1_routed.def
