// Hash lookup and insert for the four lanes of each released beat. We hash the lanes' keys and
// grant at most one lane per hash bank, the lowest one, skipping any bucket granted at either of
// the two edges before because its write-back is still in flight. Each bank compares its bucket's
// two entries with the granted lane's tag, epoch and position, and the results are steered back to
// the lanes. The granted bucket is written back one edge later with the new entry in front.
module dce_hash (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rel_valid,
  input  logic        rel_first,
  input  logic        rel_last,
  input  logic        rel_good,
  input  logic        rel_slot,
  input  logic [9:0]  rel_beat,
  input  logic [63:0] rel_window,
  input  logic [3:0]  epoch,

  input  logic        sweep_we,
  input  logic [6:0]  sweep_addr,

  output logic        cand_valid,
  output logic        cand_first,
  output logic        cand_last,
  output logic        cand_good,
  output logic        cand_slot,
  output logic [9:0]  cand_beat,
  output logic [63:0] cand_window,
  output logic [3:0]  cand_hit,
  output logic [47:0] cand_dist
);

  localparam int Lanes = 4;
  localparam int Banks = 8;

  // Bank in bits 2:0, bucket in bits 9:3
  function automatic logic [9:0] key_place(input logic [31:0] key);
    logic [31:0] mix;
    mix = key ^ {key[22:0], key[31:23]} ^ {key[9:0], key[31:10]};
    return mix[9:0];
  endfunction

  function automatic logic [15:0] key_tag(input logic [31:0] key);
    logic [31:0] mix;
    mix = key ^ {key[26:0], key[31:27]} ^ {key[18:0], key[31:19]};
    return mix[31:16];
  endfunction

  // Unsigned a < b in three 4-bit groups. The operand a comes from the bank output, so we keep
  // the compare a shallow tree, which the mapper does not do for us because it cannot see the
  // macro's clock-to-output delay.
  function automatic logic below(input logic [11:0] a, input logic [11:0] b);
    logic [2:0] less;
    logic [2:1] same;
    for (int g = 0; g < 3; g++) begin
      less[g] = a[4*g +: 4] < b[4*g +: 4];
    end
    same[1] = a[7:4] == b[7:4];
    same[2] = a[11:8] == b[11:8];
    return less[2] | (same[2] & less[1]) | (same[2] & same[1] & less[0]);
  endfunction

  logic [Lanes-1:0] lane_asks;
  logic [2:0]       lane_bank [Lanes];
  logic [6:0]       lane_bucket [Lanes];
  logic [Lanes-1:0] bank_grants [Banks];
  logic [Lanes-1:0] lane_won;

  logic             lookup_valid;
  logic             lookup_first;
  logic             lookup_last;
  logic             lookup_good;
  logic             lookup_slot;
  logic [9:0]       lookup_beat;
  logic [63:0]      lookup_window;
  logic [Lanes-1:0] lookup_won;
  logic [2:0]       lookup_lane_bank [Lanes];
  logic [Banks-1:0] lookup_grant;
  logic [Banks-1:0][1:0]  lookup_lane;
  logic [Banks-1:0][6:0]  lookup_bucket;

  logic [15:0]      lookup_tag [Lanes];
  logic [63:0]      bank_rdata [Banks];
  logic [Banks-1:0] bank_hit;
  logic [11:0]      bank_dist [Banks];

  logic [Banks-1:0] write_grant;
  logic [Banks-1:0][1:0]  write_lane;
  logic [Banks-1:0][6:0]  write_bucket;
  logic [Banks-1:0][31:0] write_older;
  logic [Banks-1:0][15:0] write_tag;

  // Keys
  for (genvar k = 0; k < Lanes; k++) begin : g_key
    logic [9:0] place;

    assign place = key_place(rel_window[8*k +: 32]);
    assign lane_bank[k] = place[2:0];
    assign lane_bucket[k] = place[9:3];

    if (k == 0) begin : g_lead
      assign lane_asks[k] = rel_valid;
    end else begin : g_rest
      assign lane_asks[k] = rel_valid & !rel_last;
    end

    assign lookup_tag[k] = key_tag(lookup_window[8*k +: 32]);
  end

  // Banks: arbitration, tag compare and write port
  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic [Lanes-1:0] request;
    logic [Lanes-1:0] grant;
    logic [6:0]       read_bucket;
    logic [11:0]      position;
    logic [15:0]      tag;
    logic [31:0]      newer;
    logic [31:0]      older;
    logic [11:0]      newer_gap;
    logic [11:0]      older_gap;
    logic             newer_fits;
    logic             older_fits;
    logic             write;
    logic [6:0]       write_addr;
    logic [63:0]      write_data;

    // Lookup arbitration
    for (genvar k = 0; k < Lanes; k++) begin : g_request
      logic recent;

      assign recent = (lookup_grant[b] & (lookup_bucket[b] == lane_bucket[k]))
                    | (write_grant[b] & (write_bucket[b] == lane_bucket[k]));
      assign request[k] = lane_asks[k] & (lane_bank[k] == 3'(b)) & !recent;
    end

    assign grant[0] = request[0];
    assign grant[1] = request[1] & !request[0];
    assign grant[2] = request[2] & !(|request[1:0]);
    assign grant[3] = request[3] & !(|request[2:0]);
    assign bank_grants[b] = grant;

    assign read_bucket = ({7{grant[0]}} & lane_bucket[0])
                       | ({7{grant[1]}} & lane_bucket[1])
                       | ({7{grant[2]}} & lane_bucket[2])
                       | ({7{grant[3]}} & lane_bucket[3]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_grant[b] <= 1'b0;
      end else begin
        lookup_grant[b] <= |grant;
      end
    end

    always_ff @(posedge clk) begin
      lookup_lane[b] <= {grant[3] | grant[2], grant[3] | grant[1]};
      lookup_bucket[b] <= read_bucket;
    end

    // Tag compare
    // The position check is a comparator of its own beside the distance subtraction, because
    // testing the difference for zero would add levels after the carry chain.
    assign position = {lookup_beat, lookup_lane[b]};
    assign tag = lookup_tag[lookup_lane[b]];
    assign newer = bank_rdata[b][31:0];
    assign older = bank_rdata[b][63:32];
    assign newer_gap = position - newer[11:0];
    assign older_gap = position - older[11:0];
    assign newer_fits = (newer[15:12] == epoch) & (newer[31:16] == tag) & below(newer[11:0], position);
    assign older_fits = (older[15:12] == epoch) & (older[31:16] == tag) & below(older[11:0], position);
    assign bank_hit[b] = newer_fits | older_fits;

    // An AND-OR select rather than a mux, so that synthesis does not share one subtractor behind
    // the compare result.
    assign bank_dist[b] = ({12{newer_fits}} & newer_gap) | ({12{!newer_fits}} & older_gap);

    // Write-back
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_grant[b] <= 1'b0;
      end else begin
        write_grant[b] <= lookup_grant[b];
      end
    end

    always_ff @(posedge clk) begin
      write_lane[b] <= lookup_lane[b];
      write_bucket[b] <= lookup_bucket[b];
      write_tag[b] <= tag;
      write_older[b] <= newer;
    end

    // The sweep only runs while the pipeline is empty, so it simply takes the port. The epoch is
    // taken straight from the input stage, which changes it only when the next block opens, at
    // least ten edges after the block's last write-back.
    assign write = sweep_we | write_grant[b];
    assign write_addr = sweep_we ? sweep_addr : write_bucket[b];
    assign write_data = sweep_we ? 64'd0
                                 : {write_older[b], write_tag[b], epoch, cand_beat, write_lane[b]};

    regfile_128x64 u_bank (
      .clk   (clk),
      .re    (|grant),
      .raddr (read_bucket),
      .rdata (bank_rdata[b]),
      .we    (write),
      .waddr (write_addr),
      .wdata (write_data),
      .wmask ({64{1'b1}})
    );
  end

  // Lanes that won a bank
  always_comb begin
    lane_won = '0;
    for (int b = 0; b < Banks; b++) begin
      lane_won = lane_won | bank_grants[b];
    end
  end

  // Lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_first <= 1'b0;
      lookup_last <= 1'b0;
      lookup_good <= 1'b0;
      lookup_won <= '0;
    end else begin
      lookup_valid <= rel_valid;
      lookup_first <= rel_first;
      lookup_last <= rel_last;
      lookup_good <= rel_good;
      lookup_won <= lane_won;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= rel_slot;
    lookup_beat <= rel_beat;
    lookup_window <= rel_window;
    lookup_lane_bank <= lane_bank;
  end

  // Candidate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
      cand_good <= 1'b0;
      cand_hit <= '0;
    end else begin
      cand_valid <= lookup_valid;
      cand_first <= lookup_first;
      cand_last <= lookup_last;
      cand_good <= lookup_good;
      for (int k = 0; k < Lanes; k++) begin
        cand_hit[k] <= lookup_won[k] & bank_hit[lookup_lane_bank[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_slot <= lookup_slot;
    cand_beat <= lookup_beat;
    cand_window <= lookup_window;
    for (int k = 0; k < Lanes; k++) begin
      cand_dist[12*k +: 12] <= bank_dist[lookup_lane_bank[k]];
    end
  end

endmodule
