// Concatenation of each beat's codes into the 128-bit words of the compressed memory, and the
// block's length. The first stage adds the running bit count to the place offsets, and the
// second shifts every place to its position in a two-word window, merges it with the open word
// and writes the word once it is full. The last beat and the end-of-block beat also write the
// open word, so the final word is in memory before the packet reads it.
module dce_packer (
  input  logic         clk,
  input  logic         rst_n,

  // codes from the encoder
  input  logic         enc_valid,
  input  logic         enc_first,
  input  logic         enc_last,
  input  logic         enc_eob,
  input  logic         enc_good,
  input  logic         enc_slot,
  input  logic [30:0]  enc_code0,
  input  logic [15:0]  enc_code1,
  input  logic [15:0]  enc_code2,
  input  logic [15:0]  enc_code3,
  input  logic [4:0]   enc_offset1,
  input  logic [5:0]   enc_offset2,
  input  logic [5:0]   enc_offset3,
  input  logic [6:0]   enc_total,

  // compressed memory writes
  output logic         comp_we,
  output logic         comp_slot,
  output logic [7:0]   comp_addr,
  output logic [127:0] comp_wdata,

  // end of a good block
  output logic         done_valid,
  output logic         done_slot,
  output logic [12:0]  done_length,
  output logic         done_overflow
);

  // Running bit count
  logic [16:0] bit_count;
  logic [16:0] base;
  logic        word_full;

  assign base = enc_first ? 17'd0 : bit_count;
  assign word_full = ({1'b0, base[6:0]} + {1'b0, enc_total}) >= 8'd128;

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      bit_count <= base + {10'd0, enc_total};
    end
  end

  // Place offsets
  logic [3:0][7:0] offset;

  assign offset[0] = {1'b0, base[6:0]};
  assign offset[1] = {1'b0, base[6:0]} + {3'd0, enc_offset1};
  assign offset[2] = {1'b0, base[6:0]} + {2'd0, enc_offset2};
  assign offset[3] = {1'b0, base[6:0]} + {2'd0, enc_offset3};

  // First stage
  logic             p1_valid;
  logic             p1_first;
  logic             p1_last;
  logic             p1_eob;
  logic             p1_good;
  logic             p1_slot;
  logic             p1_cross;
  logic [9:0]       p1_word;
  logic [3:0][30:0] p1_code;
  logic [3:0][3:0]  p1_fine;
  logic [3:0][15:0] p1_coarse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= enc_valid;
    end
  end

  // Every offset is split into a fine shift of 0 to 15 bits and a one-hot coarse position in
  // steps of 16. The offset flops then drive a few gates each, and every window bit is an
  // AND-OR of two or three coarse positions.
  always_ff @(posedge clk) begin
    p1_first <= enc_first;
    p1_last <= enc_last;
    p1_eob <= enc_eob;
    p1_good <= enc_good;
    p1_slot <= enc_slot;
    p1_cross <= word_full;
    p1_word <= base[16:7];
    p1_code[0] <= enc_code0;
    p1_code[1] <= {15'd0, enc_code1};
    p1_code[2] <= {15'd0, enc_code2};
    p1_code[3] <= {15'd0, enc_code3};
    p1_fine[0] <= offset[0][3:0];
    p1_fine[1] <= offset[1][3:0];
    p1_fine[2] <= offset[2][3:0];
    p1_fine[3] <= offset[3][3:0];
    p1_coarse[0] <= 16'd1 << offset[0][7:4];
    p1_coarse[1] <= 16'd1 << offset[1][7:4];
    p1_coarse[2] <= 16'd1 << offset[2][7:4];
    p1_coarse[3] <= 16'd1 << offset[3][7:4];
  end

  // Shift and merge
  logic [127:0] open_word;
  logic [255:0] window;

  for (genvar k = 0; k < 4; k++) begin : g_place
    logic [45:0]  fine_code;
    logic [255:0] placed;

    assign fine_code = 46'(p1_code[k]) << p1_fine[k];

    always_comb begin
      placed = 256'd0;
      for (int h = 0; h < 16; h++) begin
        placed = placed | ({256{p1_coarse[k][h]}} & (256'(fine_code) << (16 * h)));
      end
    end
  end

  // A block's first beat starts from an empty word
  assign window = {128'd0, p1_first ? 128'd0 : open_word}
                | g_place[0].placed
                | g_place[1].placed
                | g_place[2].placed
                | g_place[3].placed;

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      open_word <= p1_cross ? window[255:128] : window[127:0];
    end
  end

  // Word write
  logic       write;
  logic       zero_word;
  logic [9:0] write_word;

  // When the end-of-block code crosses into a new word, that word holds only zero bits, and
  // the word before it was already written by the last beat.
  assign zero_word = p1_eob & p1_cross;
  assign write = p1_valid & (p1_cross | p1_last | p1_eob);
  assign write_word = p1_word + {9'd0, zero_word};

  // Words beyond the 256th are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_we <= 1'b0;
    end else begin
      comp_we <= write & (write_word[9:8] == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    comp_slot <= p1_slot;
    comp_addr <= write_word[7:0];
    comp_wdata <= zero_word ? 128'd0 : window[127:0];
  end

  // Length in bytes and overflow
  logic [13:0] length_bytes;

  assign length_bytes = 14'((bit_count + 17'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= p1_valid & p1_eob & p1_good;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= p1_slot;
    done_length <= length_bytes[12:0];
    done_overflow <= length_bytes > 14'd4096;
  end

endmodule
