# Sign-off configuration of dce, compact derivative dce_compact: revision A's netlist and
# constraints in a die of at most 27,000 um2 (compact/compact.mk)
include = "signoff/dce_compact.limits.toml"
design = "design.json"
patience = 4

# Where the derivative's flow writes (C_BUILD in compact/compact.mk), and revision A's routed
# database, from which the frozen items are compared
[vars]
compact = "build/compact"
revision_a = "build/flow/6_final.odb"

[files]
synth = "$compact/1_synth.v"
odb = "$compact/6_final.odb"
gds = "$compact/6_final.gds"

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

# The derivative keeps revision A's ports, and each pin on revision A's edge and in revision A's
# order along it. Its outline and pin places are its own.
[frozen]
start = "$revision_a"
keep = ["ports", "pin_order"]
