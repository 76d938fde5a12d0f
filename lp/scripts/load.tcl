# Shared set-up of the low-power revision's flow stages: revision A's (load_revision_a.tcl, a copy
# of the flow's load.tcl that the revision's build lays beside this file), with the memory clock
# gates below.

source [file join [file dirname [info script]] load_revision_a.tcl]

# memory clock gates
# Each macro clock pin is driven by a clock gate of its own, the ICG inside its memory wrapper.
# They are found by the pin they drive each time a stage reads its database.
if {![llength [info commands load_stage_revision_a]]} {
  rename load_stage load_stage_revision_a
  proc load_stage {odb} {
    load_stage_revision_a $odb
    set ::macro_gates [dict create]
    foreach inst [macro_insts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict set ::macro_gates $pin [[$driver getInst] getName]
          }
        }
      }
    }
  }
}

# The tree builder would clock the gates as leaves, at the flops' latency, while revision A clocks
# the macros early for hold at their inputs. So the gates wait off the tree like revision A's
# macro clock pins, and the clock hookup puts them between the macros' hookup buffers and pins.
if {![llength [info commands clock_tree_synthesis_revision_a]]} {
  rename clock_tree_synthesis clock_tree_synthesis_revision_a
  proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    foreach gate [lsort -unique [dict values $::macro_gates]] {
      [[$block findInst $gate] findITerm CLK] disconnect
    }
    puts "memory clock gates: [dict size $::macro_gates] gates off the tree"
    uplevel 1 [list clock_tree_synthesis_revision_a {*}$args]
  }
}
