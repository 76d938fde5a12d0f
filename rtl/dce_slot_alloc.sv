// Compare slot allocation at the start edge R(t)+3. The candidate of the lowest lane takes the
// free slot with the lowest index, the next candidate the next free slot, and candidates left
// over are dropped. We also form the first read request of every lane here, in parallel with
// the ranking, so that a new slot can issue its read at R(t)+4 without a subtractor behind the
// allocation mux. The age order of the slots is kept as a matrix of flags, set at each start.
module dce_slot_alloc #(
  parameter int COMPARE_SLOTS = 4
) (
  input  logic                        clk,

  input  logic                        cand_valid,
  input  logic [9:0]                  cand_beat,
  input  logic [3:0]                  cand_hit,
  input  logic [47:0]                 cand_dist,
  input  logic [COMPARE_SLOTS-1:0]    slot_busy,

  output logic [COMPARE_SLOTS-1:0]    slot_start,
  output logic [12*COMPARE_SLOTS-1:0] start_p0,
  output logic [12*COMPARE_SLOTS-1:0] start_distance,
  output logic [12*COMPARE_SLOTS-1:0] start_base,
  output logic [9*COMPARE_SLOTS-1:0]  start_word_hi,
  output logic [COMPARE_SLOTS*COMPARE_SLOTS-1:0] slot_older
);

  localparam int SLOTS = COMPARE_SLOTS;

  logic [3:0] hit;
  logic [3:0] hit_rank [4];
  logic [3:0] free_rank [SLOTS];
  logic [3:0] take [SLOTS];
  logic [11:0] lane_p0 [4];
  logic [11:0] lane_distance [4];
  logic [11:0] lane_base [4];
  logic [8:0] lane_word_hi [4];
  logic [SLOTS-1:0][SLOTS-1:0] older;

  assign hit = cand_hit & {4{cand_valid}};

  // Lane request and first read address
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_p0[k] = {cand_beat, 2'(k)};
      lane_distance[k] = cand_dist[12*k +: 12];
      lane_base[k] = {cand_beat, 2'b00} - lane_distance[k];
      lane_word_hi[k] = lane_base[k][11:3] + 9'd1;
    end
  end

  // Ranks of hit lanes and free slots, one-hot. A free rank of four or more is all zero.
  always_comb begin
    hit_rank[0] = 4'b0001;
    for (int k = 1; k < 4; k++) begin
      hit_rank[k] = hit[k-1] ? hit_rank[k-1] << 1 : hit_rank[k-1];
    end
    free_rank[0] = 4'b0001;
    for (int i = 1; i < SLOTS; i++) begin
      free_rank[i] = slot_busy[i-1] ? free_rank[i-1] : free_rank[i-1] << 1;
    end
  end

  // Slot i takes the hit lane whose rank equals its own free rank
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < 4; k++) begin
        take[i][k] = hit[k] && !slot_busy[i] && |(hit_rank[k] & free_rank[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_start[i] = |take[i];
      start_p0[12*i +: 12] = '0;
      start_distance[12*i +: 12] = '0;
      start_base[12*i +: 12] = '0;
      start_word_hi[9*i +: 9] = '0;
      for (int k = 0; k < 4; k++) begin
        start_p0[12*i +: 12] |= lane_p0[k] & {12{take[i][k]}};
        start_distance[12*i +: 12] |= lane_distance[k] & {12{take[i][k]}};
        start_base[12*i +: 12] |= lane_base[k] & {12{take[i][k]}};
        start_word_hi[9*i +: 9] |= lane_word_hi[k] & {9{take[i][k]}};
      end
    end
  end

  // Age order, bit j of row i set when slot j is older than slot i. Start positions grow with
  // the allocation order and slots never outlive their block, so this order is the order by
  // start position among busy slots. Rows and columns of free slots are don't care.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_start[i]) begin
          older[i][j] <= !slot_start[j] || j < i;
        end else if (slot_start[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_older[SLOTS*i +: SLOTS] = older[i];
    end
  end

endmodule
