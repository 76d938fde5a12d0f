# Sign-off configuration of dce, revision A1: STATUS bit 3 (ERROR) in metal only, on the routed revision A
# database
include = "signoff/dce.limits.toml"
design = "build/eco_a1/tree/design.json"
patience = 4

# Where the ECO stage (eco/eco_a1.mk) writes, and the routed revision A database it starts from,
# as A1_BUILD and A1_START there
[vars]
eco = "build/eco_a1"
eco_start = "build/flow/6_final.odb"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/6_a1.odb"
gds = "$eco/6_a1.gds"

[[mode]]
name = "func"
sdc = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "tuser bit 15 is reserved as 0, and the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response never rises"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are 32 bits wide and decoded on address bits 11:2, and every write updates all 32 bits, so the byte offset and the strobes are unread"

[frozen]
start = "$eco_start"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# metal and vias only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
