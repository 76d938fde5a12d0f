# Liberty timing model of the block at one corner

# One corner a session: with several loaded, the fast view takes the slow corner's clock-to-output
# and hides hold misses at the top.
set corner $::env(HANDOFF_CORNERS)
source $::env(FLOW_SCRIPTS)/handoff_libs.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_DIR)/dce_$corner.spef
read_sdc $::env(HANDOFF_SDC)

# write_timing_model counts source latency into the model, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name dce_$corner -cell_name dce $::env(HANDOFF_DIR)/dce_$corner.lib
