// Simulation model of the 128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, X when it meets a write to the same row at the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in) begin
        rdata_out <= 'x;
        // The macro does not define this read, and the design is built never to make one.
        $error("%m: read of row %0d meets a write at the same edge", raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
