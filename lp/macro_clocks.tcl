# Clock arrival and slew (ps) at every macro clock pin, and the slack of the gate enable in front of it
#   CLOCKS_DB: database from the clock-tree stage on; CLOCKS_SPEF: its extraction, else the global
#   route's estimate; CLOCKS_OUT: tab-separated table

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(CLOCKS_DB)
set ::clock_tree_built 1
proc parasitics {} {
  if {[info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne ""} {
    read_spef $::env(CLOCKS_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
parasitics
read_constraints
parasitics

proc ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f $value]
}

set out [open $::env(CLOCKS_OUT) w]
puts $out [join {pin late_ss early_ff slew_ss gate gate_master enable_setup_ss enable_hold_ff} \t]
set pins 0
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    set gate "-"
    set master "-"
    set setup "-"
    set hold "-"
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
        set master [[[$driver getInst] getMaster] getName]
        set enable [get_pins $gate/ENA]
        set setup [ps [get_property $enable slack_max]]
        set hold [ps [get_property $enable slack_min]]
      }
    }
    puts $out [join [list $name [ps $late] [ps $early] [ps $slew] $gate $master $setup $hold] \t]
    incr pins
  }
}
close $out
puts "macro clocks: $pins clock pins written to $::env(CLOCKS_OUT)"
