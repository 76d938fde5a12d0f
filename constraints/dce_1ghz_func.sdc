# Functional constraints of dce, speed grade dce_1ghz, in ps and fF. Revision A's constraints with
# core_clk at 1,000 ps (cfg_clk, divided by two, at 2,000 ps); every other entry is the same.

# Clocks

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk is divided from core_clk at the chip top, so we derive it from the core_clk port. Its edges
# then fall on every other core_clk edge, and each crossing is timed as a path of one core_clk period.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 65 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Mode

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times the functional mode with scan shift off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that the chains' shift paths are timed and repaired with the
  # functional ones. scan_en itself changes only between shift and capture, at the tester's 10 ns,
  # so its paths get that period while their hold checks stay as they are.
  set_max_delay 10000 -from [get_ports scan_en]
}

# Port groups

set dma_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast core_rst_n}]
set dma_outputs [get_ports s_axis_tready]
set buffer_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tkeep[*] m_axis_tuser[*]}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_inputs [get_ports {scan_in[15]}]
set cfg_scan_outputs [get_ports {scan_out[15]}]
set clock_ports [get_ports {core_clk cfg_clk}]

# Drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $clock_ports $dma_inputs $axil_inputs \
  $core_scan_inputs $cfg_scan_inputs [get_ports scan_en]]
set_load 5 [concat $dma_outputs $axil_outputs $core_scan_outputs $cfg_scan_outputs]
set_load 10 $buffer_outputs

# Derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have only a typical view, so their own delays carry twice the margin.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port delays, against the registers' mean clock arrival

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# DMA input
set_input_delay {*}$core_outside -max 400 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 560 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# write buffer
set_output_delay {*}$core_outside -max 560 $buffer_outputs
set_output_delay {*}$core_outside -min 0 $buffer_outputs

# AXI4-Lite
set_input_delay {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# scan
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 560 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 400 $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max 560 $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs
