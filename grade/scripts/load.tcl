# Shared set-up of the 1 GHz grade's flow stages: revision A's (load_revision_a.tcl, a copy of the
# flow's load.tcl that the grade's build lays beside this file), with the grade's changes below.

source [file join [file dirname [info script]] load_revision_a.tcl]

# Hold passes in every mode whatever setup does: where setup already misses, the post-route repair's
# hold step may take it further, so that a macro input that needs hold at the fast corner still gets
# its delay cells (review G4). Only the post-route repair (REPAIR_MODE set) does so. The clock-tree
# and global-route stages keep revision A's setup margin in their hold repair: passing it there, on
# estimated wires, put delay cells on the history banks' write inputs and took setup to -158 ps
# after the clock trees (attempt 1, runs/g1ghz.rst).
if {[info exists ::env(REPAIR_MODE)] && ![llength [info commands repair_timing_revision_a]]} {
  rename repair_timing repair_timing_revision_a
  proc repair_timing {args} {
    if {[lsearch -exact $args -hold] >= 0 && [lsearch -exact $args -allow_setup_violations] < 0} {
      lappend args -allow_setup_violations
    }
    uplevel 1 [list repair_timing_revision_a {*}$args]
  }
}

# Flops left on a branch of a clock tree (run g1ghz-2: u_output.m_axis_tdata[15] hung on a level-5
# branch net 66 um from its BUFx8, past 12 leaf buffers, and its clock pin saw 83.8 ps of slew at
# TT against the specification's 60 ps). After the tree is built, each flop on a net that also
# feeds clock buffers, and further than branch_sink_reach from that net's driver, moves to the
# nearest leaf net of the same root whose buffer lies within branch_sink_reach of it; one with no
# such leaf stays. The choice depends only on places and names, so it repeats. Each flop found is
# listed in the clock-tree stage's log, moved or not.
set ::branch_sink_reach 20.0

# the net at the root of a clock net, traced back through buffers
proc clock_root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_flop {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && \
    [string match *DF* [[[$iterm getInst] getMaster] getName]]}]
}

proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc move_branch_sinks {} {
  set block [ord::get_db_block]
  set leaves {}
  set far {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* $master]} {
          set driver $iterm
        }
      } elseif {[string match BUF* $master]} {
        incr buffers
      } elseif {[clock_flop $iterm]} {
        lappend flops $iterm
      }
    }
    if {$driver eq "" || ![llength $flops]} {
      continue
    }
    set root [clock_root_net $net]
    if {$buffers == 0} {
      dict lappend leaves $root [list $driver $net]
      continue
    }
    foreach iterm $flops {
      set reach [pin_distance $driver $iterm]
      if {$reach > $::branch_sink_reach} {
        lappend far [list $iterm $net $reach $root]
      }
    }
  }
  set moved 0
  foreach item $far {
    lassign $item iterm net reach root
    set best ""
    set best_reach $::branch_sink_reach
    foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
      lassign $leaf leaf_driver leaf_net
      set leaf_reach [pin_distance $leaf_driver $iterm]
      if {$leaf_reach < $best_reach} {
        set best $leaf_net
        set best_reach $leaf_reach
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      puts [format "branch sinks: %s stays on %s at %.1f um, no leaf of %s within reach" $name [$net getName] $reach $root]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "branch sinks: %s from %s at %.1f um to %s at %.1f um" $name [$net getName] $reach \
      [$best getName] $best_reach]
  }
  puts "branch sinks: $moved of [llength $far] flops further than $::branch_sink_reach um from a branch driver moved to a leaf within that reach"
}

if {![llength [info commands clock_tree_synthesis_revision_a]]} {
  rename clock_tree_synthesis clock_tree_synthesis_revision_a
  proc clock_tree_synthesis {args} {
    uplevel 1 [list clock_tree_synthesis_revision_a {*}$args]
    move_branch_sinks
  }
}
