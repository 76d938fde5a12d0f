// History of the block's delta bytes and the read crossbar of the compare slots. Word w of the
// history (bytes 8w to 8w+7) lies in bank w mod 8 at row w div 8, and every beat writes one half
// word through the bit mask. Each busy slot asks for two words in adjacent banks at R(v)+4. In
// every bank the oldest slot with a request that does not meet the write of the same edge sets
// the row, equal rows merge, and a slot's read is good only when both of its words are granted.
// The age order comes from the allocation as a matrix, to keep comparators off the address path.
module dce_history #(
  parameter int COMPARE_SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // input stage write
  input  logic                        hist_we,
  input  logic [8:0]                  hist_word,
  input  logic                        hist_half,
  input  logic [31:0]                 hist_wdata,

  // slot requests, edge R+4
  input  logic [COMPARE_SLOTS-1:0]    rd_ask,
  input  logic [9*COMPARE_SLOTS-1:0]  rd_word_lo,
  input  logic [9*COMPARE_SLOTS-1:0]  rd_word_hi,
  input  logic [COMPARE_SLOTS*COMPARE_SLOTS-1:0] slot_older,

  // words returned to the slots, registered there at R+5
  output logic [64*COMPARE_SLOTS-1:0] xb_word_lo,
  output logic [64*COMPARE_SLOTS-1:0] xb_word_hi,
  output logic [COMPARE_SLOTS-1:0]    xb_good
);

  localparam int SLOTS = COMPARE_SLOTS;

  logic [8:0] word_lo [SLOTS];
  logic [8:0] word_hi [SLOTS];
  logic [SLOTS-1:0] live_lo;
  logic [SLOTS-1:0] live_hi;
  logic [SLOTS-1:0] older [SLOTS];

  logic [SLOTS-1:0] bank_ask [8];
  logic [5:0] bank_row [8][SLOTS];
  logic [SLOTS-1:0] bank_win [8];
  logic [7:0] read_enable;
  logic [5:0] read_row [8];
  logic [63:0] read_data [8];

  logic [7:0][5:0] granted_row;
  logic [SLOTS-1:0] xb_live_lo;
  logic [SLOTS-1:0] xb_live_hi;
  logic [SLOTS-1:0][5:0] xb_row_lo;
  logic [SLOTS-1:0][5:0] xb_row_hi;
  logic [SLOTS-1:0][7:0] xb_bank_lo;
  logic [SLOTS-1:0][7:0] xb_bank_hi;
  logic [5:0] set_row_lo [SLOTS];
  logic [5:0] set_row_hi [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      word_lo[i] = rd_word_lo[9*i +: 9];
      word_hi[i] = rd_word_hi[9*i +: 9];
      older[i] = slot_older[SLOTS*i +: SLOTS];
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    regfile_64x64 u_bank (
      .clk   (clk),
      .re    (read_enable[b]),
      .raddr (read_row[b]),
      .rdata (read_data[b]),
      .we    (hist_we && hist_word[2:0] == 3'(b)),
      .waddr (hist_word[8:3]),
      .wdata ({hist_wdata, hist_wdata}),
      .wmask (hist_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}})
    );
  end

  // Requests refused by the write of the same edge
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      live_lo[i] = rd_ask[i] && !(hist_we && hist_word == word_lo[i]);
      live_hi[i] = rd_ask[i] && !(hist_we && hist_word == word_hi[i]);
    end
  end

  // Per bank, the oldest live request sets the row
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        bank_ask[b][i] = (live_lo[i] && word_lo[i][2:0] == 3'(b)) ||
                         (live_hi[i] && word_hi[i][2:0] == 3'(b));
        bank_row[b][i] = word_lo[i][2:0] == 3'(b) ? word_lo[i][8:3] : word_hi[i][8:3];
      end
      for (int i = 0; i < SLOTS; i++) begin
        bank_win[b][i] = bank_ask[b][i] && !(|(bank_ask[b] & older[i]));
      end
      read_enable[b] = |bank_ask[b];
      read_row[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        read_row[b] |= bank_row[b][i] & {6{bank_win[b][i]}};
      end
    end
  end

  // Arbitration result for the crossbar stage, edge R+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_live_lo <= '0;
      xb_live_hi <= '0;
    end else begin
      xb_live_lo <= live_lo;
      xb_live_hi <= live_hi;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      granted_row[b] <= read_row[b];
    end
    for (int i = 0; i < SLOTS; i++) begin
      xb_row_lo[i] <= word_lo[i][8:3];
      xb_row_hi[i] <= word_hi[i][8:3];
      for (int b = 0; b < 8; b++) begin
        xb_bank_lo[i][b] <= word_lo[i][2:0] == 3'(b);
        xb_bank_hi[i][b] <= word_hi[i][2:0] == 3'(b);
      end
    end
  end

  // Crossbar from the macro outputs to the slots' word registers
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      xb_word_lo[64*i +: 64] = '0;
      xb_word_hi[64*i +: 64] = '0;
      set_row_lo[i] = '0;
      set_row_hi[i] = '0;
      for (int b = 0; b < 8; b++) begin
        xb_word_lo[64*i +: 64] |= read_data[b] & {64{xb_bank_lo[i][b]}};
        xb_word_hi[64*i +: 64] |= read_data[b] & {64{xb_bank_hi[i][b]}};
        set_row_lo[i] |= granted_row[b] & {6{xb_bank_lo[i][b]}};
        set_row_hi[i] |= granted_row[b] & {6{xb_bank_hi[i][b]}};
      end
      xb_good[i] = xb_live_lo[i] && xb_live_hi[i] &&
                   set_row_lo[i] == xb_row_lo[i] && set_row_hi[i] == xb_row_hi[i];
    end
  end

endmodule
