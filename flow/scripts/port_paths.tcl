# No path from an input port to an output port

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $build/1_synth.odb

# Chip integration times each port against its own clock only, so a path that runs from one port
# to another through logic is left to the top. Every one is reported, unconstrained ones too.
set paths [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained \
  -path_delay max -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
set report [open $build/reports/port_paths.rpt w]
foreach path $paths {
  puts $report "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
close $report
if {[llength $paths]} {
  foreach path [lrange $paths 0 9] {
    puts "port path: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  error "[llength $paths] paths from an input port to an output port, see $build/reports/port_paths.rpt"
}
puts "port paths: none from an input port to an output port"
