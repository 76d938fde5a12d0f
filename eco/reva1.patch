diff --git a/model/check_model.py b/model/check_model.py
index 239adb3..954d458 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -28,11 +28,11 @@ class Bench:
         self.packet_data = None
         self.errors = []
 
-    def queue_block(self, new, prior, beats=BLOCK_BEATS):
+    def queue_block(self, new, prior, beats=BLOCK_BEATS, last=True):
         for t in range(beats):
             word = int.from_bytes(new[4 * t:4 * t + 4], 'little')
             word |= int.from_bytes(prior[4 * t:4 * t + 4], 'little') << 32
-            self.source.append((word, t == beats - 1, t == 0))
+            self.source.append((word, last and t == beats - 1, t == 0))
 
     def step(self):
         inputs = self.inputs
@@ -204,6 +204,88 @@ def reset_timing(check):
           levels == [(1, 1), (1, 1), (0, 0), (0, 0), (1, 1), (1, 1)], f"C = {big_c}, {levels}")
 
 
+def error_flag(check):
+    """STATUS bit 3 against the error counters, a clear at the event's edge and a core reset."""
+    bench = Bench()
+    bench.reset()
+    while bench.read(0x004)[1] & 0b100:
+        pass
+    for i, entry in enumerate(fixed_literal_table()):
+        bench.write(0x400 + 4 * i, entry)
+    bench.write(0x000, 1)
+    model = bench.model
+    page = bytes(4096)
+    apart = []
+
+    def step(count=1):
+        values = []
+        for _ in range(count):
+            bench.step()
+            flag = int(model.counters[2] > 0 or model.counters[3] > 0)
+            if model.core_known and model.error != flag:
+                apart.append(model.cycle)
+            values.append(model.error)
+        return values
+
+    def offer_at(cycle, beats=1, last=True):
+        while model.cycle < cycle - 1:
+            step()
+        bench.queue_block(page, page, beats, last)
+
+    # framing error, counted and flagged at the edge after the beat is taken
+    offer_at(model.cycle + 4)
+    taken = model.cycle + 1
+    flags = step(2)
+    check('ERROR set at the edge after an early tlast is taken',
+          flags == [0, 1] and bench.last_accepts[-1] == taken, f"{flags}, taken {bench.last_accepts[-1:]}")
+    check('STATUS bit 3 after a framing error', bench.read(0x004)[1] & 0b1000 == 0b1000)
+    check('ERROR cleared by the clear command', bench.write(0x010, 1) == 0 and model.error == 0)
+
+    # length error, then the tail closed with tlast
+    offer_at(model.cycle + 30, BLOCK_BEATS, last=False)
+    bench.source.append((0, True, False))
+    while bench.source_index < len(bench.source):
+        step()
+    step(30)
+    check('ERROR after a missing tlast, and not again for the tail',
+          model.counters[2:] == [0, 1] and model.error == 1, f"{model.counters}")
+
+    # clear presented in odd cycle p acts at edge p+4, against an event at p+3, p+4 and p+5
+    for offset, wanted in ((-1, 0), (0, 1), (1, 1)):
+        bench.write(0x010, 1)
+        step(40)
+        p = to_odd(bench)
+        bench.inputs.update(s_axil_awvalid=1, s_axil_awaddr=0x010, s_axil_wvalid=1,
+                            s_axil_wdata=1, s_axil_bready=1)
+        step(2)
+        bench.inputs.update(s_axil_awvalid=0, s_axil_wvalid=0)
+        offer_at(p + 3 + offset)
+        step(8)
+        check(f"clear at edge p+4, framing event at p+{4 + offset}",
+              model.counters[2] == wanted and model.error == wanted, f"{model.counters}, ERROR {model.error}")
+
+    # core_rst_n first sampled low at edge c, with the event at c and at c+1
+    for late in (0, 1):
+        bench.write(0x010, 1)
+        step(40)
+        c = to_odd(bench) + 2
+        offer_at(c - 1 + late)
+        flags = []
+        while model.cycle < c + 1:
+            cycle = model.cycle + 1
+            bench.inputs['core_rst_n'] = int(cycle not in (c, c + 1))
+            flags += step()
+        bench.inputs['core_rst_n'] = 1
+        flags += step(140)
+        wanted = [1, 0] if not late else [0, 0]
+        check(f"core reset against a framing event at c{'+1' if late else ''}",
+              flags[-142:-140] == wanted and not any(flags[-140:]) and model.counters[2] == 0,
+              f"ERROR {flags[-142:-140]}, counter {model.counters[2]}")
+
+    check('ERROR equals FRAMING_ERRORS or LENGTH_ERRORS above 0 in every cycle', not apart,
+          f"apart in cycles {apart[:5]}")
+
+
 def short_zero_table():
     """Byte 0 gets a 2-bit code, the others 9-bit codes, all clear of the fixed length codes."""
     codes = ['01']
@@ -352,6 +434,8 @@ def main():
     for name, length, note in ratios:
         print(f"  {name:28s} {length:5d} bytes  {note}")
     print(f"  {bench.model.cycle} cycles in {elapsed:.1f} s, {bench.model.cycle / elapsed:.0f} cycles/s")
+
+    error_flag(check)
     failed = results.count(False)
     print(f"{len(results) - failed} passed, {failed} failed")
     return 1 if failed else 0
diff --git a/model/dce_model.py b/model/dce_model.py
index 1e527e5..6ec7540 100644
--- a/model/dce_model.py
+++ b/model/dce_model.py
@@ -133,6 +133,7 @@ class DceModel:
 
         self._clear_core()
         self.core_known = False
+        self.error = None
         self._clear_cfg()
         self._poison_cfg(None)
         self.cfg_reset_sampled = None
@@ -163,6 +164,7 @@ class DceModel:
         self.packet = None
         self.packet_index = 0
         self.counters = [0, 0, 0, 0]
+        self.error = 0
         self.framing_event = False
         self.length_event = False
         self.tready = 0
@@ -202,6 +204,7 @@ class DceModel:
         self.ack_toggle = None
         self.ack_refused = None
         self.tready = None
+        self.error = None
 
     def _poison_cfg(self, reason):
         if self.cfg_known and reason:
@@ -230,17 +233,18 @@ class DceModel:
         return int(not enable)
 
     def status(self):
-        # BUSY and SWEEP include the cycles in which the registered core reset is low
-        if self.core_port is None:
+        # BUSY and SWEEP include the cycles in which the registered core reset is low. ERROR is
+        # a flop, so in the first of them it still holds its value from before the reset.
+        if self.core_port is None or self.error is None:
             return None
         if not self.core_port:
-            return 0b110
+            return 0b110 | (self.error << 3)
         if not self.core_known:
             return None
         idle = self.idle(self.enable)
         if idle is None:
             return None
-        return idle | (self.busy() << 1) | (int(self.sweep_left > 0) << 2)
+        return idle | (self.busy() << 1) | (int(self.sweep_left > 0) << 2) | (self.error << 3)
 
     # one core_clk cycle
 
@@ -474,7 +478,8 @@ class DceModel:
             if not self.core_known or not self.busy():
                 self.table = [None] * 256
                 self.literal_codes = [None] * 256
-            if self.counters != [0, 0, 0, 0] or self.framing_event or self.length_event:
+            if (self.counters != [0, 0, 0, 0] or self.error or self.framing_event
+                    or self.length_event):
                 self._poison_core("command pulse from an unknown cfg_clk state")
         elif pulse:
             if kind == COMMAND_CLEAR:
@@ -517,6 +522,12 @@ class DceModel:
             elif events[i]:
                 counters[i] = (counters[i] + 1) & MASK32
 
+        # ERROR, where an event wins over a clear at the same edge
+        if events[COUNTER_FRAMING] or events[COUNTER_LENGTH]:
+            self.error = 1
+        elif clear:
+            self.error = 0
+
     def _next_tready(self, core_port, enable):
         # s_axis_tready is a flop: the port's sample ANDed with the ready of the next cycle,
         # which takes ENABLE as held before this edge
diff --git a/rtl/dce_regs.sv b/rtl/dce_regs.sv
index 5e09eb8..b875c13 100644
--- a/rtl/dce_regs.sv
+++ b/rtl/dce_regs.sv
@@ -96,6 +96,7 @@ module dce_regs
   logic        status_idle;
   logic        status_busy;
   logic        status_sweep;
+  logic        status_error;
   logic [31:0] blocks;
   logic [31:0] raw_blocks;
   logic [31:0] framing_errors;
@@ -329,6 +330,9 @@ module dce_regs
       ADDR_LENGTH_ERRORS:  register_value = length_errors;
       default:             register_value = 32'd0;
     endcase
+
+    // ERROR joins here, ahead of the table answer and the cfg reset, which keep their priority.
+    register_value[3] = register_value[3] | (ar_addr == ADDR_STATUS && status_error);
   end
 
   assign read_load = (start_read && !read_table) || answer_read;
@@ -406,7 +410,8 @@ module dce_regs
     .blocks         (blocks),
     .raw_blocks     (raw_blocks),
     .framing_errors (framing_errors),
-    .length_errors  (length_errors)
+    .length_errors  (length_errors),
+    .status_error   (status_error)
   );
 
 endmodule
diff --git a/rtl/dce_regs_core.sv b/rtl/dce_regs_core.sv
index f1a75b8..dc72a4c 100644
--- a/rtl/dce_regs_core.sv
+++ b/rtl/dce_regs_core.sv
@@ -45,7 +45,8 @@ module dce_regs_core
   output logic [31:0] blocks,
   output logic [31:0] raw_blocks,
   output logic [31:0] framing_errors,
-  output logic [31:0] length_errors
+  output logic [31:0] length_errors,
+  output logic        status_error
 );
 
   logic toggle_copy;
@@ -131,6 +132,18 @@ module dce_regs_core
     assign counts[i] = count;
   end
 
+  // Error flag
+  // Like the counters, a core reset wins over an event and an event wins over a clear.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_error <= 1'b0;
+    end else if (framing_error || length_error) begin
+      status_error <= 1'b1;
+    end else if (clear_counters) begin
+      status_error <= 1'b0;
+    end
+  end
+
   assign blocks = counts[0];
   assign raw_blocks = counts[1];
   assign framing_errors = counts[2];
diff --git a/tb/dce_tb.sv b/tb/dce_tb.sv
index c1c21db..228c94d 100644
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
@@ -721,6 +728,19 @@ module dce_tb;
     end
   endtask
 
+  function automatic longint count_floor(input int index, input longint low[4], input int clears);
+    return clears == clear_number && clear_pending == 0 ? low[index] : 0;
+  endfunction
+
+  // A core reset after the capture may come before or after the sampled cycle.
+  function automatic longint count_ceiling(input int index, input longint captured);
+    longint ceiling = count_high[index];
+    if (last_core_reset >= captured && count_high_reset[index] > ceiling) begin
+      ceiling = count_high_reset[index];
+    end
+    return ceiling;
+  endfunction
+
   task automatic read_answered(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                                input longint captured, input longint low[4], input int clears);
     logic [11:0] register = {address[11:2], 2'b00};
@@ -756,7 +776,16 @@ module dce_tb;
         end
       end
       ADDR_STATUS: begin
-        // judged against the cycle it samples, with its answer edge
+        // IDLE, BUSY and SWEEP are judged against the cycle the read samples, with its answer
+        // edge. ERROR is 1 exactly while FRAMING_ERRORS or LENGTH_ERRORS is above 0.
+        longint floor_value = count_floor(2, low, clears) + count_floor(3, low, clears);
+        longint ceiling = count_ceiling(2, captured) + count_ceiling(3, captured);
+        if (floor_value > 0 && !data[3]) begin
+          fail($sformatf("%s returns %0h, ERROR 0 after %0d discarded blocks", name, data, floor_value));
+        end
+        if (ceiling == 0 && data[3]) begin
+          fail($sformatf("%s returns %0h, ERROR 1 with no discarded block since the last clear", name, data));
+        end
       end
       ADDR_THRESHOLD: begin
         if (!threshold_pending && data != 32'(threshold_value)) begin
@@ -770,12 +799,8 @@ module dce_tb;
       end
       12'h020, 12'h024, 12'h028, 12'h02C: begin
         int index = int'(register[3:2]);
-        longint floor_value = clears == clear_number && clear_pending == 0 ? low[index] : 0;
-        longint ceiling = count_high[index];
-        // a core reset after the capture may come before or after the sampled cycle
-        if (last_core_reset >= captured && count_high_reset[index] > ceiling) begin
-          ceiling = count_high_reset[index];
-        end
+        longint floor_value = count_floor(index, low, clears);
+        longint ceiling = count_ceiling(index, captured);
         if (longint'(data) < floor_value || longint'(data) > ceiling) begin
           fail($sformatf("%s returns %0d, expected %0d to %0d", name, data, floor_value, ceiling));
         end
@@ -815,8 +840,8 @@ module dce_tb;
     bit all_busy = 1'b1;
     bit all_idle = 1'b1;
     bit all_sweep = 1'b1;
-    if (data[31:3] != 0) begin
-      fail($sformatf("STATUS reads %0h, bits 31:3 must be 0", data));
+    if (data[31:4] != 0) begin
+      fail($sformatf("STATUS reads %0h, bits 31:4 must be 0", data));
     end
     if (data[0] && data[1]) begin
       fail("STATUS has IDLE and BUSY together");
@@ -835,7 +860,7 @@ module dce_tb;
     if (all_busy && !data[1]) begin
       fail($sformatf("STATUS reads %0h, sampled in cycle %0d while the core is busy", data, last));
     end
-    if (all_idle && data != 1) begin
+    if (all_idle && data[2:0] != 3'b001) begin
       fail($sformatf("STATUS reads %0h, sampled in cycle %0d while the core is idle and disabled", data, last));
     end
     if (all_sweep && !data[2]) begin
@@ -900,6 +925,10 @@ module dce_tb;
       fail($sformatf("the AXI4-Lite readies are not high and the responses low after the cfg reset edge in cycle %0d",
                      last_cfg_reset));
     end
+    if (armed && last_cfg_reset >= cycle - 2 && s_axil_rdata !== 32'd0) begin
+      fail($sformatf("s_axil_rdata is %0h after the cfg reset edge in cycle %0d, expected 0", s_axil_rdata,
+                     last_cfg_reset));
+    end
     if (armed && prev2_core_rst_n === 1'b0 && m_axis_tvalid !== 1'b0) begin
       fail("m_axis_tvalid is high in the cycle after a core reset edge");
     end
@@ -1414,7 +1443,7 @@ module dce_tb;
       $display("BENCH FAIL: no +test=<run> given");
       $finish;
     end
-    path = {"tests/cases/vectors/", test, ".vec"};
+    path = {`DCE_VECTORS, "/", test, ".vec"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("BENCH FAIL: cannot open %s", path);
diff --git a/tests/cases/scenarios.py b/tests/cases/scenarios.py
index 5fa0854..caf02ba 100644
--- a/tests/cases/scenarios.py
+++ b/tests/cases/scenarios.py
@@ -18,6 +18,8 @@ LENGTH_ERRORS = 0x02C
 TABLE = 0x400
 COUNTERS = (BLOCKS, RAW_BLOCKS, FRAMING_ERRORS, LENGTH_ERRORS)
 
+STATUS_ERROR = 0x8
+
 OKAY = 0
 SLVERR = 2
 
@@ -528,6 +530,8 @@ class Op:
         self.resp = None
         self.rdata = None
         self.status = "queued"
+        self.taken = None
+        self.answered = None
 
     @property
     def finished(self):
@@ -585,6 +589,7 @@ class LiteMaster:
                 op.ar_done = True
         for op in [op for op in self.presenting if op.aw_done and op.w_done and op.ar_done]:
             op.status = "issued"
+            op.taken = cycle
             (self.waiting_b if op.kind == "w" else self.waiting_r).append(op)
         self.presenting = [op for op in self.presenting if op.status == "active"]
 
@@ -594,6 +599,7 @@ class LiteMaster:
                     op = self.waiting_b.popleft()
                     op.resp = out("s_axil_bresp")
                     op.status = "done"
+                    op.answered = cycle
                 else:
                     raise RuntimeError("write response in cycle %d without a request" % cycle)
                 self.b_seen = 0
@@ -606,6 +612,7 @@ class LiteMaster:
                     op.resp = out("s_axil_rresp")
                     op.rdata = out("s_axil_rdata")
                     op.status = "done"
+                    op.answered = cycle
                 else:
                     raise RuntimeError("read response in cycle %d without a request" % cycle)
                 self.r_seen = 0
@@ -802,10 +809,10 @@ class Harness:
         yield lambda: self.master.idle()
 
     def wait_idle(self):
-        """Read STATUS until it shows IDLE."""
+        """Read STATUS until it shows IDLE, whatever ERROR holds."""
         while True:
             op = yield from self.access("r", STATUS)
-            if op.rdata == 1:
+            if op.rdata & ~STATUS_ERROR == 1:
                 return
             yield 16
 
@@ -1084,6 +1091,7 @@ def run_framing(h):
     h.send(sparse())
     yield lambda: good.first_cycle is not None
     h.write(THRESHOLD, 64)
+    h.read(STATUS)
     yield lambda: good.done
     yield 20
     h.write(THRESHOLD, 4096)
@@ -1513,7 +1521,7 @@ def run_counters(h):
         if i % 3 == 2:
             h.write(COMMAND, 1 | (rng.getrandbits(31) << 1))
         else:
-            h.read(FRAMING_ERRORS)
+            h.read(FRAMING_ERRORS if i % 3 == 0 else STATUS)
     yield from h.drain_master()
     yield lambda: h.source.idle()
     yield 20
@@ -1546,6 +1554,220 @@ def run_counters(h):
     h.reset_core(1)
     yield 140
     yield from h.read_counters()
+    yield from error_flag(h)
+
+
+def error_flag(h):
+    """ERROR (STATUS bit 3) against events, clears, both resets and table answers.
+
+    It follows the counters run, with ENABLE set and the table entries 0 to 15. An early tlast
+    taken at edge n, or beat 1,024 without tlast, gives its event at edge n+1. A STATUS read
+    presented in odd cycle p executes at edge p+3 and returns the value held in cycle p+3, and a
+    clear presented in odd cycle p acts at edge p+4. Each case checks the model's answers here,
+    so that the vectors hold the edges that the case names.
+    """
+    rng = h.rng
+    alphabet = bytes(range(1, 16))
+    framing = "framing"
+    length = "length"
+
+    def block():
+        new = Block.from_delta(rng, delta_sparse(rng, alphabet, 40, 8))
+        h.covers(new)
+        return new
+
+    def expect(op, mask, value, what):
+        if op.status != "done" or op.rdata & mask != value:
+            raise RuntimeError("run %s: %s reads %s, expected %x under mask %x"
+                               % (h.name, what, op.rdata, value, mask))
+
+    def until(cycle):
+        if cycle < h.cycle:
+            raise RuntimeError("run %s: cycle %d has passed (now %d)" % (h.name, cycle, h.cycle))
+        yield cycle - h.cycle
+
+    def quiet():
+        yield from h.settle()
+        yield 1 + h.cycle % 2
+
+    def read_at(edge, addr=STATUS):
+        """A read that executes at the cfg_clk edge given, with the master idle."""
+        return h.read(addr, not_before=edge - 3)
+
+    def clear_at(edge):
+        return h.write(COMMAND, 1, not_before=edge - 4)
+
+    def event(kind, edge, tail=True):
+        """A block whose error counts at the edge given, and the tail of a length case."""
+        if kind == framing:
+            yield from until(edge - 1)
+            return h.send(block(), beats=1)
+        yield from until(edge - 1024)
+        new = block()
+        sent = h.send(new, last=False)
+        if tail:
+            h.send(new, beats=1, first=BLOCK_BEATS)
+        return sent
+
+    def taken_at(sent, edge, what):
+        yield lambda: sent.done
+        if sent.last_cycle != edge - 1:
+            raise RuntimeError("run %s: %s taken at edge %s, expected %d"
+                               % (h.name, what, sent.last_cycle, edge - 1))
+
+    def clear_error():
+        op = yield from h.access("w", COMMAND, 1)
+        check = yield from h.access("r", STATUS)
+        expect(check, STATUS_ERROR, 0, "STATUS after a clear")
+        return op
+
+    # a framing error, then a length error
+    yield from clear_error()
+    yield from quiet()
+    sent = yield from event(framing, h.cycle + 4)
+    yield lambda: sent.done
+    yield 20
+    sent = yield from event(length, h.cycle + 1025)
+    yield lambda: sent.done
+    yield from quiet()
+    counts = yield from h.read_counters()
+    if counts[2:4] != [1, 1] or not counts[4] & STATUS_ERROR:
+        raise RuntimeError("run %s: framing then length error reads %s" % (h.name, counts))
+
+    # an error one edge before, at and one edge after the edge of a clear
+    cases = [(framing, -1), (framing, 0), (framing, 1), (length, 0)]
+    for kind, offset in cases:
+        yield from clear_error()
+        yield from quiet()
+        if kind == framing:
+            edge = h.cycle + 8
+            op = clear_at(edge)
+            sent = yield from event(kind, edge + offset)
+        else:
+            start = h.cycle + 1 + (h.cycle - offset) % 2
+            edge = start + 1024 - offset
+            sent = yield from event(kind, start + 1024)
+            op = clear_at(edge)
+        yield from taken_at(sent, edge + offset, "%s error %+d from the clear" % (kind, offset))
+        yield from h.finish(op)
+        if op.taken != edge - 3:
+            raise RuntimeError("run %s: clear taken at %s, expected %d" % (h.name, op.taken, edge - 3))
+        yield from quiet()
+        counter = FRAMING_ERRORS if kind == framing else LENGTH_ERRORS
+        count = yield from h.access("r", counter)
+        status = yield from h.access("r", STATUS)
+        wanted = 0 if offset < 0 else 1
+        expect(count, ~0, wanted, "%s count %+d from the clear" % (kind, offset))
+        expect(status, STATUS_ERROR, wanted << 3, "ERROR after a %s error %+d from the clear"
+               % (kind, offset))
+
+    # STATUS read at the edge of the event and at the next cfg_clk edge, on both phases
+    for phase, after in ((0, False), (0, True), (1, False), (1, True)):
+        yield from clear_error()
+        yield from quiet()
+        read_edge = h.cycle + 4 + 3
+        edge = read_edge - (2 if after else 0) if phase == 0 else read_edge + (-1 if after else 1)
+        op = read_at(read_edge)
+        sent = yield from event(framing, edge)
+        yield from taken_at(sent, edge, "framing error")
+        yield from h.finish(op)
+        if op.taken != read_edge - 2:
+            raise RuntimeError("run %s: STATUS read taken at %s" % (h.name, op.taken))
+        expect(op, STATUS_ERROR, STATUS_ERROR if after else 0,
+               "STATUS executed at edge %d, error at edge %d" % (read_edge, edge))
+
+    # errors at the first edge that samples core_rst_n low (c) and at the next (c+1), where the
+    # logic is first reset. Only the first sets ERROR, for one cycle, and the read that executes at
+    # c+1 sees it. Later reset edges meet no error, since s_axis_tready is low from cycle c+1.
+    for kind in (framing, length):
+        for late in (False, True):
+            yield from clear_error()
+            yield from quiet()
+            first = h.cycle + 8
+            if kind == length:
+                first += 1024
+            if (first + late) % 2 == 0:
+                first += 1
+            edge = first + late
+            h.reset_core(2, at=first)
+            op = read_at(first + 1 + late)
+            sent = yield from event(kind, edge, tail=False)
+            yield from taken_at(sent, edge, "%s error at reset edge c%s" % (kind, "+1" if late else ""))
+            yield from h.finish(op)
+            expect(op, 0xF, 0x6 if late else 0xE, "STATUS after a %s error at reset edge %d"
+                   % (kind, edge - first))
+            yield 140
+            counts = yield from h.read_counters()
+            if counts[2:4] != [0, 0] or counts[4] & STATUS_ERROR:
+                raise RuntimeError("run %s: counters after the core reset read %s" % (h.name, counts))
+
+    # a table read followed at once by a STATUS read: the STATUS address is taken at K+1 and the
+    # table answer loads the read data at K+2 (cfg_clk edges, K starts the table read). The entry
+    # has bit 3 clear, so that ERROR cannot hide in it.
+    entry = next(e for e in range(16, 256) if not FIXED_TABLE[e] & STATUS_ERROR)
+    sent = yield from event(framing, h.cycle + 4)
+    yield lambda: sent.done
+    yield from h.set_register(CTRL, 0)
+    yield from h.wait_idle()
+    value = FIXED_TABLE[entry] | (rng.getrandbits(12) << 20)
+    yield from h.set_register(TABLE + 4 * entry, value)
+    h.table[entry] = value
+    for busy in (False, True):
+        if busy:
+            yield from h.set_register(CTRL, 1)
+            sent = h.send(block())
+            yield lambda: sent.accepted >= 100
+        yield 1 + h.cycle % 2
+        table_read = h.read(TABLE + 4 * entry)
+        status = h.read(STATUS)
+        yield from h.finish(table_read, status)
+        if status.taken != table_read.taken + 4 or table_read.answered != status.taken + 4:
+            raise RuntimeError("run %s: table read taken at %s and answered at %s, STATUS taken at %s"
+                               % (h.name, table_read.taken, table_read.answered, status.taken))
+        expect(table_read, ~0, 0 if busy else value, "table entry %d" % entry)
+        expect(status, 0xF, 0xA if busy else 0x9, "STATUS after the table read")
+        yield from quiet()
+
+    # cfg reset after a STATUS read with ERROR set, and at the edge that executes one. The read
+    # data is 0 from then on, and ERROR stays.
+    yield from quiet()
+    status = yield from h.access("r", STATUS)
+    expect(status, STATUS_ERROR, STATUS_ERROR, "STATUS before the cfg reset")
+    yield 1 + h.cycle % 2
+    h.reset_cfg(2)
+    yield 8
+    yield from quiet()
+    read_edge = h.cycle + 3
+    abandoned = h.read(STATUS)
+    h.reset_cfg(2, at=read_edge - 1)
+    yield from h.drain_master()
+    if abandoned.status != "abandoned" or abandoned.taken != read_edge - 2:
+        raise RuntimeError("run %s: STATUS read at the cfg reset edge ends %s" % (h.name, abandoned.status))
+    yield 4
+    yield from h.wait_idle()
+    status = yield from h.access("r", STATUS)
+    expect(status, 0xF, 0x9, "STATUS after the cfg resets")
+
+    # an over-length tail dropped through a clear; its tlast is not an error
+    yield from h.set_register(CTRL, 1)
+    yield from quiet()
+    new = block()
+    body = h.send(new, last=False)
+    tail = h.send(new, beats=60, first=BLOCK_BEATS, pauses={BLOCK_BEATS + 30: 3})
+    yield lambda: body.done
+    before = h.read(STATUS)
+    h.write(COMMAND, 1)
+    during = h.read(STATUS)
+    yield from h.finish(before, during)
+    if tail.done and tail.last_cycle <= during.taken + 2:
+        raise RuntimeError("run %s: the tail ended before the STATUS read" % h.name)
+    expect(before, STATUS_ERROR | 0x2, STATUS_ERROR | 0x2, "STATUS in the dropped tail")
+    expect(during, STATUS_ERROR | 0x2, 0x2, "STATUS in the dropped tail after a clear")
+    h.send(block())
+    yield from quiet()
+    counts = yield from h.read_counters()
+    if counts[2:4] != [0, 0] or counts[4] & STATUS_ERROR:
+        raise RuntimeError("run %s: counters after the dropped tail read %s" % (h.name, counts))
 
 
 def run_matches(h):
