# Sign-off configuration of dce, low-power revision dce_lp: revision A's function, clocks, outline
# and pins with a clock gate on every macro clock pin, built by the whole flow from the patched copy
# of the tree (lp/lp.mk)
include = "signoff/dce_lp.limits.toml"
design = "build/lp/tree/design.json"
patience = 4

# Where the revision's flow writes (LP_BUILD in lp/lp.mk), and revision A's routed database,
# from which the frozen items are compared
[vars]
lowpower = "build/lp"
revision_a = "build/flow/6_final.odb"

[files]
synth = "$lowpower/1_synth.v"
odb = "$lowpower/6_final.odb"
gds = "$lowpower/6_final.gds"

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

# The revision takes revision A's place in the chip: same ports, pin shapes and places, pin order and
# outline as revision A's routed database. Everything inside is the revision's own.
[frozen]
start = "$revision_a"
keep = ["ports", "pins", "pin_order", "outline"]
