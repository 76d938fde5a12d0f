// Compare slot 1 and its xb_ask mutant side by side on one history, from the same state
module xb_ask_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [11:0] start_p0,
  input  logic [11:0] start_distance,
  input  logic [11:0] start_base,
  input  logic [8:0]  start_word_hi,
  input  logic        release_slot,
  input  logic [9:0]  cand_beat,
  input  logic        rd_valid,
  input  logic [9:0]  xb_beat,
  input  logic        xb_last,
  input  logic [63:0] cmp_window,

  input  logic [5:0]  other_ask,
  input  logic [53:0] other_word_lo,
  input  logic [53:0] other_word_hi,
  input  logic [35:0] slot_older,
  input  logic        hist_we,
  input  logic [8:0]  hist_word,
  input  logic        hist_half,
  input  logic [31:0] hist_wdata
);

  localparam int SLOTS = 6;
  localparam int SLOT = 1;

  logic        gold_ask;
  logic [8:0]  gold_word_lo;
  logic [8:0]  gold_word_hi;
  logic        gold_busy;
  logic [11:0] gold_p0;
  logic [11:0] gold_distance;
  logic [7:0]  gold_match;

  logic        mutant_ask;
  logic [8:0]  mutant_word_lo;
  logic [8:0]  mutant_word_hi;
  logic        mutant_busy;
  logic [11:0] mutant_p0;
  logic [11:0] mutant_distance;
  logic [7:0]  mutant_match;

  logic [SLOTS-1:0]    rd_ask;
  logic [9*SLOTS-1:0]  rd_word_lo;
  logic [9*SLOTS-1:0]  rd_word_hi;
  logic [64*SLOTS-1:0] xb_word_lo;
  logic [64*SLOTS-1:0] xb_word_hi;
  logic [SLOTS-1:0]    xb_good;

  // Slot under test and its mutant
  dce_compare_slot u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_p0       (start_p0),
    .start_distance (start_distance),
    .start_base     (start_base),
    .start_word_hi  (start_word_hi),
    .release_slot   (release_slot),
    .cand_beat      (cand_beat),
    .rd_valid       (rd_valid),
    .xb_beat        (xb_beat),
    .xb_last        (xb_last),
    .cmp_window     (cmp_window),
    .rd_ask         (gold_ask),
    .rd_word_lo     (gold_word_lo),
    .rd_word_hi     (gold_word_hi),
    .xb_word_lo     (xb_word_lo[64*SLOT +: 64]),
    .xb_word_hi     (xb_word_hi[64*SLOT +: 64]),
    .xb_good        (xb_good[SLOT]),
    .busy           (gold_busy),
    .p0             (gold_p0),
    .distance       (gold_distance),
    .match          (gold_match)
  );

  dce_compare_slot_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_p0       (start_p0),
    .start_distance (start_distance),
    .start_base     (start_base),
    .start_word_hi  (start_word_hi),
    .release_slot   (release_slot),
    .cand_beat      (cand_beat),
    .rd_valid       (rd_valid),
    .xb_beat        (xb_beat),
    .xb_last        (xb_last),
    .cmp_window     (cmp_window),
    .rd_ask         (mutant_ask),
    .rd_word_lo     (mutant_word_lo),
    .rd_word_hi     (mutant_word_hi),
    .xb_word_lo     (xb_word_lo[64*SLOT +: 64]),
    .xb_word_hi     (xb_word_hi[64*SLOT +: 64]),
    .xb_good        (xb_good[SLOT]),
    .busy           (mutant_busy),
    .p0             (mutant_p0),
    .distance       (mutant_distance),
    .match          (mutant_match)
  );

  // One history for both. It sees only the slot's requests, and those are asserted equal, so
  // up to the first difference it is the history that either copy would have on its own. The
  // other slots' requests are left free.
  always_comb begin
    rd_ask = other_ask;
    rd_word_lo = other_word_lo;
    rd_word_hi = other_word_hi;
    rd_ask[SLOT] = gold_ask;
    rd_word_lo[9*SLOT +: 9] = gold_word_lo;
    rd_word_hi[9*SLOT +: 9] = gold_word_hi;
  end

  dce_history #(
    .COMPARE_SLOTS (SLOTS)
  ) u_history (
    .clk        (clk),
    .rst_n      (rst_n),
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

  // Same state in both copies until the first clock edge
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_gold.busy == u_mutant.busy);
      assume (u_gold.p0 == u_mutant.p0);
      assume (u_gold.distance == u_mutant.distance);
      assume (u_gold.req_base == u_mutant.req_base);
      assume (u_gold.req_word_hi == u_mutant.req_word_hi);
      assume (u_gold.xb_ask == u_mutant.xb_ask);
      assume (u_gold.xb_offset == u_mutant.xb_offset);
      assume (u_gold.word_lo == u_mutant.word_lo);
      assume (u_gold.word_hi == u_mutant.word_hi);
      assume (u_gold.cmp_offset == u_mutant.cmp_offset);
      assume (u_gold.cmp_in_range == u_mutant.cmp_in_range);
      assume (u_gold.cmp_good == u_mutant.cmp_good);
      assume (u_gold.match == u_mutant.match);
      assume (u_gold.u_state_gate.u_icg.enable_latched == u_mutant.u_state_gate.u_icg.enable_latched);
      assume (u_gold.u_request_gate.u_icg.enable_latched == u_mutant.u_request_gate.u_icg.enable_latched);
      assume (u_gold.u_word_gate.u_icg.enable_latched == u_mutant.u_word_gate.u_icg.enable_latched);
    end
  end

  // Every output of the slot, in every step
  always_comb begin
    assert (mutant_ask == gold_ask);
    assert (mutant_word_lo == gold_word_lo);
    assert (mutant_word_hi == gold_word_hi);
    assert (mutant_busy == gold_busy);
    assert (mutant_p0 == gold_p0);
    assert (mutant_distance == gold_distance);
    assert (mutant_match == gold_match);
  end

endmodule
