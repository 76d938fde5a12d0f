// Plain form of select: the carry rules and the lane walk of the specification in one pass
module dce_select_ref #(
  parameter int COMPARE_SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sel_valid,
  input  logic                        sel_first,
  input  logic                        sel_last,
  input  logic                        sel_good,
  input  logic                        sel_slot,
  input  logic [9:0]                  sel_beat,
  input  logic [31:0]                 sel_bytes,

  input  logic [COMPARE_SLOTS-1:0]    slot_busy,
  input  logic [12*COMPARE_SLOTS-1:0] slot_p0,
  input  logic [12*COMPARE_SLOTS-1:0] slot_distance,
  input  logic [8*COMPARE_SLOTS-1:0]  slot_match,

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

  // Leading ones of bits[from..7]
  function automatic int lead(input logic [7:0] bits, input int from);
    int count;
    logic run;

    count = 0;
    run = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (j >= from) begin
        run = run && bits[j];
        count = count + int'(run);
      end
    end
    return count;
  endfunction

  // Fields of slot s, zero for an index past the last slot
  function automatic logic [7:0] match_of(input int slot);
    logic [7:0] bits;

    bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s == slot) begin
        bits = slot_match[8*s +: 8];
      end
    end
    return bits;
  endfunction

  function automatic logic [11:0] p0_of(input int slot);
    logic [11:0] bits;

    bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s == slot) begin
        bits = slot_p0[12*s +: 12];
      end
    end
    return bits;
  endfunction

  function automatic logic [11:0] distance_of(input int slot);
    logic [11:0] bits;

    bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s == slot) begin
        bits = slot_distance[12*s +: 12];
      end
    end
    return bits;
  endfunction

  logic [1:0] kind_q;
  logic [1:0] lanes_q;
  logic [2:0] slot_q;

  logic [1:0] next_kind;
  logic [1:0] next_lanes;
  logic [2:0] next_slot;
  logic [1:0] kind0;
  logic [3:1] lit;
  logic [8:0] length;
  logic [11:0] distance;

  always_comb begin
    logic walk;
    logic token;
    logic found;
    int lane;
    int run;
    int last_lane;
    int token_slot;
    int start_slot;
    logic [11:0] token_end;
    logic [11:0] p0;
    logic [7:0] match;

    next_kind = kind_q;
    next_lanes = lanes_q;
    next_slot = slot_q;
    kind0 = PLACE_EMPTY;
    lit = '0;
    length = '0;
    distance = '0;
    slot_release = '0;
    walk = 1'b0;
    token = 1'b0;
    found = 1'b0;
    lane = 0;
    run = 0;
    last_lane = 0;
    token_slot = 0;
    start_slot = 0;
    token_end = '0;
    p0 = '0;
    match = '0;

    if (sel_valid) begin
      walk = 1'b1;

      // Carry OPEN s: the match goes on, spills or ends at lane 3, and nothing else happens
      if (kind_q == CARRY_OPEN) begin
        walk = 1'b0;
        run = 4 + lead(match_of(int'(slot_q)), 4);
        next_lanes = '0;
        if (run == 4) begin
          token = 1'b1;
          token_slot = int'(slot_q);
          token_end = {sel_beat, 2'd3};
          next_kind = CARRY_NONE;
          next_slot = '0;
        end else if (run == 8) begin
          next_kind = CARRY_OPEN;
        end else begin
          next_kind = CARRY_SPILL;
          next_lanes = 2'(run - 4);
        end
      end

      // Carry SPILL n, s: the token of slot s goes out first, the walk starts at lane n
      if (kind_q == CARRY_SPILL) begin
        token = 1'b1;
        token_slot = int'(slot_q);
        token_end = {sel_beat, 2'b00} + 12'(lanes_q) - 12'd1;
        lane = int'(lanes_q);
      end

      // Lane walk
      if (walk) begin
        next_kind = CARRY_NONE;
        next_lanes = '0;
        next_slot = '0;
        for (int k = 0; k < 4; k++) begin
          if (walk && k >= lane) begin
            found = 1'b0;
            start_slot = 0;
            for (int s = 0; s < SLOTS; s++) begin
              p0 = p0_of(s);
              match = match_of(s);
              if (!found && slot_busy[s] && p0 == {sel_beat, 2'(k)} && &match[k +: 4]) begin
                found = 1'b1;
                start_slot = s;
              end
            end
            if (found) begin
              run = lead(match_of(start_slot), k);
              last_lane = k + run - 1;
              if (last_lane <= 3) begin
                token = 1'b1;
                token_slot = start_slot;
                token_end = {sel_beat, 2'(last_lane)};
                lane = last_lane + 1;
              end else if (last_lane <= 6) begin
                next_kind = CARRY_SPILL;
                next_lanes = 2'(last_lane - 3);
                next_slot = 3'(start_slot);
                walk = 1'b0;
              end else begin
                next_kind = CARRY_OPEN;
                next_slot = 3'(start_slot);
                walk = 1'b0;
              end
            end else if (k == 0) begin
              kind0 = PLACE_LITERAL;
            end else begin
              lit[k] = 1'b1;
            end
          end
        end
      end

      // Token in place 0
      if (token) begin
        kind0 = PLACE_MATCH;
        length = 9'(token_end - p0_of(token_slot) + 12'd1);
        distance = distance_of(token_slot);
      end

      // Releases: slots of this start beat that did not become the carry, and the token's slot
      for (int s = 0; s < SLOTS; s++) begin
        p0 = p0_of(s);
        if (slot_busy[s] && p0[11:2] == sel_beat &&
            !(next_kind != CARRY_NONE && int'(next_slot) == s)) begin
          slot_release[s] = 1'b1;
        end
        if (token && token_slot == s) begin
          slot_release[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_q <= CARRY_NONE;
      lanes_q <= '0;
      slot_q <= '0;
      tok_valid <= 1'b0;
      tok_kind0 <= PLACE_EMPTY;
      tok_lit <= '0;
      tok_length <= '0;
      tok_distance <= '0;
    end else begin
      kind_q <= next_kind;
      lanes_q <= next_lanes;
      slot_q <= next_slot;
      tok_valid <= sel_valid;
      tok_kind0 <= kind0;
      tok_lit <= lit;
      tok_length <= length;
      tok_distance <= distance;
    end
  end

  always_ff @(posedge clk) begin
    tok_first <= sel_first;
    tok_last <= sel_last;
    tok_good <= sel_good;
    tok_slot <= sel_slot;
    tok_bytes <= sel_bytes;
  end

  assign carry_kind = kind_q;
  assign carry_lanes = lanes_q;
  assign carry_slot = slot_q;

endmodule
