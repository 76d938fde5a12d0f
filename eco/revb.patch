--- a/rtl/dce.sv
+++ b/rtl/dce.sv
@@ -59,6 +59,7 @@
 
   // Configuration
   logic        enable;
+  logic        far_literals;
   logic [12:0] threshold;
   logic        tbl_we;
   logic        tbl_re;
@@ -294,6 +295,7 @@
   ) u_select (
     .clk           (core_clk),
     .rst_n         (core_rst_q),
+    .far_literals  (far_literals),
     .sel_valid     (sel_valid),
     .sel_first     (sel_first),
     .sel_last      (sel_last),
@@ -491,6 +493,7 @@
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
     .enable         (enable),
+    .far_literals   (far_literals),
     .threshold      (threshold),
     .tbl_we         (tbl_we),
     .tbl_re         (tbl_re),
--- a/rtl/dce_regs.sv
+++ b/rtl/dce_regs.sv
@@ -35,6 +35,7 @@
   input  logic        s_axil_rready,
 
   output logic        enable,
+  output logic        far_literals,
   output logic [12:0] threshold,
 
   output logic        tbl_we,
@@ -232,6 +233,16 @@
     end
   end
 
+  // FAR_LITERALS is clocked by cfg_clk itself and has its own enable, so that one of the spare
+  // flops beside this unit can take it.
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_rst_q) begin
+      far_literals <= 1'b0;
+    end else if (write_config && aw_addr == ADDR_CTRL) begin
+      far_literals <= w_data[8];
+    end
+  end
+
   // Command to the core
   logic command_clk;
   logic start_command;
@@ -319,7 +330,7 @@
   always_comb begin
     register_value = 32'd0;
     case (ar_addr)
-      ADDR_CTRL:           register_value = {31'd0, enable};
+      ADDR_CTRL:           register_value = {23'd0, far_literals, 7'd0, enable};
       ADDR_STATUS:         register_value = {29'd0, status_sweep, status_busy, status_idle};
       ADDR_THRESHOLD:      register_value = {19'd0, threshold};
       ADDR_TABLE_SEL:      register_value = {30'd0, table_sel};
--- a/rtl/dce_select.sv
+++ b/rtl/dce_select.sv
@@ -3,11 +3,16 @@
 // walk from lane 0 (NONE), the walks from lanes 1 to 3 (SPILL), and the continuation of every
 // slot (OPEN). The registered carry then only picks one outcome, so the carry-to-carry loop is a
 // few mux levels deep.
+// A 4-byte match farther than 256 bytes goes out as four literals when the block sampled
+// FAR_LITERALS. We override only the place kinds of the token registers: the carry, the slot
+// releases, and the length and distance (which encode reads only for a match) stay as for the
+// match, and its token turns into the literals of the lanes it covers.
 module dce_select #(
   parameter int COMPARE_SLOTS = 4
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        far_literals,
 
   // select stage tag
   input  logic                        sel_valid,
@@ -130,6 +135,11 @@
   logic [8:0] next_length;
   logic [11:0] next_distance;
 
+  logic far_block;
+  logic far_token;
+  logic far_start;
+  logic [3:1] far_lit;
+
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
       match[s] = slot_match[8*s +: 8];
@@ -291,6 +301,39 @@
 
   assign slot_release = ((start_beat & ~keep) | token_bit) & {SLOTS{sel_valid}};
 
+  // Far literals
+  // FAR_LITERALS is sampled with the block's first beat, which cannot hold a far match, and
+  // holds for the rest of the block.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      far_block <= 1'b0;
+    end else if (sel_valid && sel_first) begin
+      far_block <= far_literals;
+    end
+  end
+
+  // A far 4-byte token becomes the literals of the lanes it covers in this beat. A far 4-byte
+  // match that spills is still carried, so its lanes in this beat turn into literals now, and
+  // its token in the next beat is caught as above.
+  always_comb begin
+    logic far_slot;
+
+    far_token = far_block && next_kind0 == PLACE_MATCH && next_length == 9'd4 &&
+                next_distance > 12'd256;
+
+    far_slot = 1'b0;
+    for (int s = 0; s < SLOTS; s++) begin
+      far_slot |= next_carry.slot == 3'(s) && p0[s][1:0] == next_carry.lanes &&
+                  distance[s] > 12'd256;
+    end
+    far_start = far_block && !is_open && next_carry.kind == CARRY_SPILL && far_slot;
+
+    for (int k = 1; k < 4; k++) begin
+      far_lit[k] = (far_token && (!is_spill || 2'(k) < carry_q.lanes)) ||
+                   (far_start && 2'(k) >= next_carry.lanes);
+    end
+  end
+
   // Carry and tokens, edge R+7
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -304,8 +347,8 @@
       tok_valid <= sel_valid;
       if (sel_valid) begin
         carry_q <= next_carry;
-        tok_kind0 <= next_kind0;
-        tok_lit <= next_lit;
+        tok_kind0 <= far_token ? PLACE_LITERAL : next_kind0;
+        tok_lit <= next_lit | far_lit;
         tok_length <= next_length;
         tok_distance <= next_distance;
       end else begin
--- a/tb/dce_select_ref.sv
+++ b/tb/dce_select_ref.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        far_literals,
 
   input  logic                        sel_valid,
   input  logic                        sel_first,
@@ -102,6 +103,7 @@
   logic [1:0] kind_q;
   logic [1:0] lanes_q;
   logic [2:0] slot_q;
+  logic far_q;
 
   logic [1:0] next_kind;
   logic [1:0] next_lanes;
@@ -194,6 +196,13 @@
             if (found) begin
               run = lead(match_of(start_slot), k);
               last_lane = k + run - 1;
+
+              // A far 4-byte match that reaches the next beat: its lanes here are literals now
+              if (far_q && run == 4 && last_lane > 3 && distance_of(start_slot) > 12'd256) begin
+                for (int j = k; j < 4; j++) begin
+                  lit[j] = 1'b1;
+                end
+              end
               if (last_lane <= 3) begin
                 token = 1'b1;
                 token_slot = start_slot;
@@ -218,11 +227,18 @@
         end
       end
 
-      // Token in place 0
+      // Token in place 0, or for a far 4-byte match the literals of its lanes in this beat. Its
+      // length and distance stay, since encode reads them only for a match.
       if (token) begin
         kind0 = PLACE_MATCH;
         length = 9'(token_end - p0_of(token_slot) + 12'd1);
         distance = distance_of(token_slot);
+        if (far_q && length == 9'd4 && distance > 12'd256) begin
+          kind0 = PLACE_LITERAL;
+          for (int j = 1; j < 4; j++) begin
+            lit[j] = lit[j] || 2'(j) <= token_end[1:0];
+          end
+        end
       end
 
       // Releases: slots of this start beat that did not become the carry, and the token's slot
@@ -239,6 +255,15 @@
     end
   end
 
+  // FAR_LITERALS of the block, taken with its first beat
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      far_q <= 1'b0;
+    end else if (sel_valid && sel_first) begin
+      far_q <= far_literals;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       kind_q <= CARRY_NONE;
--- a/tb/formal/select_pair.sv
+++ b/tb/formal/select_pair.sv
@@ -4,6 +4,7 @@
 ) (
   input logic                        clk,
   input logic                        rst_n,
+  input logic                        far_literals,
   input logic                        checking,
   input logic                        sel_valid,
   input logic                        sel_first,
@@ -28,6 +29,7 @@
   ) u_closing (
     .clk           (clk),
     .rst_n         (rst_n),
+    .far_literals  (far_literals),
     .sel_valid     (sel_valid),
     .sel_first     (sel_first),
     .sel_last      (sel_last),
@@ -60,6 +62,7 @@
   ) u_plain (
     .clk           (clk),
     .rst_n         (rst_n),
+    .far_literals  (far_literals),
     .sel_valid     (sel_valid),
     .sel_first     (sel_first),
     .sel_last      (sel_last),
--- a/tb/formal/select_equiv.sv
+++ b/tb/formal/select_equiv.sv
@@ -2,6 +2,7 @@
 module select_equiv (
   input logic        clk,
   input logic        rst_n,
+  input logic        far_literals,
   input logic        sel_valid,
   input logic        sel_first,
   input logic        sel_last,
@@ -23,6 +24,7 @@
     ) u_pair (
       .clk           (clk),
       .rst_n         (rst_n),
+      .far_literals  (far_literals),
       .checking      (checking),
       .sel_valid     (sel_valid),
       .sel_first     (sel_first),
--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -1,4 +1,11 @@
 // Top-level testbench of dce
+
+// A copy of the tree elsewhere in the project names its own vectors, since every run starts in the
+// project's root.
+`ifndef DCE_VECTORS
+`define DCE_VECTORS "tests/cases/vectors"
+`endif
+
 module dce_tb;
 
   // Ports
@@ -288,6 +295,7 @@
   // Registers seen through writes
   // An enable state of 2 means not known in that cycle.
   int      enable_state;
+  bit      far_state;
   int      threshold_value;
   bit      threshold_pending;
   int      table_sel;
@@ -676,6 +684,7 @@
     case (register)
       ADDR_CTRL: begin
         enable_state = int'(data[0]);
+        far_state = data[8];
         enable_pending = 1'b0;
       end
       ADDR_THRESHOLD: begin
@@ -751,8 +760,8 @@
     end
     case (register)
       ADDR_CTRL: begin
-        if (!enable_pending && data != 32'(enable_state)) begin
-          fail($sformatf("%s returns %0h, expected %0h", name, data, enable_state));
+        if (!enable_pending && data != (32'(enable_state) | 32'(far_state) << 8)) begin
+          fail($sformatf("%s returns %0h, expected %0h", name, data, 32'(enable_state) | 32'(far_state) << 8));
         end
       end
       ADDR_STATUS: begin
@@ -1214,6 +1223,7 @@
     ar_low.delete();
     ar_clears.delete();
     enable_state = 0;
+    far_state = 1'b0;
     enable_pending = 1'b0;
     threshold_value = 4096;
     threshold_pending = 1'b0;
@@ -1285,6 +1295,7 @@
     packets_raw = 0;
     answers_judged = 0;
     enable_state = 2;
+    far_state = 1'b0;
     enable_pending = 1'b0;
     threshold_value = 4096;
     threshold_pending = 1'b0;
@@ -1414,7 +1425,7 @@
       $display("BENCH FAIL: no +test=<run> given");
       $finish;
     end
-    path = {"tests/cases/vectors/", test, ".vec"};
+    path = {`DCE_VECTORS, "/", test, ".vec"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("BENCH FAIL: cannot open %s", path);
--- a/model/dce_model.py
+++ b/model/dce_model.py
@@ -15,6 +15,7 @@
 SWEEP_CYCLES = 128
 MAX_MATCH = 258
 THRESHOLD_RESET = 0x1000
+FAR_DISTANCE = 256
 MASK32 = 0xFFFFFFFF
 
 CARRY_NONE = 0
@@ -158,6 +159,7 @@
         self.pipe = [None] * 7
         self.slots = [None] * self.compare_slots
         self.carry = NO_CARRY
+        self.far_block = 0
         self.decisions = []
         self.next_packet = None
         self.packet = None
@@ -172,6 +174,7 @@
     def _clear_cfg(self):
         self.cfg_known = True
         self.enable = 0
+        self.far_literals = 0
         self.threshold = THRESHOLD_RESET
         self.table_sel = 0
         self.command_toggle = 0
@@ -208,6 +211,7 @@
             self.poison_reason = f"cycle {self.cycle}: {reason}"
         self.cfg_known = False
         self.enable = None
+        self.far_literals = None
         self.threshold = None
         self.table_sel = None
         self.command_toggle = None
@@ -255,7 +259,8 @@
         # edge, so the cfg side sees that value at a shared edge.
         core_run = self.core_port
         cfg_view = (self.command_toggle, self.command_kind, self.command_index,
-                    self.command_data, self.enable, self.threshold, self.cfg_reset_sampled)
+                    self.command_data, self.enable, self.threshold, self.cfg_reset_sampled,
+                    self.far_literals)
         if self.cycle % 2 == 0:
             self._cfg_edge(inputs, cfg_port, core_run)
         self._core_edge(inputs, core_run, cfg_view)
@@ -395,6 +400,7 @@
             return
         if address == 0x000:
             self.enable = data & 1
+            self.far_literals = (data >> 8) & 1
         elif address == 0x008:
             self.threshold = data & 0x1FFF
         elif address == 0x00C:
@@ -408,7 +414,7 @@
             return
         value = 0
         if address == 0x000:
-            value = self.enable
+            value = None if self.enable is None else self.enable | (self.far_literals << 8)
         elif address == 0x004:
             value = self.status()
         elif address == 0x008:
@@ -424,7 +430,7 @@
     # core_clk edge
 
     def _core_edge(self, inputs, core_run, cfg_view):
-        toggle, kind, index, data, enable, threshold, cfg_in_reset = cfg_view
+        toggle, kind, index, data, enable, threshold, cfg_in_reset, far_literals = cfg_view
         edge = self.cycle
 
         # table read data, captured the edge after the read
@@ -506,7 +512,7 @@
             events[COUNTER_BLOCKS] = 1
             events[COUNTER_RAW] = packet.raw
 
-        self._pipeline_edge(edge)
+        self._pipeline_edge(edge, far_literals)
         self._input_edge(inputs, edge)
         self._output_edge(edge, threshold)
 
@@ -630,13 +636,13 @@
 
     # encoding pipeline, every stage at a fixed edge after release R(t)
 
-    def _pipeline_edge(self, edge):
+    def _pipeline_edge(self, edge, far_literals):
         pipe = self.pipe
         if pipe[3] is not None:
             self._read_stage(pipe[3])
         releases = ()
         if pipe[6] is not None:
-            releases = self._select_stage(pipe[6], edge)
+            releases = self._select_stage(pipe[6], edge, far_literals)
         allocations = ()
         if pipe[2] is not None and pipe[2].candidates:
             allocations = self._allocate(pipe[2])
@@ -755,7 +761,15 @@
         beat.vectors = vectors
         beat.reads = reads
 
-    def _select_stage(self, beat, edge):
+    def _far(self, length, distance):
+        """True when a match goes out as literals under the block's FAR_LITERALS."""
+        if length != 4 or distance <= FAR_DISTANCE:
+            return False
+        if self.far_block is None:
+            self._poison_core("far match decided from an unknown FAR_LITERALS")
+        return bool(self.far_block)
+
+    def _select_stage(self, beat, edge, far_literals):
         u = beat.t
         position = 4 * u
         block = beat.block
@@ -803,6 +817,9 @@
                         continue
                     if end <= 6:
                         carry = (CARRY_SPILL, end - 3, s)
+                        if run == 4 and self._far(4, slots[s][1]):
+                            for k in range(lane, 4):
+                                literals[k] = (window >> (8 * k)) & 0xFF
                     else:
                         carry = (CARRY_OPEN, 0, s)
                     break
@@ -811,6 +828,18 @@
             if literals[0] is not None:
                 place0 = literals[0]
 
+        # A far 4-byte token gives way to the literals of its lanes in this beat. Its slot is
+        # still released as the token's.
+        if isinstance(place0, tuple) and self._far(*place0):
+            covered = spill if kind == CARRY_SPILL else 4
+            for k in range(covered):
+                literals[k] = (window >> (8 * k)) & 0xFF
+            place0 = literals[0]
+
+        # FAR_LITERALS of the block, sampled with its first beat
+        if u == 0:
+            self.far_block = far_literals
+
         releases = [s for s, slot in enumerate(slots)
                     if slot is not None and slot[2] == u and s != carry[2]]
         if token_slot is not None and token_slot not in releases:
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -12,7 +12,7 @@
 sys.path.insert(0, MODEL_DIR)
 sys.path.insert(0, ROOT)
 
-from dce_model import DceModel  # noqa: E402
+from dce_model import DceModel, INPUT_PORTS  # noqa: E402
 
 HEADER = "# generated by model/vectors.py from tests/cases/scenarios.py; do not edit"
 
@@ -98,16 +98,26 @@
 
 
 def run_scenario(name, factory, out_dir, trace, compare_slots):
+    # Every run goes twice through one model, the second time with CTRL.FAR_LITERALS set in every
+    # CTRL write. The scenario drives AXI4-Lite in the odd cycles of its own count, so the second
+    # pass starts after an even number of cycles, with one more reset cycle where needed.
     model = DceModel(compare_slots=compare_slots, trace=trace)
-    scenario = factory()
     lines = [HEADER, f"# run {name}"]
-    previous = None
-    while True:
-        inputs = scenario.next_inputs(previous)
-        if inputs is None:
-            break
-        previous = model.step(inputs)
-        lines.append(vector_line(inputs, previous))
+    for far in (False, True):
+        if far:
+            lines.append(f"# run {name} again with FAR_LITERALS set")
+            if model.cycle % 2:
+                inputs = dict.fromkeys(INPUT_PORTS, 0)
+                inputs.update(s_axil_wstrb=0xF, s_axil_bready=1, s_axil_rready=1)
+                lines.append(vector_line(inputs, model.step(inputs)))
+        scenario = factory(far=far)
+        previous = None
+        while True:
+            inputs = scenario.next_inputs(previous)
+            if inputs is None:
+                break
+            previous = model.step(inputs)
+            lines.append(vector_line(inputs, previous))
     path = os.path.join(out_dir, f"{name}.vec")
     with open(path, 'w') as handle:
         handle.write('\n'.join(lines) + '\n')
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -7,9 +7,11 @@
 import zlib
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases'))
 
 from dce_model import DceModel, INPUT_PORTS, BLOCK_BEATS, LATENCY_CYCLES, GAP_CYCLES
 from deflate import fixed_literal_table, inflate
+from scenarios import far_lane_plan, page_far_lanes
 
 BLOCK_SPACING = BLOCK_BEATS + GAP_CYCLES
 
@@ -17,13 +19,14 @@
 class Bench:
     """Drives the model like a testbench: a stream source, an AXI4-Lite master, a packet sink."""
 
-    def __init__(self, compare_slots=4):
-        self.model = DceModel(compare_slots)
+    def __init__(self, compare_slots=4, trace=False):
+        self.model = DceModel(compare_slots, trace)
         self.inputs = dict.fromkeys(INPUT_PORTS, 0)
         self.source = []
         self.source_index = 0
         self.first_accepts = []
         self.last_accepts = []
+        self.accepts = []
         self.packets = []
         self.packet_data = None
         self.errors = []
@@ -47,6 +50,7 @@
             raise RuntimeError(f"model state became unknown: {self.model.poison_reason}")
 
         if inputs['s_axis_tvalid'] and outputs['s_axis_tready']:
+            self.accepts.append(cycle)
             if first:
                 self.first_accepts.append(cycle)
             if last:
@@ -244,6 +248,63 @@
     return blocks
 
 
+def far_literals(check):
+    """A page of planted matches with FAR_LITERALS clear and set.
+
+    Only the 4-byte matches at distances above 256 may change, into literals, and both packets
+    decode to the delta. The setting is sampled where select decides beat 0, eight edges after
+    the edge that accepts beat 1.
+    """
+    generator = random.Random(31)
+    delta = page_far_lanes(generator)
+    prior = generator.randbytes(4096)
+    new = bytes(a ^ b for a, b in zip(prior, delta))
+    table = fixed_literal_table()
+    lengths = []
+    for far in (0, 1):
+        bench = Bench(trace=True)
+        bench.reset()
+        while bench.read(0x004)[1] & 0b100:
+            pass
+        for i, entry in enumerate(table):
+            bench.write(0x400 + 4 * i, entry)
+        bench.write(0x000, 1 | far << 8)
+        check(f"FAR_LITERALS {far}: CTRL read back", bench.read(0x000) == (0, 1 | far << 8))
+        bench.queue_block(new, prior)
+        while bench.source_index < len(bench.source):
+            bench.step()
+        bench.run(LATENCY_CYCLES + 520)
+        if len(bench.packets) != 1 or (bench.packets[0][2] >> 13) & 1:
+            check(f"FAR_LITERALS {far}: one compressed packet", False, str(bench.packets))
+            continue
+        data = bench.packets[0][1]
+        lengths.append(len(data))
+        try:
+            ours = inflate(data, table)
+        except ValueError as error:
+            ours = f"decode error {error}"
+        check(f"FAR_LITERALS {far}: own decoder", ours == delta)
+        try:
+            theirs = zlib.decompress(data, -15)
+        except zlib.error as error:
+            theirs = f"zlib error {error}"
+        check(f"FAR_LITERALS {far}: zlib", theirs == delta)
+
+        trace = bench.model.trace
+        tokens = {(entry['beat'], entry['place0']) for entry in trace if isinstance(entry['place0'], tuple)}
+        wrong = []
+        for target, distance, length in far_lane_plan():
+            sent = ((target + length - 1) // 4, (length, distance)) in tokens
+            if sent != (not far or length != 4 or distance <= 256):
+                wrong.append((target, distance, length))
+        check(f"FAR_LITERALS {far}: planted matches sent as tokens or literals", not wrong, str(wrong))
+        first = [entry['edge'] for entry in trace if entry['beat'] == 0]
+        check(f"FAR_LITERALS {far}: sampled at edge m+8", first == [bench.accepts[1] + 8],
+              f"{first}, beat 1 taken at {bench.accepts[1]}")
+    check("FAR_LITERALS lengthens the packet under the fixed codes",
+          len(lengths) == 2 and lengths[1] > lengths[0], str(lengths))
+
+
 def main():
     generator = random.Random(2024)
     results = []
@@ -352,6 +413,8 @@
     for name, length, note in ratios:
         print(f"  {name:28s} {length:5d} bytes  {note}")
     print(f"  {bench.model.cycle} cycles in {elapsed:.1f} s, {bench.model.cycle / elapsed:.0f} cycles/s")
+
+    far_literals(check)
     failed = results.count(False)
     print(f"{len(results) - failed} passed, {failed} failed")
     return 1 if failed else 0
--- a/tests/cases/scenarios.py
+++ b/tests/cases/scenarios.py
@@ -18,6 +18,8 @@
 TABLE = 0x400
 COUNTERS = (BLOCKS, RAW_BLOCKS, FRAMING_ERRORS, LENGTH_ERRORS)
 
+FAR_LITERALS = 0x100
+
 OKAY = 0
 SLVERR = 2
 
@@ -434,6 +436,203 @@
     return bytes(data)
 
 
+# Far matches
+
+def rotl32(value, count):
+    return ((value << count) | (value >> (32 - count))) & 0xFFFFFFFF
+
+
+def hash_place(data, position):
+    """Bank and bucket of the key at a position."""
+    key = int.from_bytes(data[position:position + 4], "little")
+    x = key ^ rotl32(key, 9) ^ rotl32(key, 22)
+    return x & 7, (x >> 3) & 127
+
+
+def surely_granted(data, position):
+    """No lower lane of the beat asks for the bank, and no lane of the two beats before has the bucket."""
+    place = hash_place(data, position)
+    start = position - position % 4
+    if any(hash_place(data, p)[0] == place[0] for p in range(start, position)):
+        return False
+    return all(hash_place(data, p) != place for p in range(max(0, start - 8), start))
+
+
+def match_found(data, target, distance, length):
+    """True when the lookup at target surely finds target - distance, and the match is length bytes."""
+    source = target - distance
+    if data[target - 1] == data[source - 1] or data[target:target + length] != data[source:source + length]:
+        return False
+    if target + length < BLOCK_BYTES and data[target + length] == data[source + length]:
+        return False
+    if not (surely_granted(data, source) and surely_granted(data, target)):
+        return False
+    # one later key in the bucket moves the source to entry 1, a second one drops it
+    place = hash_place(data, source)
+    return sum(hash_place(data, p) == place for p in range(source + 1, target)) <= 1
+
+
+def repeated_keys(data, allowed, zeros=()):
+    seen = {}
+    for p in range(BLOCK_BYTES - 3):
+        if any(start - 3 <= p < end for start, end in zeros):
+            continue
+        key = bytes(data[p:p + 4])
+        if key in seen and (seen[key], p) not in allowed:
+            return True
+        seen[key] = p
+    return False
+
+
+def page_planted(rng, plan, low=0, high=255, zeros=()):
+    """Unique random page with the planned matches (target, distance, length), each surely found.
+
+    Each match's bytes, with the byte on either side of its source, are drawn again until its
+    lookups are granted whatever came before, its source stays in its bucket, and no other four
+    bytes repeat. Targets come in increasing order.
+    The ranges in zeros are zero instead, which keeps a page of 8-bit literals short.
+    """
+    data = unique_random(rng, BLOCK_BYTES, low, high)
+    for start, end in zeros:
+        data[start:end] = bytes(end - start)
+    allowed = set()
+    done = []
+    for target, distance, length in plan:
+        source = target - distance
+        if source < 1:
+            raise ValueError("the match at %d has no source in the page" % target)
+        for attempt in range(200):
+            trial = bytearray(data)
+            trial[source - 1:source + length + 1] = bytes(rng.randint(low, high) for _ in range(length + 2))
+            trial[target:target + length] = trial[source:source + length]
+            pairs = {(source + i, target + i) for i in range(length - 3)}
+            changed = (source - 3, source + length, target - 3, target + length)
+            near = [case for case in done
+                    if any(case[0] - case[1] - 8 <= at <= case[0] + case[2] + 3 for at in changed)]
+            if (all(match_found(trial, *case) for case in near + [(target, distance, length)])
+                    and not repeated_keys(trial, allowed | pairs, zeros)):
+                data = trial
+                allowed |= pairs
+                done.append((target, distance, length))
+                break
+        else:
+            raise RuntimeError("no bytes found for the match at %d" % target)
+    broken = [case for case in done if not match_found(data, *case)]
+    if broken:
+        raise RuntimeError("planted matches lost: %s" % broken)
+    return bytes(data)
+
+
+def far_plan(start, cases):
+    """Targets for (lane, distance, length, gap) cases, each gap bytes after the one before.
+
+    A case with a gap below 8 stays with the one before it. Each such group moves on by whole
+    beats until no source falls on bytes that an earlier match or source already uses.
+    """
+    groups = []
+    for case in cases:
+        if groups and case[3] < 8:
+            groups[-1].append(case)
+        else:
+            groups.append([case])
+    plan = []
+    used = set()
+    p = start
+    for group in groups:
+        shift = 0
+        while True:
+            trial = []
+            q = p + shift
+            for lane, distance, length, gap in group:
+                q += gap
+                q += (lane - q) % 4
+                trial.append((q, distance, length))
+                q += length
+            targets = set().union(*[range(t - 1, t + n + 1) for t, _, n in trial])
+            sources = [set(range(t - d - 1, t - d + n + 1)) for t, d, n in trial]
+            taken = used | targets
+            clear = all(t - d >= 1 for t, d, _ in trial)
+            for span in sources:
+                clear = clear and not span & taken
+                taken |= span
+            if clear:
+                break
+            shift += 4
+            if shift > BLOCK_BYTES:
+                raise ValueError("no room for the matches from %d" % p)
+        plan += trial
+        used = taken
+        p = q
+    return plan
+
+
+def far_lane_plan():
+    """4-byte matches at distances 256 and 257 from every lane, 5-byte far matches, pairs."""
+    cases = []
+    for lane in range(4):
+        cases += [(lane, 256, 4, 20), (lane, 257, 4, 20), (lane, 257, 5, 20)]
+    # back to back: far spill then far start, a far token and a far start in one beat,
+    # near spill then far start, far spill then near start, far at lane 0 in two beats
+    cases += [(1, 257, 4, 24), (2, 300, 4, 1),
+              (2, 270, 4, 24), (2, 280, 4, 0),
+              (3, 100, 4, 24), (3, 400, 4, 0),
+              (1, 260, 4, 24), (1, 50, 4, 0),
+              (0, 290, 4, 24), (0, 310, 4, 0)]
+    cases += [(lane, 1500 + 300 * lane, 4, 1400 if lane == 0 else 40) for lane in range(4)]
+    return far_plan(600, cases)
+
+
+def page_far_lanes(rng):
+    return page_planted(rng, far_lane_plan(), 0, 143, [(3000, BLOCK_BYTES)])
+
+
+def page_far_end(rng, target):
+    """A few far matches, the last one at target and running to the block's end or into its last beat."""
+    plan = far_plan(800, [(lane, 257 + 13 * lane, 4, 40) for lane in range(4)])
+    return page_planted(rng, plan + [(target, 300, 4)], 0, 143, [(1200, 3700)])
+
+
+def page_far_overflow(rng):
+    """8-bit literals only, with three far matches.
+
+    4,096 literals of 8 bits make 32,778 bits (4,098 bytes) with the header and end code. Each
+    4-byte match at distance 257 to 384 takes 19 bits for 32, so the page is 4,093 bytes
+    with the matches and 4,098, an overflow, when they go out as literals.
+    """
+    plan = [(1000, 257, 4), (2001, 300, 4), (3002, 384, 4)]
+    return page_planted(rng, plan, 0, 143)
+
+
+def page_far_tuned(rng, count=40):
+    """Far matches of cheap bytes in a zero page, for the alternate table.
+
+    Each island is 16 bytes of 9- or 10-bit literals, four bytes drawn from 0x00 and the 5-bit
+    " eta" (two zeros at least, 14 bits or less), and 16 more. The islands of the first half
+    come again in the second, about 2,100 bytes later, as far matches of 22 bits, so the setting
+    shortens the page. The 16 bytes on either side keep the zero runs' compare slots away from
+    the cheap bytes.
+    """
+    cheap = b" eta"
+    dear = bytes(b for b in range(1, 0xDE) if b not in cheap)
+    data = bytearray(BLOCK_BYTES)
+    keys = set()
+    for i in range(count):
+        source = 100 + 44 * i + i % 4
+        target = 2200 + 44 * i + 3 * i % 4
+        while True:
+            key = [0, 0, rng.choice(cheap), rng.choice(cheap)]
+            rng.shuffle(key)
+            key = bytes(key)
+            if key not in keys:
+                keys.add(key)
+                break
+        for at in (source, target):
+            data[at - 16:at] = bytes(rng.choice(dear) for _ in range(16))
+            data[at:at + 4] = key
+            data[at + 4:at + 20] = bytes(rng.choice(dear) for _ in range(16))
+    return bytes(data)
+
+
 # Cycle-level agents
 
 class Beat:
@@ -650,11 +849,13 @@
     """Runs a scenario program against the model, one core_clk cycle per call.
 
     The program is a generator. It acts on the agents and yields either a number
-    of cycles to wait or a condition to wait for.
+    of cycles to wait or a condition to wait for. With far set, every CTRL write
+    sets FAR_LITERALS unless it says otherwise.
     """
 
-    def __init__(self, name, program, seed):
+    def __init__(self, name, program, seed, far=False):
         self.name = name
+        self.far = far
         self.rng = random.Random(seed)
         self.cycle = 0
         self.source = Source()
@@ -747,7 +948,10 @@
     def note(self, message):
         sys.stderr.write("scenario %s, cycle %d: %s\n" % (self.name, self.cycle, message))
 
-    def write(self, addr, data, **options):
+    def write(self, addr, data, far=None, **options):
+        if addr == CTRL:
+            far = self.far if far is None else far
+            data = (data & ~FAR_LITERALS) | (FAR_LITERALS if far else 0)
         op = Op("w", addr, data, **options)
         self.master.queue.append(op)
         return op
@@ -1559,6 +1763,7 @@
         h.send(Block.from_delta(rng, page))
     yield from h.settle()
     yield from h.read_counters()
+    yield from far_matches(h)
 
 
 def run_conflicts(h):
@@ -1573,8 +1778,82 @@
     yield from h.read_counters()
 
 
+def far_matches(h):
+    """Far 4-byte matches: every lane, block ends, the length limits and writes during a block.
+
+    They follow the matches run, with the literal table fixed and ENABLE set.
+    """
+    rng = h.rng
+    lanes = Block.from_delta(rng, page_far_lanes(rng))
+    ends = [Block.from_delta(rng, page_far_end(rng, target)) for target in (4092, 4089)]
+    overflow = Block.from_delta(rng, page_far_overflow(rng))
+    tuned = Block.from_delta(rng, page_far_tuned(rng))
+
+    def packet(block):
+        sent = h.send(block)
+        found = yield from h.packet_of(sent)
+        return sent, found["tuser"]
+
+    def expect(what, tuser, wanted):
+        if tuser != wanted:
+            raise RuntimeError("run %s: %s gives tuser %04x, expected %04x" % (h.name, what, tuser, wanted))
+
+    # distances 256 and 257 at every lane, pairs across beats, matches at the block end
+    _, plain = yield from packet(lanes)
+    for block in ends:
+        h.send(block)
+
+    # 8-bit literals with three far matches overflow only with the setting
+    _, tuser = yield from packet(overflow)
+    expect("the overflow page", tuser, 0x7000 if h.far else 4093)
+    yield from h.settle()
+
+    # FAR_LITERALS turned over at the last cfg_clk edge that counts for a block and at the first
+    # one that does not, around edge m+8 (edge m takes the second beat), then back mid-block.
+    # The blocks start in even and in odd cycles, so the sample edge falls on both phases.
+    for phase, counts in ((0, True), (0, False), (1, True), (1, False)):
+        yield 1 if (h.cycle + 1) % 2 == phase else 2
+        sent = h.send(lanes)
+        yield lambda: sent.first_cycle is not None
+        sample = sent.first_cycle + 1 + 8
+        edge = sample - 1 - (sample - 1) % 2 if counts else sample + sample % 2
+        yield edge - 3 - h.cycle
+        h.write(CTRL, 1, far=not h.far)
+        yield lambda: sent.accepted >= 600
+        h.write(CTRL, 1)
+        found = yield from h.packet_of(sent)
+        if (found["tuser"] != plain) != counts:
+            raise RuntimeError("run %s: a write at edge %d does not act on the block sampled at %d as documented"
+                               % (h.name, edge, sample))
+        yield from h.settle()
+
+    # under a delta-tuned table the setting shortens a block, here below THRESHOLD
+    yield from h.set_register(CTRL, 0)
+    yield from h.settle()
+    yield from h.program_table(ALTERNATE_TABLE)
+    h.covers(tuned)
+    lengths = []
+    for far in (False, True):
+        yield from h.set_register(CTRL, 1, far=far)
+        _, tuser = yield from packet(tuned)
+        lengths.append(tuser)
+    if not lengths[1] < lengths[0] < 4096:
+        raise RuntimeError("run %s: tuned page lengths %s" % (h.name, lengths))
+    yield from h.set_register(THRESHOLD, lengths[1])
+    for far in (True, False):
+        yield from h.set_register(CTRL, 1, far=far)
+        _, tuser = yield from packet(tuned)
+        expect("the tuned page at THRESHOLD", tuser, lengths[1] if far else 0x3000)
+    yield from h.set_register(THRESHOLD, 4096)
+    yield from h.set_register(CTRL, 1)
+    yield from h.settle()
+    yield from h.read_counters()
+    h.read(CTRL)
+    yield from h.drain_master()
+
+
 def runner(name, program, seed):
-    return lambda: Harness(name, program, seed)
+    return lambda far=False: Harness(name, program, seed, far)
 
 
 RUNS = {
