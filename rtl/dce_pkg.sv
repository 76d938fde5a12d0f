// Shared constants of the encoder
package dce_pkg;

  localparam int GAP_CYCLES = 12;
  localparam int LATENCY_CYCLES = 18;
  localparam int BLOCK_BEATS = 1024;
  localparam int SWEEP_CYCLES = 128;

  // Command kinds passed from cfg_clk to core_clk
  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [1:0] CMD_TABLE_WRITE = 2'd1;
  localparam logic [1:0] CMD_TABLE_READ = 2'd2;

endpackage
