// Top-level testbench of dce
module dce_tb;

  // Ports

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tkeep;
  logic [15:0] m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dce dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Constants from the documents

  localparam int BLOCK_BEATS = 1024;
  localparam longint GAP_CYCLES = 12;
  localparam longint LATENCY_CYCLES = 18;
  localparam longint DECISION_CYCLES = 16;
  localparam longint SWEEP_CYCLES = 128;
  localparam int RAW_BEATS = 512;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int HISTORY = 64;
  localparam longint HISTORY_SPAN = 64;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_TABLE_SEL = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;

  function automatic longint period_ps();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    return longint'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  // Clocks
  // One process drives both clocks, so that every second core_clk edge and the cfg_clk edge fall
  // in the same time step.

  longint edge_count;

  initial begin : clocks
    longint period;
    longint high;
    period = period_ps();
    high = period / 2;
    edge_count = 0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    #(period * 1ps);
    forever begin
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      cfg_clk = edge_count % 2 == 0;
      #(high * 1ps);
      core_clk = 1'b0;
      #((period - high) * 1ps);
    end
  end

  initial begin : watchdog
    #(period_ps() * WATCHDOG_CYCLES * 1ps);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  function automatic int history_at(input longint at);
    return int'(at % HISTORY_SPAN);
  endfunction

  // Error reporting

  int errors;
  longint first_error_cycle;
  longint cycle;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error_cycle = cycle;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected outputs

  logic        exp_check;
  logic        exp_tready;
  logic        exp_tvalid;
  logic        exp_tlast;
  logic [7:0]  exp_tkeep;
  logic [15:0] exp_tuser;
  logic [63:0] exp_tdata;
  logic        exp_awready;
  logic        exp_wready;
  logic        exp_bvalid;
  logic [1:0]  exp_bresp;
  logic        exp_arready;
  logic        exp_rvalid;
  logic [1:0]  exp_rresp;
  logic [31:0] exp_rdata;
  int          vector_mismatches;

  task automatic compare(input string name, input logic [63:0] expected, input logic [63:0] got);
    if (got !== expected) begin
      vector_mismatches = vector_mismatches + 1;
      fail($sformatf("%s expected %0h got %0h (vectors)", name, expected, got));
    end
  endtask

  task automatic compare_vectors();
    if (!exp_check) begin
      return;
    end
    compare("s_axis_tready", 64'(exp_tready), 64'(s_axis_tready));
    compare("m_axis_tvalid", 64'(exp_tvalid), 64'(m_axis_tvalid));
    compare("s_axil_awready", 64'(exp_awready), 64'(s_axil_awready));
    compare("s_axil_wready", 64'(exp_wready), 64'(s_axil_wready));
    compare("s_axil_bvalid", 64'(exp_bvalid), 64'(s_axil_bvalid));
    compare("s_axil_arready", 64'(exp_arready), 64'(s_axil_arready));
    compare("s_axil_rvalid", 64'(exp_rvalid), 64'(s_axil_rvalid));
    if (exp_tvalid) begin
      compare("m_axis_tlast", 64'(exp_tlast), 64'(m_axis_tlast));
      compare("m_axis_tkeep", 64'(exp_tkeep), 64'(m_axis_tkeep));
      compare("m_axis_tuser", 64'(exp_tuser), 64'(m_axis_tuser));
      compare("m_axis_tdata", exp_tdata, m_axis_tdata);
    end
    if (exp_bvalid) begin
      compare("s_axil_bresp", 64'(exp_bresp), 64'(s_axil_bresp));
    end
    if (exp_rvalid) begin
      compare("s_axil_rresp", 64'(exp_rresp), 64'(s_axil_rresp));
      compare("s_axil_rdata", 64'(exp_rdata), 64'(s_axil_rdata));
    end
  endtask

  // Ports of the previous cycle

  logic        prev_core_rst_n;
  logic        prev2_core_rst_n;
  logic        prev_cfg_rst_n;
  logic        prev_tvalid;
  logic        prev_tready;
  logic        prev_tlast;
  logic [63:0] prev_tdata;
  logic        prev_awvalid;
  logic        prev_awready;
  logic [11:0] prev_awaddr;
  logic        prev_wvalid;
  logic        prev_wready;
  logic [31:0] prev_wdata;
  logic        prev_bvalid;
  logic        prev_bready;
  logic [1:0]  prev_bresp;
  logic        prev_arvalid;
  logic        prev_arready;
  logic [11:0] prev_araddr;
  logic        prev_rvalid;
  logic        prev_rready;
  logic [1:0]  prev_rresp;
  logic [31:0] prev_rdata;
  logic        prev_m_tvalid;

  // State seen at the ports

  bit      core_known;
  bit      cfg_known;
  longint  last_core_reset;
  longint  last_cfg_reset;

  // Each reset port is sampled by a register at its pin. cfg_sample holds cfg_rst_n as sampled
  // at the last cfg_clk edge, which is the registered cfg reset at the next one.
  logic    cfg_sample;
  longint  last_response_edge;
  longint  b_answer_edge;
  longint  b_floor;
  longint  r_answer_edge;
  longint  r_floor;
  longint  sweep_end;
  longint  gap_end;

  // Input state 0 is between blocks, 1 an open block and 2 a dropped tail.
  int      input_state;
  int      input_beat;
  int      block_number;
  int      fill;
  longint  block_first_cycle;
  longint  last_block_end;
  longint  quiet_from;
  longint  previous_first_cycle;
  bit      source_steady;
  int      block_cycles_figure;
  int      latency_figure;

  byte unsigned block_new[4][4096];
  byte unsigned block_delta[4][4096];

  // Blocks awaiting packets
  longint  expect_cycle[$];
  longint  expect_last[$];
  int      expect_fill[$];

  // Packet being received
  bit      packet_open;
  int      packet_beats;
  int      packet_expected_beats;
  int      packet_fill;
  longint  packet_last_input;
  logic [15:0] packet_tuser;
  byte unsigned packet_bytes[4104];
  int      packets_checked;
  int      packets_decoded;
  int      packets_raw;
  int      answers_judged;

  // Registers seen through writes
  // An enable state of 2 means not known in that cycle.
  int      enable_state;
  int      threshold_value;
  bit      threshold_pending;
  int      table_sel;
  bit      enable_pending;

  logic [31:0] table_value[256];
  logic [31:0] table_other[256];
  bit      table_known[256];
  bit      table_ambiguous[256];
  bit      codes_stale;

  // Per-cycle history
  bit      history_busy[HISTORY];
  bit      history_idle[HISTORY];
  bit      history_sweep[HISTORY];
  int      history_enable[HISTORY];
  int      history_threshold[HISTORY];
  logic    history_core_port[HISTORY];

  // Requests held by the slave
  logic [11:0] aw_queue[$];
  longint      aw_cycle[$];
  logic [31:0] w_queue[$];
  longint      w_cycle[$];
  logic [11:0] ar_queue[$];
  longint      ar_cycle[$];
  longint      ar_low[$][4];
  int          ar_clears[$];

  // Counter bounds
  // The cycle in which a clear acts is not visible at the ports, so each counter (BLOCKS, RAW_BLOCKS,
  // FRAMING_ERRORS, LENGTH_ERRORS) is known as a range.
  longint  count_low[4];
  longint  count_high[4];
  longint  count_high_reset[4];
  longint  count_low_delayed[2][4];
  longint  clear_events[4];
  int      clear_pending;
  int      clear_number;

  // DEFLATE symbol tables

  int      length_base[286];
  int      length_extra[286];
  int      distance_base[30];
  int      distance_extra[30];
  int unsigned code_lookup[65536];

  function automatic int unsigned reverse_bits(input int unsigned value, input int width);
    int unsigned result = 0;
    for (int i = 0; i < width; i++) begin
      result = result | (((value >> i) & 1) << (width - 1 - i));
    end
    return result;
  endfunction

  task automatic init_deflate();
    int length = 3;
    int distance = 1;
    for (int s = 257; s < 285; s++) begin
      length_extra[s] = s < 265 ? 0 : (s - 261) >> 2;
      length_base[s] = length;
      length = length + (1 << length_extra[s]);
    end
    length_base[285] = 258;
    length_extra[285] = 0;
    for (int c = 0; c < 30; c++) begin
      distance_extra[c] = c < 4 ? 0 : (c - 2) >> 1;
      distance_base[c] = distance;
      distance = distance + (1 << distance_extra[c]);
    end
  endtask

  // The lookup is indexed by the next 16 stream bits. An entry holds the valid flag in bit 16, the
  // code length in bits 13:9 and the symbol in bits 8:0. Table entries that are not known exactly
  // are left out, so a stream that uses them fails.
  task automatic build_codes(output bit prefix_free);
    prefix_free = 1'b1;
    for (int i = 0; i < 65536; i++) begin
      code_lookup[i] = 0;
    end
    for (int s = 0; s < 288; s++) begin
      int width;
      int unsigned bits;
      if (s < 256) begin
        if (!table_known[s] || (table_ambiguous[s] && table_value[s][19:0] != table_other[s][19:0])) begin
          continue;
        end
        width = int'(table_value[s][19:16]) + 1;
        bits = int'(table_value[s][15:0]) & ((1 << width) - 1);
      end else if (s < 280) begin
        width = 7;
        bits = reverse_bits(s - 256, 7);
      end else begin
        width = 8;
        bits = reverse_bits(32'hC0 + s - 280, 8);
      end
      for (int fill_bits = 0; fill_bits < (1 << (16 - width)); fill_bits++) begin
        int index = int'(bits) | (fill_bits << width);
        if (code_lookup[index] != 0) begin
          prefix_free = 1'b0;
        end
        code_lookup[index] = 32'h10000 | (width << 9) | s;
      end
    end
  endtask

  function automatic int unsigned stream_bits(input int position, input int count);
    int unsigned value = 0;
    for (int i = 0; i < count; i++) begin
      int at = position + i;
      if (at < 8 * 4104) begin
        value = value | ((32'(packet_bytes[at >> 3]) >> (at & 7)) & 1) << i;
      end
    end
    return value;
  endfunction

  // Decoder
  // An empty string means that the packet decodes to the block's delta.
  function automatic string decode_packet(input int length, input int block);
    byte unsigned decoded[4096];
    int position = 3;
    int produced = 0;
    int limit = 8 * length;
    if (stream_bits(0, 3) != 3) begin
      return $sformatf("header bits %b, expected 1, 1, 0", stream_bits(0, 3));
    end
    forever begin
      int unsigned entry;
      int symbol;
      if (position >= limit) begin
        return $sformatf("stream runs past the length %0d without an end-of-block code", length);
      end
      entry = code_lookup[stream_bits(position, 16)];
      if (entry == 0) begin
        return $sformatf("no code matches the bits at stream bit %0d (output byte %0d)", position, produced);
      end
      position = position + int'((entry >> 9) & 31);
      symbol = int'(entry & 511);
      if (symbol < 256) begin
        if (produced >= 4096) begin
          return "more than 4,096 bytes decoded";
        end
        decoded[produced] = byte'(symbol);
        produced = produced + 1;
      end else if (symbol == 256) begin
        break;
      end else if (symbol <= 285) begin
        int match_length;
        int distance_code = 0;
        int distance;
        match_length = length_base[symbol] + int'(stream_bits(position, length_extra[symbol]));
        position = position + length_extra[symbol];
        for (int i = 0; i < 5; i++) begin
          distance_code = (distance_code << 1) | int'(stream_bits(position + i, 1));
        end
        position = position + 5;
        if (distance_code > 29) begin
          return $sformatf("distance code %0d at output byte %0d", distance_code, produced);
        end
        distance = distance_base[distance_code] + int'(stream_bits(position, distance_extra[distance_code]));
        position = position + distance_extra[distance_code];
        if (match_length < 4 || match_length > 258) begin
          return $sformatf("match length %0d at output byte %0d", match_length, produced);
        end
        if (distance > produced || distance > 4095) begin
          return $sformatf("match distance %0d at output byte %0d", distance, produced);
        end
        if (produced + match_length > 4096) begin
          return $sformatf("match of %0d bytes at output byte %0d runs past the block", match_length, produced);
        end
        for (int i = 0; i < match_length; i++) begin
          decoded[produced] = decoded[produced - distance];
          produced = produced + 1;
        end
      end else begin
        return $sformatf("length symbol %0d at output byte %0d", symbol, produced);
      end
    end
    if ((position + 7) / 8 != length) begin
      return $sformatf("stream of %0d bits gives %0d bytes, m_axis_tuser says %0d", position, (position + 7) / 8, length);
    end
    if ((position & 7) != 0 && stream_bits(position, 8 - (position & 7)) != 0) begin
      return "padding bits after the end-of-block code are not zero";
    end
    if (produced != 4096) begin
      return $sformatf("decoded %0d bytes, expected 4,096", produced);
    end
    for (int p = 0; p < 4096; p++) begin
      if (decoded[p] != block_delta[block][p]) begin
        return $sformatf("decoded byte %0d is %02h, the delta is %02h", p, decoded[p], block_delta[block][p]);
      end
    end
    return "";
  endfunction

  // Output packets

  task automatic finish_packet();
    int length = int'(packet_tuser[12:0]);
    string problem;
    packets_checked = packets_checked + 1;
    if (packet_tuser[13]) begin
      packets_raw = packets_raw + 1;
      for (int p = 0; p < 4096; p++) begin
        if (packet_bytes[p] != block_new[packet_fill][p]) begin
          fail($sformatf("RAW packet byte %0d is %02h, the new data is %02h", p, packet_bytes[p],
                         block_new[packet_fill][p]));
          break;
        end
      end
      return;
    end
    if (codes_stale) begin
      bit prefix_free;
      build_codes(prefix_free);
      codes_stale = 1'b0;
      if (!prefix_free) begin
        fail("the literal table written through the ports is not prefix-free");
      end
    end
    problem = decode_packet(length, packet_fill);
    if (problem != "") begin
      fail($sformatf("packet of the block ending in cycle %0d: %s", packet_last_input, problem));
    end
    packets_decoded = packets_decoded + 1;
  endtask

  task automatic start_packet();
    int length = int'(m_axis_tuser[12:0]);
    int decided;
    if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
      fail("m_axis_tvalid rises with no good block due 18 cycles after its last beat");
      packet_open = 1'b1;
      packet_fill = -1;
    end else begin
      packet_open = 1'b1;
      packet_fill = expect_fill[0];
      packet_last_input = expect_last[0];
      void'(expect_cycle.pop_front());
      void'(expect_last.pop_front());
      void'(expect_fill.pop_front());
      if (cycle - packet_last_input > longint'(latency_figure)) begin
        latency_figure = int'(cycle - packet_last_input);
      end
    end
    packet_beats = 0;
    packet_tuser = m_axis_tuser;
    for (int i = 0; i < 4104; i++) begin
      packet_bytes[i] = 0;
    end
    if (m_axis_tuser[15]) begin
      fail("m_axis_tuser bit 15 is set");
    end
    if (m_axis_tuser[14] && !m_axis_tuser[13]) begin
      fail("m_axis_tuser has OVERFLOW without RAW");
    end
    if (m_axis_tuser[13]) begin
      packet_expected_beats = RAW_BEATS;
      if (length != 4096) begin
        fail($sformatf("RAW packet with length %0d", length));
      end
    end else begin
      if (length < 1 || length > 4096) begin
        fail($sformatf("compressed packet with length %0d", length));
        length = 4096;
      end
      packet_expected_beats = (length + 7) / 8;
    end

    // THRESHOLD of cycle n+16
    decided = history_threshold[history_at(cycle - LATENCY_CYCLES + DECISION_CYCLES)];
    if (decided >= 0 && packet_fill >= 0) begin
      if (!m_axis_tuser[13] && length > decided) begin
        fail($sformatf("compressed packet of %0d bytes sent with THRESHOLD %0d", length, decided));
      end
      if (m_axis_tuser[13] && !m_axis_tuser[14] && decided >= 4096) begin
        fail("RAW packet without OVERFLOW while THRESHOLD was 4,096 or more");
      end
    end

    // BLOCKS and RAW_BLOCKS events
    count_event(0);
    if (m_axis_tuser[13]) begin
      count_event(1);
    end
  endtask

  task automatic output_beat();
    int length;
    bit last_beat;
    logic [7:0] keep;
    if (!packet_open) begin
      start_packet();
    end
    length = int'(packet_tuser[12:0]);
    if (m_axis_tuser !== packet_tuser) begin
      fail($sformatf("m_axis_tuser changes within a packet from %0h to %0h", packet_tuser, m_axis_tuser));
    end
    last_beat = packet_beats == packet_expected_beats - 1;
    if (m_axis_tlast !== last_beat) begin
      fail($sformatf("m_axis_tlast is %0b on beat %0d of a %0d-beat packet", m_axis_tlast, packet_beats,
                     packet_expected_beats));
    end
    keep = 8'hFF;
    if (last_beat && !packet_tuser[13] && length % 8 != 0) begin
      keep = 8'((1 << (length % 8)) - 1);
    end
    if (m_axis_tkeep !== keep) begin
      fail($sformatf("m_axis_tkeep is %02h on beat %0d, expected %02h", m_axis_tkeep, packet_beats, keep));
    end
    for (int j = 0; j < 8; j++) begin
      int at = 8 * packet_beats + j;
      if (at < 4104) begin
        packet_bytes[at] = m_axis_tdata[8 * j +: 8];
      end
      if (last_beat && !keep[j] && m_axis_tdata[8 * j +: 8] != 0) begin
        fail($sformatf("byte %0d of the last beat is above the length and not zero", j));
      end
    end
    packet_beats = packet_beats + 1;
    if (m_axis_tlast || packet_beats >= packet_expected_beats) begin
      packet_open = 1'b0;
      if (packet_fill >= 0 && m_axis_tlast && last_beat) begin
        finish_packet();
      end
    end
  endtask

  // Counters

  task automatic count_event(input int index);
    count_low[index] = count_low[index] + 1;
    count_high[index] = count_high[index] + 1;
    if (clear_pending != 0) begin
      clear_events[index] = clear_events[index] + 1;
    end
  endtask

  task automatic clear_counters_done();
    for (int i = 0; i < 4; i++) begin
      count_low[i] = 0;
      count_low_delayed[0][i] = 0;
      count_low_delayed[1][i] = 0;
      count_high[i] = clear_events[i];
    end

    // With another clear held, its events are counted from the earlier capture, which bounds them.
    if (clear_pending != 0) begin
      clear_pending = clear_pending - 1;
    end
    if (clear_pending == 0) begin
      for (int i = 0; i < 4; i++) begin
        clear_events[i] = 0;
      end
    end
    clear_number = clear_number + 1;
  endtask

  // AXI4-Lite transactions
  // The slave takes one transaction at a time, so the answers come in the order of execution.

  task automatic write_answered(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                                input longint captured);
    logic [11:0] register = {address[11:2], 2'b00};
    bit in_table = register >= 12'h400 && register <= 12'h7FC;
    int entry = int'(register[9:2]);
    if (!in_table && response != OKAY) begin
      fail($sformatf("write to 0x%03h answered %0d, expected OKAY", address, response));
    end
    if (in_table) begin
      check_refusal(captured, response, $sformatf("table write to entry %0d", entry));
    end

    // A core reset soon after the pulse can turn the answer of an executed write into SLVERR.
    if (in_table && response == SLVERR && last_core_reset >= captured && table_known[entry] &&
        table_value[entry] != data) begin
      table_other[entry] = data;
      table_ambiguous[entry] = 1'b1;
      codes_stale = 1'b1;
    end
    if (response != OKAY) begin
      return;
    end
    case (register)
      ADDR_CTRL: begin
        enable_state = int'(data[0]);
        enable_pending = 1'b0;
      end
      ADDR_THRESHOLD: begin
        threshold_value = int'(data[12:0]);
        threshold_pending = 1'b0;
      end
      ADDR_TABLE_SEL: begin
        table_sel = int'(data[1:0]);
      end
      ADDR_COMMAND: begin
        if (data[0]) begin
          clear_counters_done();
        end
      end
      default: begin
        if (in_table) begin
          table_value[entry] = data;
          table_known[entry] = 1'b1;
          table_ambiguous[entry] = 1'b0;
          codes_stale = 1'b1;
        end
      end
    endcase
  endtask

  // Write address and data held
  task automatic write_captured(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] register = {address[11:2], 2'b00};
    if (register == ADDR_CTRL) begin
      enable_pending = 1'b1;
    end
    if (register == ADDR_THRESHOLD) begin
      threshold_pending = 1'b1;
    end
    if (register == ADDR_COMMAND && data[0]) begin
      if (clear_pending == 0) begin
        for (int i = 0; i < 4; i++) begin
          clear_events[i] = 0;
        end
      end
      clear_pending = clear_pending + 1;
      clear_number = clear_number + 1;
    end
  endtask

  task automatic read_answered(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                               input longint captured, input longint low[4], input int clears);
    logic [11:0] register = {address[11:2], 2'b00};
    bit in_table = register >= 12'h400 && register <= 12'h7FC;
    int entry = int'(register[9:2]);
    string name = $sformatf("read of 0x%03h", address);
    if (in_table) begin
      check_refusal(captured, response, $sformatf("table read of entry %0d", entry));
      if (response == SLVERR) begin
        if (data != 0) begin
          fail($sformatf("refused %s returns %0h, expected 0", name, data));
        end
      end else if (table_known[entry] && !table_ambiguous[entry] && data != table_value[entry]) begin
        fail($sformatf("%s returns %08h, the entry written is %08h", name, data, table_value[entry]));
      end else if (table_ambiguous[entry]) begin
        if (data != table_value[entry] && data != table_other[entry]) begin
          fail($sformatf("%s returns %08h, neither %08h nor %08h", name, data, table_value[entry],
                         table_other[entry]));
        end
        table_value[entry] = data;
        table_ambiguous[entry] = 1'b0;
        codes_stale = 1'b1;
      end
      return;
    end
    if (response != OKAY) begin
      fail($sformatf("%s answered %0d, expected OKAY", name, response));
    end
    case (register)
      ADDR_CTRL: begin
        if (!enable_pending && data != 32'(enable_state)) begin
          fail($sformatf("%s returns %0h, expected %0h", name, data, enable_state));
        end
      end
      ADDR_STATUS: begin
        // judged against the cycle it samples, with its answer edge
      end
      ADDR_THRESHOLD: begin
        if (!threshold_pending && data != 32'(threshold_value)) begin
          fail($sformatf("%s returns %0h, expected %0h", name, data, threshold_value));
        end
      end
      ADDR_TABLE_SEL: begin
        if (data != 32'(table_sel)) begin
          fail($sformatf("%s returns %0h, expected %0h", name, data, table_sel));
        end
      end
      12'h020, 12'h024, 12'h028, 12'h02C: begin
        int index = int'(register[3:2]);
        longint floor_value = clears == clear_number && clear_pending == 0 ? low[index] : 0;
        longint ceiling = count_high[index];
        // a core reset after the capture may come before or after the sampled cycle
        if (last_core_reset >= captured && count_high_reset[index] > ceiling) begin
          ceiling = count_high_reset[index];
        end
        if (longint'(data) < floor_value || longint'(data) > ceiling) begin
          fail($sformatf("%s returns %0d, expected %0d to %0d", name, data, floor_value, ceiling));
        end
      end
      default: begin
        if (data != 0) begin
          fail($sformatf("%s returns %0h, expected 0", name, data));
        end
      end
    endcase
  endtask

  // Refusal check
  // An access whose whole window is busy must be refused, and one whose whole window is idle accepted.
  task automatic check_refusal(input longint captured, input logic [1:0] response, input string what);
    bit all_busy = 1'b1;
    bit all_idle = 1'b1;
    if (cycle - captured >= HISTORY_SPAN) begin
      return;
    end
    for (longint c = captured; c <= cycle; c++) begin
      all_busy = all_busy & history_busy[history_at(c)];
      all_idle = all_idle & history_idle[history_at(c)];
    end
    if (all_busy || all_idle) begin
      answers_judged = answers_judged + 1;
    end
    if (all_busy && response != SLVERR) begin
      fail($sformatf("%s answered %0d while the core is busy, expected SLVERR", what, response));
    end
    if (all_idle && response != OKAY) begin
      fail($sformatf("%s answered %0d while the core is idle, expected OKAY", what, response));
    end
  endtask

  task automatic check_status(input longint first, input longint last, input logic [31:0] data);
    bit all_busy = 1'b1;
    bit all_idle = 1'b1;
    bit all_sweep = 1'b1;
    if (data[31:3] != 0) begin
      fail($sformatf("STATUS reads %0h, bits 31:3 must be 0", data));
    end
    if (data[0] && data[1]) begin
      fail("STATUS has IDLE and BUSY together");
    end
    if (data[2] && !data[1]) begin
      fail("STATUS has SWEEP without BUSY");
    end
    if (cycle - first >= HISTORY_SPAN) begin
      return;
    end
    for (longint c = first; c <= last; c++) begin
      all_busy = all_busy & history_busy[history_at(c)];
      all_idle = all_idle & history_idle[history_at(c)];
      all_sweep = all_sweep & history_sweep[history_at(c)];
    end
    if (all_busy && !data[1]) begin
      fail($sformatf("STATUS reads %0h, sampled in cycle %0d while the core is busy", data, last));
    end
    if (all_idle && data != 1) begin
      fail($sformatf("STATUS reads %0h, sampled in cycle %0d while the core is idle and disabled", data, last));
    end
    if (all_sweep && !data[2]) begin
      fail($sformatf("STATUS reads %0h, sampled in cycle %0d during core reset or the hash sweep", data, last));
    end
  endtask

  // Command timing
  // A command starts at the first cfg_clk edge at which its request is held and the slave is free.
  // The core answers it two cfg_clk cycles later, or one when core_rst_n was low in the cycle that
  // ends at the start edge. A table access fails when the registered core reset is low at a
  // cfg_clk edge from its start to its answer.
  task automatic check_command(input string what, input bit table_access, input longint captured,
                               input longint floor_edge, input longint answer_edge, input logic [1:0] response);
    longint start = captured + 2 > floor_edge ? captured + 2 : floor_edge;
    longint due;
    bit hit = 1'b0;
    if (cycle - start >= HISTORY_SPAN) begin
      return;
    end
    if (answer_edge < start) begin
      fail($sformatf("%s answered at edge %0d, before its start at edge %0d", what, answer_edge, start));
      return;
    end
    due = history_core_port[history_at(start)] === 1'b0 ? start + 2 : start + 4;
    if (answer_edge != due) begin
      fail($sformatf("%s started at edge %0d is answered at edge %0d, expected %0d", what, start, answer_edge, due));
    end
    for (longint e = start; e <= answer_edge; e += 2) begin
      if (history_core_port[history_at(e - 1)] === 1'b0) begin
        hit = 1'b1;
      end
    end
    if (table_access && hit && response != SLVERR) begin
      fail($sformatf("%s started at edge %0d and answered at edge %0d with %0d, expected SLVERR for the core reset between",
                     what, start, answer_edge, response));
    end
  endtask

  // Checks of one cycle

  task automatic check_cycle();
    bit cfg_edge = cycle % 2 == 0;
    bit core_reset = prev_core_rst_n === 1'b0;
    bit cfg_reset = cfg_edge && cfg_sample === 1'b0;
    bit armed = core_known && cfg_known;
    bit accepted;
    int slot_index = history_at(cycle);

    // Reset gating
    // The handshake flops fall at the edge that samples their reset port low, and the logic is
    // reset at the edges after that, so m_axis_tvalid falls one edge later.
    if (armed && prev_core_rst_n === 1'b0 && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is high in the cycle after an edge that samples core_rst_n low");
    end
    if (armed && cfg_sample === 1'b0 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 ||
        s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail("an AXI4-Lite ready or response valid is high after a cfg_clk edge that samples cfg_rst_n low");
    end
    if (armed && cfg_sample === 1'b1 && last_cfg_reset >= cycle - 2 && (s_axil_awready !== 1'b1 ||
        s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail($sformatf("the AXI4-Lite readies are not high and the responses low after the cfg reset edge in cycle %0d",
                     last_cfg_reset));
    end
    if (armed && prev2_core_rst_n === 1'b0 && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid is high in the cycle after a core reset edge");
    end
    history_core_port[slot_index] = core_rst_n;

    // Input stream rules
    if (armed && s_axis_tready === 1'b1 && cycle <= sweep_end) begin
      fail($sformatf("s_axis_tready is high during the hash sweep that ends in cycle %0d", sweep_end));
    end
    if (armed && s_axis_tready === 1'b1 && cycle <= gap_end) begin
      fail($sformatf("s_axis_tready is high within %0d cycles of the last beat of a block", GAP_CYCLES));
    end
    if (armed && cycle == sweep_end + 1 && prev_core_rst_n === 1'b1 && input_state == 0 && cycle > gap_end &&
        history_enable[history_at(cycle - 1)] == 1 && s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is low in the first cycle after the hash sweep that ends in cycle %0d", sweep_end));
    end
    if (armed && prev_core_rst_n === 1'b1 && core_rst_n === 1'b1 && prev_tvalid === 1'b1 &&
        prev_tready !== 1'b1 && (s_axis_tvalid !== 1'b1 || s_axis_tdata !== prev_tdata ||
        s_axis_tlast !== prev_tlast)) begin
      fail("stimulus: s_axis beat changed before it was accepted");
    end

    // Cycle history
    history_enable[slot_index] = enable_pending || !cfg_known ? 2 : enable_state;
    history_threshold[slot_index] = threshold_pending || !cfg_known ? -1 : threshold_value;
    history_sweep[slot_index] = core_known && (prev_core_rst_n === 1'b0 ||
        (cycle > last_core_reset && cycle <= sweep_end - 1));
    history_busy[slot_index] = core_known && (prev_core_rst_n === 1'b0 ||
        (cycle > last_core_reset && cycle <= sweep_end - 1) ||
        (input_state != 0 && cycle >= block_first_cycle + 2) ||
        (cycle >= last_block_end + 2 && cycle <= last_block_end + LATENCY_CYCLES - 1) ||
        (packet_open && m_axis_tvalid === 1'b1 && prev_m_tvalid === 1'b1));
    history_idle[slot_index] = core_known && cfg_known && prev_core_rst_n === 1'b1 && prev2_core_rst_n === 1'b1 &&
        cycle > sweep_end + 2 && input_state == 0 && cycle > last_block_end + LATENCY_CYCLES + 2 &&
        cycle >= quiet_from &&
        expect_cycle.size() == 0 && !packet_open && m_axis_tvalid === 1'b0 && prev_m_tvalid === 1'b0 &&
        history_enable[slot_index] == 0 && history_enable[history_at(cycle + HISTORY_SPAN - 1)] == 0 &&
        history_enable[history_at(cycle + HISTORY_SPAN - 2)] == 0;

    // Accepted input beat
    accepted = armed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (!(s_axis_tvalid === 1'b1)) begin
      source_steady = 1'b0;
    end
    if (accepted) begin
      input_beat_accepted();
    end

    // Output stream
    if (armed) begin
      if (m_axis_tvalid === 1'b1) begin
        output_beat();
      end else if (packet_open) begin
        fail($sformatf("m_axis_tvalid falls on beat %0d of a %0d-beat packet", packet_beats, packet_expected_beats));
        packet_open = 1'b0;
      end
      if (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
        fail($sformatf("no packet for the good block whose last beat was taken in cycle %0d", expect_last[0]));
        void'(expect_cycle.pop_front());
        void'(expect_last.pop_front());
        void'(expect_fill.pop_front());
      end
    end

    // AXI4-Lite
    if (armed) begin
      check_axil();
    end

    // A counter read may return the value of two cycles back.
    count_low_delayed[1] = count_low_delayed[0];
    count_low_delayed[0] = count_low;

    // Resets acting at this edge
    if (core_reset) begin
      // the counts held before the first reset edge of a run can still be read
      if (last_core_reset != cycle - 1) begin
        count_high_reset = count_high;
      end
      core_known = 1'b1;
      last_core_reset = cycle;
      sweep_end = cycle + SWEEP_CYCLES;
      input_state = 0;
      packet_open = 1'b0;
      expect_cycle.delete();
      expect_last.delete();
      expect_fill.delete();
      source_steady = 1'b0;
      for (int i = 0; i < 4; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
        clear_events[i] = 0;
        count_low_delayed[0][i] = 0;
        count_low_delayed[1][i] = 0;
      end
      clear_number = clear_number + 1;
    end
    if (cfg_reset) begin
      cfg_known = 1'b1;
      last_cfg_reset = cycle;
      axil_reset();
    end
    if (cfg_edge) begin
      cfg_sample = cfg_rst_n;
    end
  endtask

  task automatic input_beat_accepted();
    if (input_state == 0) begin
      if (history_enable[history_at(cycle - 1)] == 0) begin
        fail("a block opens although CTRL.ENABLE was 0 in the cycle before");
      end
      if (source_steady && previous_first_cycle > 0 &&
          cycle - previous_first_cycle > longint'(block_cycles_figure)) begin
        block_cycles_figure = int'(cycle - previous_first_cycle);
      end
      previous_first_cycle = cycle;
      source_steady = 1'b1;
      input_state = 1;
      input_beat = 0;
      block_first_cycle = cycle;
      block_number = block_number + 1;
      fill = block_number % 4;
    end
    if (input_state == 1) begin
      for (int j = 0; j < 4; j++) begin
        block_new[fill][4 * input_beat + j] = s_axis_tdata[8 * j +: 8];
        block_delta[fill][4 * input_beat + j] = s_axis_tdata[8 * j +: 8] ^ s_axis_tdata[32 + 8 * j +: 8];
      end
      if (s_axis_tlast === 1'b1) begin
        if (input_beat == BLOCK_BEATS - 1) begin
          expect_cycle.push_back(cycle + LATENCY_CYCLES);
          expect_last.push_back(cycle);
          expect_fill.push_back(fill);
        end else begin
          count_event(2);
        end
        input_state = 0;
        gap_end = cycle + GAP_CYCLES;
        last_block_end = cycle;
      end else if (input_beat == BLOCK_BEATS - 1) begin
        count_event(3);
        input_state = 2;
        last_block_end = cycle;
      end
      input_beat = input_beat + 1;
    end else if (input_state == 2) begin
      if (s_axis_tlast === 1'b1) begin
        input_state = 0;
        gap_end = cycle + GAP_CYCLES;
        quiet_from = cycle + LATENCY_CYCLES + 3;
      end
    end
  endtask

  task automatic check_axil();
    bit cfg_edge = cycle % 2 == 0;
    bit settled = prev_cfg_rst_n === 1'b1 && last_cfg_reset != cycle - 1;

    // Cycles 2j+1 and 2j+2 lie in one cfg_clk cycle, and every AXI4-Lite output is a register, so
    // nothing changes between them, in reset or not.
    if (cfg_edge &&
        (s_axil_awready !== prev_awready || s_axil_wready !== prev_wready || s_axil_arready !== prev_arready ||
         s_axil_bvalid !== prev_bvalid || s_axil_rvalid !== prev_rvalid ||
         (s_axil_bvalid === 1'b1 && s_axil_bresp !== prev_bresp) ||
         (s_axil_rvalid === 1'b1 && (s_axil_rresp !== prev_rresp || s_axil_rdata !== prev_rdata)))) begin
      fail("an AXI4-Lite output changes between cfg_clk edges");
    end
    if (cfg_edge && (s_axil_awvalid !== prev_awvalid || s_axil_wvalid !== prev_wvalid ||
        s_axil_arvalid !== prev_arvalid || s_axil_bready !== prev_bready || s_axil_rready !== prev_rready)) begin
      fail("stimulus: an AXI4-Lite input changes between cfg_clk edges");
    end

    // Valid held until ready, unless the edge between sampled cfg_rst_n low or reset the slave
    if (!cfg_edge && settled) begin
      if (prev_bvalid === 1'b1 && prev_bready !== 1'b1 && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp)) begin
        fail("s_axil_bvalid or s_axil_bresp changes before s_axil_bready");
      end
      if (prev_rvalid === 1'b1 && prev_rready !== 1'b1 &&
          (s_axil_rvalid !== 1'b1 || s_axil_rresp !== prev_rresp || s_axil_rdata !== prev_rdata)) begin
        fail("s_axil_rvalid, s_axil_rresp or s_axil_rdata changes before s_axil_rready");
      end
      if (prev_awvalid === 1'b1 && prev_awready !== 1'b1 && (s_axil_awvalid !== 1'b1 || s_axil_awaddr !== prev_awaddr)) begin
        fail("stimulus: s_axil_awvalid or s_axil_awaddr changes before s_axil_awready");
      end
      if (prev_wvalid === 1'b1 && prev_wready !== 1'b1 && (s_axil_wvalid !== 1'b1 || s_axil_wdata !== prev_wdata)) begin
        fail("stimulus: s_axil_wvalid or s_axil_wdata changes before s_axil_wready");
      end
      if (prev_arvalid === 1'b1 && prev_arready !== 1'b1 && (s_axil_arvalid !== 1'b1 || s_axil_araddr !== prev_araddr)) begin
        fail("stimulus: s_axil_arvalid or s_axil_araddr changes before s_axil_arready");
      end
    end
    // Answer edges
    // A response rises in the cfg_clk cycle after the edge that answers, and the transaction
    // started no earlier than the edge after the previous response was taken.
    if (!cfg_edge && s_axil_bvalid === 1'b1 && prev_bvalid !== 1'b1) begin
      b_answer_edge = cycle - 1;
      b_floor = last_response_edge + 2;
    end
    if (!cfg_edge && s_axil_rvalid === 1'b1 && prev_rvalid !== 1'b1) begin
      r_answer_edge = cycle - 1;
      r_floor = last_response_edge + 2;
    end
    if (!cfg_edge) begin
      return;
    end

    // Responses at this edge
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
      last_response_edge = cycle;
      if (aw_queue.size() == 0 || w_queue.size() == 0) begin
        fail("write response with no write address and data taken");
      end else begin
        longint captured = aw_cycle[0] > w_cycle[0] ? aw_cycle[0] : w_cycle[0];
        logic [11:0] register = {aw_queue[0][11:2], 2'b00};
        if (register >= 12'h400 && register <= 12'h7FC) begin
          check_command($sformatf("table write to 0x%03h", aw_queue[0]), 1'b1, captured, b_floor, b_answer_edge,
                        s_axil_bresp);
        end else if (register == ADDR_COMMAND && w_queue[0][0]) begin
          check_command("counter clear", 1'b0, captured, b_floor, b_answer_edge, s_axil_bresp);
        end else if (b_answer_edge != (captured + 2 > b_floor ? captured + 2 : b_floor)) begin
          fail($sformatf("write to 0x%03h answered at edge %0d, expected %0d", aw_queue[0], b_answer_edge,
                         captured + 2 > b_floor ? captured + 2 : b_floor));
        end
        write_answered(aw_queue[0], w_queue[0], s_axil_bresp, captured);
        void'(aw_queue.pop_front());
        void'(aw_cycle.pop_front());
        void'(w_queue.pop_front());
        void'(w_cycle.pop_front());
      end
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
      last_response_edge = cycle;
      if (ar_queue.size() == 0) begin
        fail("read response with no read address taken");
      end else begin
        logic [11:0] register = {ar_queue[0][11:2], 2'b00};
        longint start = ar_cycle[0] + 2 > r_floor ? ar_cycle[0] + 2 : r_floor;
        if (register >= 12'h400 && register <= 12'h7FC) begin
          check_command($sformatf("table read of 0x%03h", ar_queue[0]), 1'b1, ar_cycle[0], r_floor, r_answer_edge,
                        s_axil_rresp);
        end else if (r_answer_edge != start) begin
          fail($sformatf("read of 0x%03h answered at edge %0d, expected %0d", ar_queue[0], r_answer_edge, start));
        end else if (register == ADDR_STATUS) begin
          check_status(start, start, s_axil_rdata);
        end
        if (aw_queue.size() != 0 && w_queue.size() != 0 && aw_cycle[0] <= ar_cycle[0] && w_cycle[0] <= ar_cycle[0]) begin
          fail($sformatf("read of 0x%03h answered before the write to 0x%03h that was held first", ar_queue[0],
                         aw_queue[0]));
        end
        read_answered(ar_queue[0], s_axil_rdata, s_axil_rresp, ar_cycle[0], ar_low[0], ar_clears[0]);
        void'(ar_queue.pop_front());
        void'(ar_cycle.pop_front());
        void'(ar_low.pop_front());
        void'(ar_clears.pop_front());
      end
    end

    // Requests taken at this edge
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
      aw_queue.push_back(s_axil_awaddr);
      aw_cycle.push_back(cycle);
      if (w_queue.size() >= aw_queue.size()) begin
        write_captured(s_axil_awaddr, w_queue[aw_queue.size() - 1]);
      end
    end
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
      w_queue.push_back(s_axil_wdata);
      w_cycle.push_back(cycle);
      if (aw_queue.size() >= w_queue.size()) begin
        write_captured(aw_queue[w_queue.size() - 1], s_axil_wdata);
      end
    end
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
      ar_queue.push_back(s_axil_araddr);
      ar_cycle.push_back(cycle);
      ar_low.push_back(count_low_delayed[1]);
      ar_clears.push_back(clear_number);
    end
  endtask

  // A cfg reset clears the configuration and abandons what the slave holds.
  task automatic axil_reset();
    int pairs = aw_queue.size() < w_queue.size() ? aw_queue.size() : w_queue.size();
    for (int i = 0; i < pairs; i++) begin
      logic [11:0] register = {aw_queue[i][11:2], 2'b00};
      if (register >= 12'h400 && register <= 12'h7FC) begin
        int entry = int'(register[9:2]);
        if (table_known[entry] && table_value[entry] != w_queue[i]) begin
          table_other[entry] = w_queue[i];
          table_ambiguous[entry] = 1'b1;
          codes_stale = 1'b1;
        end
      end
    end
    if (clear_pending != 0) begin
      for (int i = 0; i < 4; i++) begin
        count_low[i] = 0;
        clear_events[i] = 0;
        count_low_delayed[0][i] = 0;
        count_low_delayed[1][i] = 0;
      end
      clear_pending = 0;
      clear_number = clear_number + 1;
    end
    aw_queue.delete();
    aw_cycle.delete();
    w_queue.delete();
    w_cycle.delete();
    ar_queue.delete();
    ar_cycle.delete();
    ar_low.delete();
    ar_clears.delete();
    enable_state = 0;
    enable_pending = 1'b0;
    threshold_value = 4096;
    threshold_pending = 1'b0;
    table_sel = 0;
  endtask

  task automatic remember_ports();
    prev2_core_rst_n = prev_core_rst_n;
    prev_core_rst_n = core_rst_n;
    prev_cfg_rst_n = cfg_rst_n;
    prev_tvalid = s_axis_tvalid;
    prev_tready = s_axis_tready;
    prev_tlast = s_axis_tlast;
    prev_tdata = s_axis_tdata;
    prev_awvalid = s_axil_awvalid;
    prev_awready = s_axil_awready;
    prev_awaddr = s_axil_awaddr;
    prev_wvalid = s_axil_wvalid;
    prev_wready = s_axil_wready;
    prev_wdata = s_axil_wdata;
    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_arvalid = s_axil_arvalid;
    prev_arready = s_axil_arready;
    prev_araddr = s_axil_araddr;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_rresp = s_axil_rresp;
    prev_rdata = s_axil_rdata;
    prev_m_tvalid = m_axis_tvalid;
  endtask

  task automatic init_state();
    errors = 0;
    first_error_cycle = 0;
    vector_mismatches = 0;
    core_known = 1'b0;
    cfg_known = 1'b0;
    last_core_reset = 0;
    last_cfg_reset = -100;
    cfg_sample = 1'b1;
    last_response_edge = -100;
    b_answer_edge = -100;
    b_floor = -100;
    r_answer_edge = -100;
    r_floor = -100;
    sweep_end = 0;
    gap_end = 0;
    input_state = 0;
    input_beat = 0;
    block_number = 0;
    fill = 0;
    block_first_cycle = 0;
    last_block_end = -100;
    quiet_from = 0;
    previous_first_cycle = 0;
    source_steady = 1'b0;
    block_cycles_figure = 0;
    latency_figure = 0;
    packet_open = 1'b0;
    packet_beats = 0;
    packet_expected_beats = 0;
    packet_fill = -1;
    packet_last_input = 0;
    packet_tuser = 0;
    packets_checked = 0;
    packets_decoded = 0;
    packets_raw = 0;
    answers_judged = 0;
    enable_state = 2;
    enable_pending = 1'b0;
    threshold_value = 4096;
    threshold_pending = 1'b0;
    table_sel = 0;
    codes_stale = 1'b1;
    clear_pending = 0;
    clear_number = 0;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 0;
      table_other[i] = 0;
      table_known[i] = 1'b0;
      table_ambiguous[i] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_busy[i] = 1'b0;
      history_idle[i] = 1'b0;
      history_sweep[i] = 1'b0;
      history_enable[i] = 2;
      history_threshold[i] = -1;
      history_core_port[i] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      count_high_reset[i] = 0;
      clear_events[i] = 0;
      count_low_delayed[0][i] = 0;
      count_low_delayed[1][i] = 0;
    end
    expect_cycle.delete();
    expect_last.delete();
    expect_fill.delete();
    aw_queue.delete();
    aw_cycle.delete();
    w_queue.delete();
    w_cycle.delete();
    ar_queue.delete();
    ar_cycle.delete();
    ar_low.delete();
    ar_clears.delete();
    prev_core_rst_n = 1'b1;
    prev2_core_rst_n = 1'b1;
    prev_cfg_rst_n = 1'b1;
    prev_tvalid = 1'b0;
    prev_tready = 1'b0;
    prev_tlast = 1'b0;
    prev_tdata = 0;
    prev_awvalid = 1'b0;
    prev_awready = 1'b0;
    prev_awaddr = 0;
    prev_wvalid = 1'b0;
    prev_wready = 1'b0;
    prev_wdata = 0;
    prev_bvalid = 1'b0;
    prev_bready = 1'b0;
    prev_bresp = 0;
    prev_arvalid = 1'b0;
    prev_arready = 1'b0;
    prev_araddr = 0;
    prev_rvalid = 1'b0;
    prev_rready = 1'b0;
    prev_rresp = 0;
    prev_rdata = 0;
    prev_m_tvalid = 1'b0;
  endtask

  // Vector replay

  initial begin : replay
    string test;
    string path;
    string line;
    int file;
    int fields;
    longint period;
    longint quarter;
    longint half;
    bit ended;
    logic [3:0]  in_core_rst_n;
    logic [3:0]  in_cfg_rst_n;
    logic [3:0]  in_tvalid;
    logic [3:0]  in_tlast;
    logic [63:0] in_tdata;
    logic [3:0]  in_awvalid;
    logic [11:0] in_awaddr;
    logic [3:0]  in_wvalid;
    logic [31:0] in_wdata;
    logic [3:0]  in_wstrb;
    logic [3:0]  in_bready;
    logic [3:0]  in_arvalid;
    logic [11:0] in_araddr;
    logic [3:0]  in_rready;
    logic [3:0]  in_scan_en;
    logic [3:0]  out_check;
    logic [3:0]  out_tready;
    logic [3:0]  out_tvalid;
    logic [3:0]  out_tlast;
    logic [3:0]  out_awready;
    logic [3:0]  out_wready;
    logic [3:0]  out_bvalid;
    logic [3:0]  out_bresp;
    logic [3:0]  out_arready;
    logic [3:0]  out_rvalid;
    logic [3:0]  out_rresp;

    init_state();
    init_deflate();
    cycle = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=<run> given");
      $finish;
    end
    path = {"tests/cases/vectors/", test, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    period = period_ps();
    quarter = period / 4;
    half = period / 2;
    #(quarter * 1ps);
    ended = 1'b0;
    while (!ended) begin
      if ($fgets(line, file) == 0) begin
        ended = 1'b1;
        break;
      end
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       in_core_rst_n, in_cfg_rst_n, in_tvalid, in_tlast, in_tdata, in_awvalid, in_awaddr,
                       in_wvalid, in_wdata, in_wstrb, in_bready, in_arvalid, in_araddr, in_rready, in_scan_en,
                       out_check, out_tready, out_tvalid, out_tlast, exp_tkeep, exp_tuser, exp_tdata,
                       out_awready, out_wready, out_bvalid, out_bresp, out_arready, out_rvalid, out_rresp,
                       exp_rdata);
      if (fields != 30) begin
        $display("BENCH FAIL: line for cycle %0d of %s has %0d fields, expected 30", cycle + 1, path, fields);
        $finish;
      end
      cycle = cycle + 1;

      // Inputs at a quarter period
      core_rst_n = in_core_rst_n[0];
      cfg_rst_n = in_cfg_rst_n[0];
      s_axis_tvalid = in_tvalid[0];
      s_axis_tlast = in_tlast[0];
      s_axis_tdata = in_tdata;
      s_axil_awvalid = in_awvalid[0];
      s_axil_awaddr = in_awaddr;
      s_axil_wvalid = in_wvalid[0];
      s_axil_wdata = in_wdata;
      s_axil_wstrb = in_wstrb;
      s_axil_bready = in_bready[0];
      s_axil_arvalid = in_arvalid[0];
      s_axil_araddr = in_araddr;
      s_axil_rready = in_rready[0];
      scan_en = in_scan_en[0];

      // Outputs at three quarters
      #(half * 1ps);
      exp_check = out_check[0];
      exp_tready = out_tready[0];
      exp_tvalid = out_tvalid[0];
      exp_tlast = out_tlast[0];
      exp_awready = out_awready[0];
      exp_wready = out_wready[0];
      exp_bvalid = out_bvalid[0];
      exp_bresp = out_bresp[1:0];
      exp_arready = out_arready[0];
      exp_rvalid = out_rvalid[0];
      exp_rresp = out_rresp[1:0];
      compare_vectors();
      check_cycle();
      remember_ports();
      if (errors >= MAX_ERRORS || (errors > 0 && cycle > first_error_cycle + 200)) begin
        break;
      end
      #((period - half) * 1ps);
    end
    $fclose(file);

    if (errors == 0 && expect_cycle.size() != 0) begin
      fail($sformatf("the run ends before the packet of the block whose last beat was taken in cycle %0d",
                     expect_last[0]));
    end
    if (errors == 0 && packet_open) begin
      fail("the run ends within a packet");
    end
    if (errors == 0 && (aw_queue.size() != 0 || w_queue.size() != 0 || ar_queue.size() != 0)) begin
      fail("the run ends with an AXI4-Lite transaction taken and never answered");
    end
    if (cycle == 0) begin
      fail($sformatf("%s holds no cycles", path));
    end
    $display("run %s: %0d cycles, %0d packets checked (%0d decoded, %0d RAW), %0d table answers judged, %0d vector mismatches",
             test, cycle, packets_checked, packets_decoded, packets_raw, answers_judged, vector_mismatches);
    if (test == "workload") begin
      $display("FIGURE block_cycles %0d", block_cycles_figure);
      $display("FIGURE latency_cycles %0d", latency_figure);
    end
    if (errors == 0 && latency_figure != 0 && longint'(latency_figure) != LATENCY_CYCLES) begin
      fail($sformatf("latency figure %0d", latency_figure));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors, the first in cycle %0d", errors, first_error_cycle);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
