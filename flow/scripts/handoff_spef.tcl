# Parasitics of the routed wires, one SPEF for each corner

read_db $::env(HANDOFF_ODB)

# ASAP7 has one set of extraction rules, so the corners share one extraction, as in the flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set first [lindex $::env(HANDOFF_CORNERS) 0]
write_spef $::env(HANDOFF_DIR)/dce_$first.spef
foreach corner [lrange $::env(HANDOFF_CORNERS) 1 end] {
  file copy -force $::env(HANDOFF_DIR)/dce_$first.spef $::env(HANDOFF_DIR)/dce_$corner.spef
}
