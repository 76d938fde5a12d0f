// Far literals of revision B in select, written on revision A's registers for the ECO stage. Each
// port names what it stands for (eco attribute): the net on an anchor's pin in revision A's
// netlist, or a net of that netlist by name, with one bit a port bit. Outputs are the new nets of
// the named endpoints, and the stage proves each against the resynthesized revision B.
//
// While tok_valid's D is high (sel_valid, out of reset), the D nets of the token and carry
// registers are select's next token and carry, so the far terms are built on them. Otherwise
// revision A's next state is kept, as revision B does.
module revb_patch (
  (* eco = "u_select/far_block QN" *)    input        far_block_n,
  (* eco = "u_select/carry_kind QN" *)   input  [1:0] carry_kind_n,
  (* eco = "u_select/carry_lanes QN" *)  input  [1:0] carry_lanes_n,
  (* eco = "u_select/tok_valid D" *)     input        valid,
  (* eco = "u_select/tok_kind0 D" *)     input  [1:0] kind0,
  (* eco = "u_select/tok_length D" *)    input  [8:0] length,
  (* eco = "u_select/tok_distance D" *)  input  [11:0] distance,
  (* eco = "u_select/tok_lit D" *)       input  [3:1] lit,
  (* eco = "u_select/carry_kind D" *)    input  [1:0] next_kind,
  (* eco = "u_select/carry_lanes D" *)   input  [1:0] next_lanes,
  (* eco = "u_select/carry_slot D" *)    input  [2:0] next_slot,
  (* eco = "net slot_p0" *)              input  [71:0] slot_p0,
  (* eco = "net slot_distance" *)        input  [71:0] slot_distance,
  (* eco = "u_select/tok_kind0 D" *)     output [1:0] kind0_next,
  (* eco = "u_select/tok_lit D" *)       output [3:1] lit_next
);

  localparam logic [1:0] CARRY_SPILL = 2'd1;
  localparam logic [1:0] CARRY_OPEN = 2'd2;
  localparam logic [1:0] PLACE_LITERAL = 2'd1;
  localparam logic [1:0] PLACE_MATCH = 2'd2;

  logic       far_block;
  logic [1:0] carry_kind;
  logic [1:0] carry_lanes;
  logic       far_token;
  logic       far_slot;
  logic       far_start;
  logic [3:1] far_lit;

  assign far_block = !far_block_n;
  assign carry_kind = ~carry_kind_n;
  assign carry_lanes = ~carry_lanes_n;

  // A token's D is a match only while valid.
  assign far_token = far_block && kind0 == PLACE_MATCH && length == 9'd4 && distance > 12'd256;

  always_comb begin
    far_slot = 1'b0;
    for (int s = 0; s < 6; s++) begin
      far_slot |= next_slot == 3'(s) && slot_p0[12*s +: 2] == next_lanes && slot_distance[12*s +: 12] > 12'd256;
    end
  end
  assign far_start = valid && far_block && carry_kind != CARRY_OPEN && next_kind == CARRY_SPILL && far_slot;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      far_lit[k] = (far_token && (carry_kind != CARRY_SPILL || 2'(k) < carry_lanes)) ||
                   (far_start && 2'(k) >= next_lanes);
    end
  end

  assign kind0_next = far_token ? PLACE_LITERAL : kind0;
  assign lit_next = lit | far_lit;

endmodule
