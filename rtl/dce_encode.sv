// Literal tables and the DEFLATE codes of each beat's four code places.
// In the first stage the four table copies read the literals of lanes 0 to 3 while we form the
// length and distance code parts of a match. The second stage masks the literal codes to their
// lengths, puts the block header in front of a block's first beat, sends the end-of-block code
// in the cycle after the last beat and registers the bit offset of every place in the beat.
module dce_encode (
  input  logic        clk,
  input  logic        rst_n,

  // tokens from select
  input  logic        tok_valid,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic        tok_good,
  input  logic        tok_slot,
  input  logic [31:0] tok_bytes,
  input  logic [1:0]  tok_kind0,
  input  logic [8:0]  tok_length,
  input  logic [11:0] tok_distance,
  input  logic [3:1]  tok_lit,

  // table access from the register block
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  input  logic [1:0]  tbl_copy,
  output logic [31:0] tbl_rdata,

  // codes of one beat, place 0 first in the stream
  output logic        enc_valid,
  output logic        enc_first,
  output logic        enc_last,
  output logic        enc_eob,
  output logic        enc_good,
  output logic        enc_slot,
  output logic [30:0] enc_code0,
  output logic [15:0] enc_code1,
  output logic [15:0] enc_code2,
  output logic [15:0] enc_code3,
  output logic [4:0]  enc_offset1,
  output logic [5:0]  enc_offset2,
  output logic [5:0]  enc_offset3,
  output logic [6:0]  enc_total
);

  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam logic [1:0] KIND_MATCH = 2'd2;

  // Table port and encoder
  logic             table_access;
  logic [3:0]       tok_literal;
  logic [3:0]       table_ce;
  logic [3:0][7:0]  table_addr;
  logic [3:0][31:0] table_rdata;

  assign table_access = tbl_we | tbl_re;
  assign tok_literal = {tok_lit, tok_kind0 == KIND_LITERAL};

  // The register block grants table access only while the encoder is idle. We still let the
  // table port win over the tokens, so an access can never be lost to a stray token.
  for (genvar i = 0; i < 4; i++) begin : g_table
    assign table_ce[i] = table_access ? (tbl_we | (tbl_re & (tbl_copy == 2'(i)))) : (tok_valid & tok_literal[i]);
    assign table_addr[i] = table_access ? tbl_index : tok_bytes[8*i +: 8];

    ram_256x32 u_table (
      .clk   (clk),
      .ce    (table_ce[i]),
      .we    (tbl_we),
      .addr  (table_addr[i]),
      .wdata (tbl_wdata),
      .rdata (table_rdata[i])
    );
  end

  // Table read answer
  logic       read_pending;
  logic [1:0] read_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= tbl_re;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_re) begin
      read_copy <= tbl_copy;
    end
    if (read_pending) begin
      tbl_rdata <= table_rdata[read_copy];
    end
  end

  // Length symbol and extra bits
  logic [7:0]  length_value;
  logic [2:0]  length_top;
  logic [4:0]  length_symbol;
  logic [2:0]  length_extra_count;
  logic [4:0]  length_extra;
  logic [7:0]  length_huffman;
  logic        length_long;
  logic [6:0]  short_reversed;
  logic [7:0]  long_reversed;
  logic [12:0] length_part;
  logic [3:0]  length_part_size;

  assign length_value = 8'(tok_length - 9'd3);

  always_comb begin
    length_top = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (length_value[i]) begin
        length_top = 3'(i);
      end
    end
  end

  always_comb begin
    length_symbol = {2'b00, length_value[2:0]};
    length_extra_count = 3'd0;
    if (length_value == 8'd255) begin
      length_symbol = 5'd28;
    end else if (length_top >= 3'd3) begin
      length_symbol = {length_top - 3'd1, 2'(length_value >> (length_top - 3'd2))};
      length_extra_count = length_top - 3'd2;
    end
  end

  assign length_extra = 5'(length_value & ~(8'hff << length_extra_count));

  // Symbols 257 to 279 have 7-bit codes 1 to 23, symbols 280 to 285 8-bit codes 0xC0 to 0xC5
  assign length_long = length_symbol >= 5'd23;
  assign length_huffman = length_long ? {3'b000, length_symbol} + 8'd169 : {3'b000, length_symbol} + 8'd1;

  // Huffman codes go out most significant bit first
  for (genvar i = 0; i < 7; i++) begin : g_short_reverse
    assign short_reversed[i] = length_huffman[6 - i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_long_reverse
    assign long_reversed[i] = length_huffman[7 - i];
  end

  assign length_part = length_long ? {length_extra, long_reversed} : {1'b0, length_extra, short_reversed};

  // The part sizes feed the offsets of the next stage, so we take them straight from the ranges
  // of the length and the distance rather than from the symbol.
  always_comb begin
    if (tok_length == 9'd258) begin
      length_part_size = 4'd8;
    end else if (tok_length >= 9'd131) begin
      length_part_size = 4'd13;
    end else if (tok_length >= 9'd115) begin
      length_part_size = 4'd12;
    end else if (tok_length >= 9'd67) begin
      length_part_size = 4'd11;
    end else if (tok_length >= 9'd35) begin
      length_part_size = 4'd10;
    end else if (tok_length >= 9'd19) begin
      length_part_size = 4'd9;
    end else if (tok_length >= 9'd11) begin
      length_part_size = 4'd8;
    end else begin
      length_part_size = 4'd7;
    end
  end

  // Distance code and extra bits
  logic [11:0] distance_value;
  logic [3:0]  distance_top;
  logic [4:0]  distance_code;
  logic [3:0]  distance_extra_count;
  logic [9:0]  distance_extra;
  logic [14:0] distance_part;
  logic [3:0]  distance_part_size;

  assign distance_value = tok_distance - 12'd1;

  always_comb begin
    distance_top = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (distance_value[i]) begin
        distance_top = 4'(i);
      end
    end
  end

  always_comb begin
    distance_code = {3'b000, distance_value[1:0]};
    distance_extra_count = 4'd0;
    if (distance_top >= 4'd2) begin
      distance_code = {distance_top, distance_value[distance_top - 4'd1]};
      distance_extra_count = distance_top - 4'd1;
    end
  end

  assign distance_extra = 10'(distance_value & ~(12'hfff << distance_extra_count));
  assign distance_part = {distance_extra, distance_code[0], distance_code[1], distance_code[2], distance_code[3], distance_code[4]};

  always_comb begin
    distance_part_size = 4'd5;
    for (int i = 2; i < 12; i++) begin
      if (tok_distance > 12'(1 << i)) begin
        distance_part_size = 4'(i + 4);
      end
    end
  end

  // First stage
  logic        e0_valid;
  logic        e0_first;
  logic        e0_last;
  logic        e0_good;
  logic        e0_slot;
  logic [3:0]  e0_literal;
  logic        e0_match;
  logic [12:0] e0_length_part;
  logic [3:0]  e0_length_part_size;
  logic [14:0] e0_distance_part;
  logic [4:0]  e0_match_size;
  logic        eob_pending;

  // The input gap keeps a block's first beat at least 12 cycles behind the last beat of the
  // block before, so the end-of-block cycle never meets a beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      eob_pending <= 1'b0;
    end else begin
      e0_valid <= tok_valid;
      eob_pending <= e0_valid & e0_last;
    end
  end

  always_ff @(posedge clk) begin
    e0_first <= tok_valid & tok_first;
    e0_last <= tok_valid & tok_last;
    e0_literal <= {4{tok_valid}} & tok_literal;
    e0_match <= tok_valid & (tok_kind0 == KIND_MATCH);
    if (tok_valid) begin
      e0_good <= tok_good;
      e0_slot <= tok_slot;
    end
    e0_length_part <= length_part;
    e0_length_part_size <= length_part_size;
    e0_distance_part <= distance_part;
    e0_match_size <= {1'b0, length_part_size} + {1'b0, distance_part_size};
  end

  // Literal codes
  logic [3:0][15:0] literal_code;
  logic [3:0][4:0]  literal_size;

  for (genvar i = 0; i < 4; i++) begin : g_literal
    assign literal_code[i] = e0_literal[i] ? table_rdata[i][15:0] & ~(16'hfffe << table_rdata[i][19:16]) : 16'd0;
    assign literal_size[i] = e0_literal[i] ? {1'b0, table_rdata[i][19:16]} + 5'd1 : 5'd0;
  end

  // Place 0, header and end of block
  logic [27:0] match_code;
  logic [27:0] body_code;
  logic [4:0]  body_size;
  logic [30:0] code0;
  logic [4:0]  size0;

  assign match_code = 28'(e0_length_part) | (28'(e0_distance_part) << e0_length_part_size);
  assign body_code = e0_match ? match_code : {12'd0, literal_code[0]};
  assign body_size = e0_match ? e0_match_size : literal_size[0];

  // Header bits 1, 1, 0 (final block, fixed codes) go out first
  assign code0 = e0_first ? {body_code, 3'b011} : {3'b000, body_code};

  // The end-of-block code is seven zero bits
  assign size0 = body_size + (e0_first ? 5'd3 : 5'd0) + (eob_pending ? 5'd7 : 5'd0);

  // Second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
      enc_eob <= 1'b0;
    end else begin
      enc_valid <= e0_valid | eob_pending;
      enc_eob <= eob_pending;
    end
  end

  always_ff @(posedge clk) begin
    enc_first <= e0_first;
    enc_last <= e0_last;
    enc_good <= e0_good;
    enc_slot <= e0_slot;
    enc_code0 <= code0;
    enc_code1 <= literal_code[1];
    enc_code2 <= literal_code[2];
    enc_code3 <= literal_code[3];
    enc_offset1 <= size0;
    enc_offset2 <= {1'b0, size0} + {1'b0, literal_size[1]};
    enc_offset3 <= {1'b0, size0} + {1'b0, literal_size[1]} + {1'b0, literal_size[2]};
    enc_total <= {2'b00, size0} + {2'b00, literal_size[1]} + {2'b00, literal_size[2]} + {2'b00, literal_size[3]};
  end

endmodule
