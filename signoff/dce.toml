# Sign-off configuration of dce, revision A
include = "signoff/dce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# Planted faults: each patch removes one line of a reset branch, and the bench run or command named
# must fail with it and pass without it. Three flags of a good block's tail (the encoder's
# eob_pending, the packer's done_valid, the buffer's pending) are caught by the tail-reset case of
# reset_edges; four flags that carry a counter's event (block_sent, raw_sent, framing_error,
# length_error) by the counters run's case of a core reset against each counter's event; and
# m_axis_tlast, which the bench compares only while m_axis_tvalid is high, by the own four-state
# run on the synthesised netlist, where it is unknown after the reset.
[[fault]]
patch = "tests/faults/encode_eob_pending_reset.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
patch = "tests/faults/packer_done_valid_reset.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
patch = "tests/faults/buffer_pending_reset.patch"
fails = "bench:run/test=reset_edges"

[[fault]]
patch = "tests/faults/output_block_sent_reset.patch"
fails = "bench:run/test=counters"

[[fault]]
patch = "tests/faults/output_raw_sent_reset.patch"
fails = "bench:run/test=counters"

[[fault]]
patch = "tests/faults/input_framing_error_reset.patch"
fails = "bench:run/test=counters"

[[fault]]
patch = "tests/faults/input_length_error_reset.patch"
fails = "bench:run/test=counters"

[[fault]]
patch = "tests/faults/output_tlast_reset.patch"
command = "make four-state-synth"
says = "unknown control output: tready"
