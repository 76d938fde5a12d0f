# Buckeye-DCE sign-off limits of the low-power revision, from the specification's targets:
# revision A's function, clocks, port budgets and outline, with a goal on total power
kind = "block"
kit = "asap7"

# ceiling at twice the planned size, which is about 40,000 placed cells at
# six compare slots (the hand-off sheet estimated about 50,000)
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power estimates, added to each instance
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram_256x128 = 4.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.065]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.065]

# DMA side, adjacent
[[timing.port]]
name = ["s_axis_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# write buffer, across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 10.0

# AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axil_*", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks and anything else in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload figures from the bench
[[goal]]
figure = "bench_block_cycles"
max = 1040

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline at RTL freeze: 50% utilization of the as-built area (cells, taps
# and macros, 16,530 um2), about 2:1 wide, with the 2.16 um ring, rounded up
# for the row and track grid
[[goal]]
figure = "die_area_um2"
max = 35200

# total power at the typical corner on the bench's workload, with the SRAM
# estimates above: at most 140 mW, against revision A's 179.2 mW
[[goal]]
figure = "power_mw"
max = 140
