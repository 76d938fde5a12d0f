// Buckeye-DCE delta-compression page encoder, top level
module dce #(
  parameter int COMPARE_SLOTS = 6
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The flow stitches the scan chains
  assign scan_out = 16'd0;

  // Reset registers, one per clock, placed at their reset pins. Every unit takes the
  // registered reset; each port drives besides only the ready flops of its own interface.
  logic core_rst_q;
  logic cfg_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q <= cfg_rst_n;
  end

  // Configuration
  logic        enable;
  logic [12:0] threshold;
  logic        tbl_we;
  logic        tbl_re;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [1:0]  tbl_copy;
  logic [31:0] tbl_rdata;

  // Input stage
  logic         rel_valid;
  logic         rel_first;
  logic         rel_last;
  logic         rel_good;
  logic         rel_slot;
  logic [9:0]   rel_beat;
  logic [63:0]  rel_window;
  logic [3:0]   epoch;
  logic         hist_we;
  logic [8:0]   hist_word;
  logic         hist_half;
  logic [31:0]  hist_wdata;
  logic         raw_we;
  logic         raw_slot;
  logic [7:0]   raw_addr;
  logic [127:0] raw_wdata;
  logic         sweep_we;
  logic [6:0]   sweep_addr;
  logic         sweeping;
  logic         input_busy;
  logic         framing_error;
  logic         length_error;

  dce_input u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .port_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .rel_valid     (rel_valid),
    .rel_first     (rel_first),
    .rel_last      (rel_last),
    .rel_good      (rel_good),
    .rel_slot      (rel_slot),
    .rel_beat      (rel_beat),
    .rel_window    (rel_window),
    .epoch         (epoch),
    .hist_we       (hist_we),
    .hist_word     (hist_word),
    .hist_half     (hist_half),
    .hist_wdata    (hist_wdata),
    .raw_we        (raw_we),
    .raw_slot      (raw_slot),
    .raw_addr      (raw_addr),
    .raw_wdata     (raw_wdata),
    .sweep_we      (sweep_we),
    .sweep_addr    (sweep_addr),
    .sweeping      (sweeping),
    .input_busy    (input_busy),
    .framing_error (framing_error),
    .length_error  (length_error)
  );

  // Hash lookup
  logic         cand_valid;
  logic         cand_first;
  logic         cand_last;
  logic         cand_good;
  logic         cand_slot;
  logic [9:0]   cand_beat;
  logic [63:0]  cand_window;
  logic [3:0]   cand_hit;
  logic [47:0]  cand_dist;

  dce_hash u_hash (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .rel_valid   (rel_valid),
    .rel_first   (rel_first),
    .rel_last    (rel_last),
    .rel_good    (rel_good),
    .rel_slot    (rel_slot),
    .rel_beat    (rel_beat),
    .rel_window  (rel_window),
    .epoch       (epoch),
    .sweep_we    (sweep_we),
    .sweep_addr  (sweep_addr),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_good   (cand_good),
    .cand_slot   (cand_slot),
    .cand_beat   (cand_beat),
    .cand_window (cand_window),
    .cand_hit    (cand_hit),
    .cand_dist   (cand_dist)
  );

  // Compare front end: allocation, slots, history crossbar and select
  logic         tok_valid;
  logic         tok_first;
  logic         tok_last;
  logic         tok_good;
  logic         tok_slot;
  logic [31:0]  tok_bytes;
  logic [1:0]   tok_kind0;
  logic [8:0]   tok_length;
  logic [11:0]  tok_distance;
  logic [3:1]   tok_lit;

  logic                        rd_valid;
  logic [9:0]                  xb_beat;
  logic                        xb_last;
  logic [63:0]                 cmp_window;
  logic                        sel_valid;
  logic                        sel_first;
  logic                        sel_last;
  logic                        sel_good;
  logic                        sel_slot;
  logic [9:0]                  sel_beat;
  logic [31:0]                 sel_bytes;

  logic [COMPARE_SLOTS-1:0]    slot_start;
  logic [12*COMPARE_SLOTS-1:0] start_p0;
  logic [12*COMPARE_SLOTS-1:0] start_distance;
  logic [12*COMPARE_SLOTS-1:0] start_base;
  logic [9*COMPARE_SLOTS-1:0]  start_word_hi;
  logic [COMPARE_SLOTS-1:0]    slot_release;
  logic [COMPARE_SLOTS-1:0]    slot_busy;
  logic [COMPARE_SLOTS*COMPARE_SLOTS-1:0] slot_older;
  logic [12*COMPARE_SLOTS-1:0] slot_p0;
  logic [12*COMPARE_SLOTS-1:0] slot_distance;
  logic [8*COMPARE_SLOTS-1:0]  slot_match;

  logic [COMPARE_SLOTS-1:0]    rd_ask;
  logic [9*COMPARE_SLOTS-1:0]  rd_word_lo;
  logic [9*COMPARE_SLOTS-1:0]  rd_word_hi;
  logic [64*COMPARE_SLOTS-1:0] xb_word_lo;
  logic [64*COMPARE_SLOTS-1:0] xb_word_hi;
  logic [COMPARE_SLOTS-1:0]    xb_good;

  dce_tag_pipe u_tag_pipe (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_good   (cand_good),
    .cand_slot   (cand_slot),
    .cand_beat   (cand_beat),
    .cand_window (cand_window),
    .rd_valid    (rd_valid),
    .xb_beat     (xb_beat),
    .xb_last     (xb_last),
    .cmp_window  (cmp_window),
    .sel_valid   (sel_valid),
    .sel_first   (sel_first),
    .sel_last    (sel_last),
    .sel_good    (sel_good),
    .sel_slot    (sel_slot),
    .sel_beat    (sel_beat),
    .sel_bytes   (sel_bytes)
  );

  dce_slot_alloc #(
    .COMPARE_SLOTS (COMPARE_SLOTS)
  ) u_slot_alloc (
    .clk            (core_clk),
    .cand_valid     (cand_valid),
    .cand_beat      (cand_beat),
    .cand_hit       (cand_hit),
    .cand_dist      (cand_dist),
    .slot_busy      (slot_busy),
    .slot_start     (slot_start),
    .start_p0       (start_p0),
    .start_distance (start_distance),
    .start_base     (start_base),
    .start_word_hi  (start_word_hi),
    .slot_older     (slot_older)
  );

  for (genvar i = 0; i < COMPARE_SLOTS; i++) begin : g_slot
    dce_compare_slot u_slot (
      .clk            (core_clk),
      .rst_n          (core_rst_q),
      .scan_en        (scan_en),
      .start          (slot_start[i]),
      .start_p0       (start_p0[12*i +: 12]),
      .start_distance (start_distance[12*i +: 12]),
      .start_base     (start_base[12*i +: 12]),
      .start_word_hi  (start_word_hi[9*i +: 9]),
      .release_slot   (slot_release[i]),
      .cand_beat      (cand_beat),
      .rd_valid       (rd_valid),
      .xb_beat        (xb_beat),
      .xb_last        (xb_last),
      .cmp_window     (cmp_window),
      .rd_ask         (rd_ask[i]),
      .rd_word_lo     (rd_word_lo[9*i +: 9]),
      .rd_word_hi     (rd_word_hi[9*i +: 9]),
      .xb_word_lo     (xb_word_lo[64*i +: 64]),
      .xb_word_hi     (xb_word_hi[64*i +: 64]),
      .xb_good        (xb_good[i]),
      .busy           (slot_busy[i]),
      .p0             (slot_p0[12*i +: 12]),
      .distance       (slot_distance[12*i +: 12]),
      .match          (slot_match[8*i +: 8])
    );
  end

  dce_history #(
    .COMPARE_SLOTS (COMPARE_SLOTS)
  ) u_history (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .hist_we    (hist_we),
    .hist_word  (hist_word),
    .hist_half  (hist_half),
    .hist_wdata (hist_wdata),
    .rd_ask     (rd_ask),
    .rd_word_lo (rd_word_lo),
    .rd_word_hi (rd_word_hi),
    .slot_older (slot_older),
    .xb_word_lo (xb_word_lo),
    .xb_word_hi (xb_word_hi),
    .xb_good    (xb_good)
  );

  dce_select #(
    .COMPARE_SLOTS (COMPARE_SLOTS)
  ) u_select (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .sel_valid     (sel_valid),
    .sel_first     (sel_first),
    .sel_last      (sel_last),
    .sel_good      (sel_good),
    .sel_slot      (sel_slot),
    .sel_beat      (sel_beat),
    .sel_bytes     (sel_bytes),
    .slot_busy     (slot_busy),
    .slot_p0       (slot_p0),
    .slot_distance (slot_distance),
    .slot_match    (slot_match),
    .tok_valid     (tok_valid),
    .tok_first     (tok_first),
    .tok_last      (tok_last),
    .tok_good      (tok_good),
    .tok_slot      (tok_slot),
    .tok_bytes     (tok_bytes),
    .tok_kind0     (tok_kind0),
    .tok_length    (tok_length),
    .tok_distance  (tok_distance),
    .tok_lit       (tok_lit),
    .slot_release  (slot_release),
    .carry_kind    (),
    .carry_lanes   (),
    .carry_slot    ()
  );

  // Back end: codes, packing, buffers and output
  logic         out_active;
  logic         block_sent;
  logic         raw_sent;

  logic         enc_valid;
  logic         enc_first;
  logic         enc_last;
  logic         enc_eob;
  logic         enc_good;
  logic         enc_slot;
  logic [30:0]  enc_code0;
  logic [15:0]  enc_code1;
  logic [15:0]  enc_code2;
  logic [15:0]  enc_code3;
  logic [4:0]   enc_offset1;
  logic [5:0]   enc_offset2;
  logic [5:0]   enc_offset3;
  logic [6:0]   enc_total;

  dce_encode u_encode (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .tok_valid    (tok_valid),
    .tok_first    (tok_first),
    .tok_last     (tok_last),
    .tok_good     (tok_good),
    .tok_slot     (tok_slot),
    .tok_bytes    (tok_bytes),
    .tok_kind0    (tok_kind0),
    .tok_length   (tok_length),
    .tok_distance (tok_distance),
    .tok_lit      (tok_lit),
    .tbl_we       (tbl_we),
    .tbl_re       (tbl_re),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_copy     (tbl_copy),
    .tbl_rdata    (tbl_rdata),
    .enc_valid    (enc_valid),
    .enc_first    (enc_first),
    .enc_last     (enc_last),
    .enc_eob      (enc_eob),
    .enc_good     (enc_good),
    .enc_slot     (enc_slot),
    .enc_code0    (enc_code0),
    .enc_code1    (enc_code1),
    .enc_code2    (enc_code2),
    .enc_code3    (enc_code3),
    .enc_offset1  (enc_offset1),
    .enc_offset2  (enc_offset2),
    .enc_offset3  (enc_offset3),
    .enc_total    (enc_total)
  );

  logic         comp_we;
  logic         comp_slot;
  logic [7:0]   comp_addr;
  logic [127:0] comp_wdata;
  logic         done_valid;
  logic         done_slot;
  logic [12:0]  done_length;
  logic         done_overflow;

  dce_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .enc_valid     (enc_valid),
    .enc_first     (enc_first),
    .enc_last      (enc_last),
    .enc_eob       (enc_eob),
    .enc_good      (enc_good),
    .enc_slot      (enc_slot),
    .enc_code0     (enc_code0),
    .enc_code1     (enc_code1),
    .enc_code2     (enc_code2),
    .enc_code3     (enc_code3),
    .enc_offset1   (enc_offset1),
    .enc_offset2   (enc_offset2),
    .enc_offset3   (enc_offset3),
    .enc_total     (enc_total),
    .comp_we       (comp_we),
    .comp_slot     (comp_slot),
    .comp_addr     (comp_addr),
    .comp_wdata    (comp_wdata),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_length   (done_length),
    .done_overflow (done_overflow)
  );

  logic         pkt_valid;
  logic         pkt_first;
  logic         pkt_last;
  logic         pkt_raw;
  logic         pkt_overflow;
  logic [12:0]  pkt_length;
  logic [63:0]  pkt_data;

  dce_buffer u_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .raw_we        (raw_we),
    .raw_slot      (raw_slot),
    .raw_addr      (raw_addr),
    .raw_wdata     (raw_wdata),
    .comp_we       (comp_we),
    .comp_slot     (comp_slot),
    .comp_addr     (comp_addr),
    .comp_wdata    (comp_wdata),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_length   (done_length),
    .done_overflow (done_overflow),
    .threshold     (threshold),
    .pkt_valid     (pkt_valid),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_raw       (pkt_raw),
    .pkt_overflow  (pkt_overflow),
    .pkt_length    (pkt_length),
    .pkt_data      (pkt_data)
  );

  dce_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .pkt_valid     (pkt_valid),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_raw       (pkt_raw),
    .pkt_overflow  (pkt_overflow),
    .pkt_length    (pkt_length),
    .pkt_data      (pkt_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .out_active    (out_active),
    .block_sent    (block_sent),
    .raw_sent      (raw_sent)
  );

  // Registers
  dce_regs u_regs (
    .core_clk       (core_clk),
    .core_rst_q     (core_rst_q),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_rst_q      (cfg_rst_q),
    .scan_en        (scan_en),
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
    .enable         (enable),
    .threshold      (threshold),
    .tbl_we         (tbl_we),
    .tbl_re         (tbl_re),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_copy       (tbl_copy),
    .tbl_rdata      (tbl_rdata),
    .input_busy     (input_busy),
    .sweeping       (sweeping),
    .out_active     (out_active),
    .framing_error  (framing_error),
    .length_error   (length_error),
    .block_sent     (block_sent),
    .raw_sent       (raw_sent)
  );

endmodule
