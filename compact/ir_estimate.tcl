# Static drop of a placed database from estimated power, to compare outlines before routing
#   IR_DB=... FLOW_BUILD=... FLOW_SDC=... FLOW_SCRIPTS=... openroad -exit compact/ir_estimate.tcl
# Cells take their power from placement parasitics and the tool's default activity, the SRAMs the
# specification's estimates (2.5 mW, 4 mW for the 256x128). Supply is 0.7 V (TT), fed from every
# M7 strap. Only the ratio to revision A's figure from the same script means anything.

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(IR_DB)
set ::clock_tree_built 0
estimate_parasitics -placement

set estimate_mw {fakeregfile_128x64 2.5 fakeregfile_64x64 2.5 fakeram7_256x32 2.5 fakeram_256x128 4.0}
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $estimate_mw [[$inst getMaster] getName]] / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
