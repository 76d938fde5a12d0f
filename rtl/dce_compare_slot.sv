// One compare slot. A busy slot holds the start position p0 and distance d of its candidate and,
// for every beat v in the pipeline from its start beat on, asks the history for the two words
// that hold the source bytes 4v-d to 4v+7-d. The returned words are aligned to the window of
// beat v and compared byte by byte, and the match vector is registered at R(v)+6 for select.
module dce_compare_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start and release
  input  logic        start,
  input  logic [11:0] start_p0,
  input  logic [11:0] start_distance,
  input  logic [11:0] start_base,
  input  logic [8:0]  start_word_hi,
  input  logic        release_slot,

  // stage tags
  input  logic [9:0]  cand_beat,
  input  logic        rd_valid,
  input  logic [9:0]  xb_beat,
  input  logic        xb_last,
  input  logic [63:0] cmp_window,

  // history read
  output logic        rd_ask,
  output logic [8:0]  rd_word_lo,
  output logic [8:0]  rd_word_hi,
  input  logic [63:0] xb_word_lo,
  input  logic [63:0] xb_word_hi,
  input  logic        xb_good,

  // state and match vector
  output logic        busy,
  output logic [11:0] p0,
  output logic [11:0] distance,
  output logic [7:0]  match
);

  logic state_clk;
  logic request_clk;
  logic word_clk;

  logic [11:0] own_base;
  logic [8:0] own_word_hi;
  logic [11:0] next_base;
  logic [8:0] next_word_hi;
  logic [11:0] req_base;
  logic [8:0] req_word_hi;

  logic xb_ask;
  logic [2:0] xb_offset;
  logic signed [12:0] xb_age;
  logic [7:0] xb_in_range;

  logic [63:0] word_lo;
  logic [63:0] word_hi;
  logic [2:0] cmp_offset;
  logic [7:0] cmp_in_range;
  logic cmp_good;
  logic [127:0] pair;
  logic [63:0] source;
  logic [7:0] byte_equal;

  // Busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (busy && !release_slot);
    end
  end

  // Start state, loaded only when a candidate takes the slot
  clock_gate u_state_gate (
    .en      (start),
    .test_en (scan_en),
    .clk_in  (clk),
    .clk_out (state_clk)
  );

  always_ff @(posedge state_clk) begin
    p0 <= start_p0;
    distance <= start_distance;
  end

  // Read request for the beat now in the start stage, edge R+3
  assign own_base = {cand_beat, 2'b00} - distance;
  assign own_word_hi = own_base[11:3] + 9'd1;
  assign next_base = start ? start_base : own_base;
  assign next_word_hi = start ? start_word_hi : own_word_hi;

  clock_gate u_request_gate (
    .en      (start || busy),
    .test_en (scan_en),
    .clk_in  (clk),
    .clk_out (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_base <= next_base;
    req_word_hi <= next_word_hi;
  end

  assign rd_ask = busy && rd_valid;
  assign rd_word_lo = req_base[11:3];
  assign rd_word_hi = req_word_hi;

  // Crossbar stage, edge R+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ask <= 1'b0;
    end else begin
      xb_ask <= rd_ask;
    end
  end

  always_ff @(posedge clk) begin
    xb_offset <= req_base[2:0];
  end

  // Byte j is in range when 0 <= 4v+j-p0 < 258, and bytes 4..7 are outside the last beat
  assign xb_age = signed'({1'b0, xb_beat, 2'b00}) - signed'({1'b0, p0});

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      xb_in_range[j] = xb_age >= 13'(-j) && xb_age <= 13'(257 - j) && (j < 4 || !xb_last);
    end
  end

  // Words and range, edge R+5, loaded only after a read
  clock_gate u_word_gate (
    .en      (xb_ask),
    .test_en (scan_en),
    .clk_in  (clk),
    .clk_out (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_lo <= xb_word_lo;
    word_hi <= xb_word_hi;
    cmp_offset <= xb_offset;
    cmp_in_range <= xb_in_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_good <= 1'b0;
    end else begin
      cmp_good <= xb_good;
    end
  end

  // Alignment and byte compare, edge R+6
  assign pair = {word_hi, word_lo};
  assign source = 64'(pair >> {cmp_offset, 3'b000});

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_equal[j] = cmp_window[8*j +: 8] == source[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= byte_equal & cmp_in_range & {8{cmp_good}};
    end
  end

endmodule
