// Raw and compressed memories of the two buffer slots, the RAW decision and the packet reads.
// When the packer reports a good block we wait one cycle, in which its last word is written, and
// at the decision edge we sample THRESHOLD and read word 0 of both memories of the block's slot.
// From then on one beat a cycle goes to the output stage, and the chosen memory is read again on
// every second beat.
module dce_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // raw-data writes from the input
  input  logic         raw_we,
  input  logic         raw_slot,
  input  logic [7:0]   raw_addr,
  input  logic [127:0] raw_wdata,

  // compressed writes and block end from the packer
  input  logic         comp_we,
  input  logic         comp_slot,
  input  logic [7:0]   comp_addr,
  input  logic [127:0] comp_wdata,
  input  logic         done_valid,
  input  logic         done_slot,
  input  logic [12:0]  done_length,
  input  logic         done_overflow,

  input  logic [12:0]  threshold,

  // packet beats to the output stage
  output logic         pkt_valid,
  output logic         pkt_first,
  output logic         pkt_last,
  output logic         pkt_raw,
  output logic         pkt_overflow,
  output logic [12:0]  pkt_length,
  output logic [63:0]  pkt_data
);

  // Block end
  logic        pending;
  logic        pending_slot;
  logic [12:0] pending_length;
  logic        pending_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      pending_slot <= done_slot;
      pending_length <= done_length;
      pending_overflow <= done_overflow;
    end
  end

  // Decision
  logic       send_raw;
  logic [8:0] compressed_last_beat;

  assign send_raw = pending_overflow | (pending_length > threshold);
  assign compressed_last_beat = 9'((pending_length - 13'd1) >> 3);

  // Packet sequence
  logic       active;
  logic [3:0] read_select;
  logic [8:0] beat;
  logic [8:0] last_beat;
  logic [7:0] next_word;
  logic       read_next;
  logic [7:0] read_word;

  assign pkt_valid = active;
  assign pkt_first = beat == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (pending) begin
      active <= 1'b1;
    end else if (pkt_last) begin
      active <= 1'b0;
    end
  end

  // The last-beat flag is registered one beat ahead, to keep the compare off the read enables
  always_ff @(posedge clk) begin
    if (pending) begin
      read_select <= {pending_slot & ~send_raw, pending_slot & send_raw, ~pending_slot & ~send_raw, ~pending_slot & send_raw};
      beat <= 9'd0;
      last_beat <= send_raw ? 9'd511 : compressed_last_beat;
      pkt_last <= ~send_raw & (compressed_last_beat == 9'd0);
      next_word <= 8'd1;
      pkt_raw <= send_raw;
      pkt_overflow <= pending_overflow;
      pkt_length <= send_raw ? 13'd4096 : pending_length;
    end else if (active) begin
      beat <= beat + 9'd1;
      pkt_last <= beat + 9'd1 == last_beat;
      if (read_next) begin
        next_word <= next_word + 8'd1;
      end
    end
  end

  // Word 0 of both memories is read at the decision edge, later words on every odd beat
  assign read_next = active & beat[0] & ~pkt_last;
  assign read_word = pending ? 8'd0 : next_word;

  // Memories
  // A write takes the port ahead of a read. A slot is written again only by the block after
  // next, long after its packet has drained, so the two never meet.
  logic [3:0][127:0] memory_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic raw_write;
    logic raw_read;
    logic comp_write;
    logic comp_read;

    assign raw_write = raw_we & (raw_slot == 1'(s));
    assign raw_read = (pending & (pending_slot == 1'(s))) | (read_next & read_select[2*s]);
    assign comp_write = comp_we & (comp_slot == 1'(s));
    assign comp_read = (pending & (pending_slot == 1'(s))) | (read_next & read_select[2*s + 1]);

    ram_256x128 u_raw (
      .clk   (clk),
      .ce    (raw_write | raw_read),
      .we    (raw_write),
      .addr  (raw_write ? raw_addr : read_word),
      .wdata (raw_wdata),
      .rdata (memory_rdata[2*s])
    );

    ram_256x128 u_comp (
      .clk   (clk),
      .ce    (comp_write | comp_read),
      .we    (comp_write),
      .addr  (comp_write ? comp_addr : read_word),
      .wdata (comp_wdata),
      .rdata (memory_rdata[2*s + 1])
    );
  end

  // Beat data
  logic [127:0] word;

  always_comb begin
    word = 128'd0;
    for (int m = 0; m < 4; m++) begin
      word = word | ({128{read_select[m]}} & memory_rdata[m]);
    end
  end

  assign pkt_data = beat[0] ? word[127:64] : word[63:0];

endmodule
