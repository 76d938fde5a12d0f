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

  localparam int WIDTH = 80 + COMPARE_SLOTS;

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
    .tok_beat      (closing[14:5]),
    .tok_bytes     (closing[46:15]),
    .tok_kind0     (closing[48:47]),
    .tok_length    (closing[57:49]),
    .tok_distance  (closing[69:58]),
    .tok_lit       (closing[72:70]),
    .carry_kind    (closing[74:73]),
    .carry_lanes   (closing[76:75]),
    .carry_slot    (closing[79:77]),
    .slot_release  (closing[WIDTH-1:80])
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
    .tok_beat      (plain[14:5]),
    .tok_bytes     (plain[46:15]),
    .tok_kind0     (plain[48:47]),
    .tok_length    (plain[57:49]),
    .tok_distance  (plain[69:58]),
    .tok_lit       (plain[72:70]),
    .carry_kind    (plain[74:73]),
    .carry_lanes   (plain[76:75]),
    .carry_slot    (plain[79:77]),
    .slot_release  (plain[WIDTH-1:80])
  );

  always_comb begin
    if (checking) begin
      assert (closing == plain);
    end
  end

endmodule
