// Closing and plain select of one size, compared output by output once checking is set
module select_pair #(
  parameter int COMPARE_SLOTS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        checking,
  input logic                        sel_valid,
  input logic                        sel_first,
  input logic                        sel_last,
  input logic                        sel_good,
  input logic                        sel_slot,
  input logic [9:0]                  sel_beat,
  input logic [31:0]                 sel_bytes,
  input logic [COMPARE_SLOTS-1:0]    slot_busy,
  input logic [12*COMPARE_SLOTS-1:0] slot_p0,
  input logic [12*COMPARE_SLOTS-1:0] slot_distance,
  input logic [8*COMPARE_SLOTS-1:0]  slot_match
);

  localparam int WIDTH = 70 + COMPARE_SLOTS;

  logic [WIDTH-1:0] closing;
  logic [WIDTH-1:0] plain;

  dce_select #(
    .COMPARE_SLOTS (COMPARE_SLOTS)
  ) u_closing (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .tok_valid     (closing[0]),
    .tok_first     (closing[1]),
    .tok_last      (closing[2]),
    .tok_good      (closing[3]),
    .tok_slot      (closing[4]),
    .tok_bytes     (closing[36:5]),
    .tok_kind0     (closing[38:37]),
    .tok_length    (closing[47:39]),
    .tok_distance  (closing[59:48]),
    .tok_lit       (closing[62:60]),
    .carry_kind    (closing[64:63]),
    .carry_lanes   (closing[66:65]),
    .carry_slot    (closing[69:67]),
    .slot_release  (closing[WIDTH-1:70])
  );

  dce_select_ref #(
    .COMPARE_SLOTS (COMPARE_SLOTS)
  ) u_plain (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .tok_valid     (plain[0]),
    .tok_first     (plain[1]),
    .tok_last      (plain[2]),
    .tok_good      (plain[3]),
    .tok_slot      (plain[4]),
    .tok_bytes     (plain[36:5]),
    .tok_kind0     (plain[38:37]),
    .tok_length    (plain[47:39]),
    .tok_distance  (plain[59:48]),
    .tok_lit       (plain[62:60]),
    .carry_kind    (plain[64:63]),
    .carry_lanes   (plain[66:65]),
    .carry_slot    (plain[69:67]),
    .slot_release  (plain[WIDTH-1:70])
  );

  always_comb begin
    if (checking) begin
      assert (closing == plain);
    end
  end

endmodule
