// Select turns beat u into tokens at R(u)+7 and keeps the carry to the next beat. We evaluate the
// beat for every carry class in parallel from the registered match vectors and slot state: the
// walk from lane 0 (NONE), the walks from lanes 1 to 3 (SPILL), and the continuation of every
// slot (OPEN). The registered carry then only picks one outcome, so the carry-to-carry loop is a
// few mux levels deep.
module dce_select #(
  parameter int COMPARE_SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // select stage tag
  input  logic                        sel_valid,
  input  logic                        sel_first,
  input  logic                        sel_last,
  input  logic                        sel_good,
  input  logic                        sel_slot,
  input  logic [9:0]                  sel_beat,
  input  logic [31:0]                 sel_bytes,

  // slots
  input  logic [COMPARE_SLOTS-1:0]    slot_busy,
  input  logic [12*COMPARE_SLOTS-1:0] slot_p0,
  input  logic [12*COMPARE_SLOTS-1:0] slot_distance,
  input  logic [8*COMPARE_SLOTS-1:0]  slot_match,

  // tokens, edge R+7
  output logic                        tok_valid,
  output logic                        tok_first,
  output logic                        tok_last,
  output logic                        tok_good,
  output logic                        tok_slot,
  output logic [31:0]                 tok_bytes,
  output logic [1:0]                  tok_kind0,
  output logic [8:0]                  tok_length,
  output logic [11:0]                 tok_distance,
  output logic [3:1]                  tok_lit,

  // releases take effect at the same edge
  output logic [COMPARE_SLOTS-1:0]    slot_release,

  output logic [1:0]                  carry_kind,
  output logic [1:0]                  carry_lanes,
  output logic [2:0]                  carry_slot
);

  localparam int SLOTS = COMPARE_SLOTS;

  localparam logic [1:0] CARRY_NONE = 2'd0;
  localparam logic [1:0] CARRY_SPILL = 2'd1;
  localparam logic [1:0] CARRY_OPEN = 2'd2;

  localparam logic [1:0] PLACE_EMPTY = 2'd0;
  localparam logic [1:0] PLACE_LITERAL = 2'd1;
  localparam logic [1:0] PLACE_MATCH = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lanes;
    logic [2:0] slot;
  } carry_t;

  // Carry for a match that reaches lane x of the next beat (x = 4: all of it)
  function automatic carry_t carry_to(input logic [2:0] reach, input logic [2:0] slot);
    carry_t carry;

    carry = '0;
    carry.kind = CARRY_NONE;
    if (reach == 3'd4) begin
      carry.kind = CARRY_OPEN;
      carry.slot = slot;
    end else if (reach != 3'd0) begin
      carry.kind = CARRY_SPILL;
      carry.lanes = reach[1:0];
      carry.slot = slot;
    end
    return carry;
  endfunction

  function automatic logic [SLOTS-1:0] slot_bit(input logic [2:0] slot);
    logic [SLOTS-1:0] bits;

    bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      bits[s] = slot == 3'(s);
    end
    return bits;
  endfunction

  carry_t carry_q;

  logic [7:0] match [SLOTS];
  logic [11:0] p0 [SLOTS];
  logic [11:0] distance [SLOTS];
  logic [SLOTS-1:0] start_beat;
  logic [3:0] start_lane [SLOTS];
  logic [2:0] reach [SLOTS][4];

  logic [3:0] lane_start;
  logic [SLOTS-1:0] lane_pick [4];
  logic [2:0] lane_slot [4];
  logic [2:0] lane_reach [4];

  carry_t walk_carry [1:3];
  logic [3:1] walk_lit [1:3];
  logic [SLOTS-1:0] walk_keep [1:3];

  logic none_token;
  logic [1:0] none_kind0;
  logic [3:1] none_lit;
  carry_t none_carry;
  logic [SLOTS-1:0] none_keep;

  logic [SLOTS-1:0] carry_bit;
  logic [2:0] open_reach;
  logic [11:0] carry_p0;
  logic [11:0] carry_distance;
  logic [8:0] carry_end;
  logic [8:0] carry_length;

  logic is_open;
  logic is_spill;
  logic [1:0] next_kind0;
  logic [3:1] next_lit;
  logic next_carry_token;
  logic next_token;
  carry_t next_carry;
  logic [SLOTS-1:0] keep;
  logic [SLOTS-1:0] token_bit;
  logic [8:0] next_length;
  logic [11:0] next_distance;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_match[8*s +: 8];
      p0[s] = slot_p0[12*s +: 12];
      distance[s] = slot_distance[12*s +: 12];
    end
  end

  // Slot terms: starts in this beat, starts at lane k, and how far a start at lane k reaches
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_beat[s] = slot_busy[s] && p0[s][11:2] == sel_beat;
      for (int k = 0; k < 4; k++) begin
        logic run;

        start_lane[s][k] = start_beat[s] && p0[s][1:0] == 2'(k) && &match[s][k +: 4];
        reach[s][k] = 3'(k);
        run = 1'b1;
        for (int j = k + 4; j < 8; j++) begin
          run = run && match[s][j];
          reach[s][k] = reach[s][k] + 3'(run);
        end
      end
    end
  end

  // Lowest slot starting at each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic taken;

      taken = 1'b0;
      lane_slot[k] = '0;
      lane_reach[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_pick[k][s] = start_lane[s][k] && !taken;
        taken = taken || start_lane[s][k];
        lane_slot[k] |= 3'(s) & {3{lane_pick[k][s]}};
        lane_reach[k] |= reach[s][k] & {3{lane_pick[k][s]}};
      end
      lane_start[k] = taken;
    end
  end

  // Walks from lanes 1 to 3. A start at lane 1 or later always reaches the next beat.
  always_comb begin
    for (int n = 1; n < 4; n++) begin
      logic found;

      found = 1'b0;
      walk_carry[n] = '0;
      walk_lit[n] = '0;
      walk_keep[n] = '0;
      for (int k = n; k < 4; k++) begin
        if (!found && lane_start[k]) begin
          walk_carry[n] = carry_to(lane_reach[k], lane_slot[k]);
          walk_keep[n] = lane_pick[k];
        end
        walk_lit[n][k] = !found && !lane_start[k];
        found = found || lane_start[k];
      end
    end
  end

  // Carry NONE: lane 0 starts a match, or is a literal followed by the walk from lane 1
  always_comb begin
    none_token = lane_start[0] && lane_reach[0] == 3'd0;
    if (lane_start[0]) begin
      none_kind0 = none_token ? PLACE_MATCH : PLACE_EMPTY;
      none_lit = '0;
      none_carry = carry_to(lane_reach[0], lane_slot[0]);
      none_keep = none_token ? '0 : lane_pick[0];
    end else begin
      none_kind0 = PLACE_LITERAL;
      none_lit = walk_lit[1];
      none_carry = walk_carry[1];
      none_keep = walk_keep[1];
    end
  end

  // Carry slot terms
  always_comb begin
    carry_bit = slot_bit(carry_q.slot);
    open_reach = '0;
    carry_p0 = '0;
    carry_distance = '0;
    for (int s = 0; s < SLOTS; s++) begin
      open_reach |= reach[s][0] & {3{carry_bit[s]}};
      carry_p0 |= p0[s] & {12{carry_bit[s]}};
      carry_distance |= distance[s] & {12{carry_bit[s]}};
    end
  end

  // Length of the carried match: one past its last position, minus p0, taken modulo 512
  assign carry_end = carry_q.kind == CARRY_SPILL ? {sel_beat[6:0], carry_q.lanes} :
                                                   {sel_beat[6:0] + 7'd1, 2'b00};
  assign carry_length = carry_end - carry_p0[8:0];

  // Pick by the registered carry
  always_comb begin
    is_open = carry_q.kind == CARRY_OPEN;
    is_spill = carry_q.kind == CARRY_SPILL;
    next_carry_token = 1'b0;
    next_token = 1'b0;
    token_bit = '0;
    if (is_open) begin
      next_carry_token = open_reach == 3'd0;
      next_token = next_carry_token;
      next_kind0 = next_carry_token ? PLACE_MATCH : PLACE_EMPTY;
      next_lit = '0;
      next_carry = carry_to(open_reach, carry_q.slot);
      keep = next_carry_token ? '0 : carry_bit;
      token_bit = next_carry_token ? carry_bit : '0;
    end else if (is_spill) begin
      next_carry_token = 1'b1;
      next_token = 1'b1;
      next_kind0 = PLACE_MATCH;
      token_bit = carry_bit;
      case (carry_q.lanes)
        2'd2: begin
          next_lit = walk_lit[2];
          next_carry = walk_carry[2];
          keep = walk_keep[2];
        end
        2'd3: begin
          next_lit = walk_lit[3];
          next_carry = walk_carry[3];
          keep = walk_keep[3];
        end
        default: begin
          next_lit = walk_lit[1];
          next_carry = walk_carry[1];
          keep = walk_keep[1];
        end
      endcase
    end else begin
      next_token = none_token;
      next_kind0 = none_kind0;
      next_lit = none_lit;
      next_carry = none_carry;
      keep = none_keep;
      token_bit = none_token ? lane_pick[0] : '0;
    end
  end

  always_comb begin
    next_length = '0;
    next_distance = '0;
    if (next_carry_token) begin
      next_length = carry_length;
      next_distance = carry_distance;
    end else if (next_token) begin
      next_length = 9'd4;
      for (int s = 0; s < SLOTS; s++) begin
        next_distance |= distance[s] & {12{lane_pick[0][s]}};
      end
    end
  end

  assign slot_release = ((start_beat & ~keep) | token_bit) & {SLOTS{sel_valid}};

  // Carry and tokens, edge R+7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_q <= '0;
      tok_valid <= 1'b0;
      tok_kind0 <= PLACE_EMPTY;
      tok_lit <= '0;
      tok_length <= '0;
      tok_distance <= '0;
    end else begin
      tok_valid <= sel_valid;
      if (sel_valid) begin
        carry_q <= next_carry;
        tok_kind0 <= next_kind0;
        tok_lit <= next_lit;
        tok_length <= next_length;
        tok_distance <= next_distance;
      end else begin
        tok_kind0 <= PLACE_EMPTY;
        tok_lit <= '0;
        tok_length <= '0;
        tok_distance <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tok_first <= sel_first;
    tok_last <= sel_last;
    tok_good <= sel_good;
    tok_slot <= sel_slot;
    tok_bytes <= sel_bytes;
  end

  assign carry_kind = carry_q.kind;
  assign carry_lanes = carry_q.lanes;
  assign carry_slot = carry_q.slot;

endmodule
