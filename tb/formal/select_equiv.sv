// Closing and plain select side by side on the same free inputs, from the same reset, for 3 to 6 slots
module select_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        sel_valid,
  input logic        sel_first,
  input logic        sel_last,
  input logic        sel_good,
  input logic        sel_slot,
  input logic [9:0]  sel_beat,
  input logic [31:0] sel_bytes,
  input logic [5:0]  slot_busy,
  input logic [71:0] slot_p0,
  input logic [71:0] slot_distance,
  input logic [47:0] slot_match
);

  logic checking;

  for (genvar slots = 3; slots <= 6; slots++) begin : g_size
    select_pair #(
      .COMPARE_SLOTS (slots)
    ) u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .checking      (checking),
      .sel_valid     (sel_valid),
      .sel_first     (sel_first),
      .sel_last      (sel_last),
      .sel_good      (sel_good),
      .sel_slot      (sel_slot),
      .sel_beat      (sel_beat),
      .sel_bytes     (sel_bytes),
      .slot_busy     (slot_busy[slots-1:0]),
      .slot_p0       (slot_p0[12*slots-1:0]),
      .slot_distance (slot_distance[12*slots-1:0]),
      .slot_match    (slot_match[8*slots-1:0])
    );
  end

  // Reset at the first edge, then every output equal in every cycle
  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

endmodule
