// Beat tag and window from the start stage through read, crossbar, compare and select
module dce_tag_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cand_valid,
  input  logic        cand_first,
  input  logic        cand_last,
  input  logic        cand_good,
  input  logic        cand_slot,
  input  logic [9:0]  cand_beat,
  input  logic [63:0] cand_window,

  output logic        rd_valid,
  output logic [9:0]  xb_beat,
  output logic        xb_last,
  output logic [63:0] cmp_window,

  output logic        sel_valid,
  output logic        sel_first,
  output logic        sel_last,
  output logic        sel_good,
  output logic        sel_slot,
  output logic [9:0]  sel_beat,
  output logic [31:0] sel_bytes
);

  typedef struct packed {
    logic        first;
    logic        last;
    logic        good;
    logic        slot;
    logic [9:0]  beat;
    logic [63:0] window;
  } beat_tag_t;

  logic rd_valid_q;
  logic xb_valid_q;
  logic cmp_valid_q;
  logic sel_valid_q;
  beat_tag_t rd_tag;
  beat_tag_t xb_tag;
  beat_tag_t cmp_tag;
  beat_tag_t sel_tag;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      xb_valid_q <= 1'b0;
      cmp_valid_q <= 1'b0;
      sel_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= cand_valid;
      xb_valid_q <= rd_valid_q;
      cmp_valid_q <= xb_valid_q;
      sel_valid_q <= cmp_valid_q;
    end
  end

  // Tags, edges R+3 to R+6
  always_ff @(posedge clk) begin
    rd_tag.first <= cand_first;
    rd_tag.last <= cand_last;
    rd_tag.good <= cand_good;
    rd_tag.slot <= cand_slot;
    rd_tag.beat <= cand_beat;
    rd_tag.window <= cand_window;
    xb_tag <= rd_tag;
    cmp_tag <= xb_tag;
    sel_tag <= cmp_tag;
  end

  assign rd_valid = rd_valid_q;
  assign xb_beat = xb_tag.beat;
  assign xb_last = xb_tag.last;
  assign cmp_window = cmp_tag.window;

  assign sel_valid = sel_valid_q;
  assign sel_first = sel_tag.first;
  assign sel_last = sel_tag.last;
  assign sel_good = sel_tag.good;
  assign sel_slot = sel_tag.slot;
  assign sel_beat = sel_tag.beat;
  assign sel_bytes = sel_tag.window[31:0];

endmodule
