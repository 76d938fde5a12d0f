# Constraints of one mode, written out as plain SDC

source $::env(FLOW_SCRIPTS)/handoff_libs.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the registers' mean clock arrival, which the constraints measure on
# the built tree. With the three corners loaded together, the reference register they name is the
# one nearest the mean at all three, so one file serves every corner.
set ::clock_tree_built 1
read_sdc_checked $::env(HANDOFF_SDC)

set written $::env(HANDOFF_SDC_OUT).written
write_sdc -no_timestamp -digits 4 $written

# The Liberty views are written without the clock ports' driving cell, which write_timing_model
# would otherwise add into every arc.
set clock_ports {}
if {[info exists ::env(HANDOFF_NO_CLOCK_DRIVER)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set in [open $written]
set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# dce, $::env(HANDOFF_TITLE)"
puts $out "# Times in ps, capacitances in fF."
puts $out "set_units -time ps -capacitance fF"
set dropped 0
set derates {}
foreach line [split [read $in] \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  # The macros' one view is read at each corner, so their derates come once for every corner.
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  puts $out $line
}
close $in
close $out
file delete $written
if {$dropped != [llength $clock_ports]} {
  error "dropped $dropped driving cells for the [llength $clock_ports] clock ports $clock_ports"
}
puts "wrote $::env(HANDOFF_SDC_OUT)"
