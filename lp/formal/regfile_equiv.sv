// Gated and revision A register file wrapper side by side on the same free inputs and clock
module regfile_equiv #(
  parameter int ROWS = 64
) (
  input  logic                    clk,
  input  logic                    test_en,
  input  logic                    rclk_en,
  input  logic                    wclk_en,
  input  logic                    re,
  input  logic [$clog2(ROWS)-1:0] raddr,
  input  logic                    we,
  input  logic [$clog2(ROWS)-1:0] waddr,
  input  logic [63:0]             wdata,
  input  logic [63:0]             wmask,
  (* gclk *) input logic          global_clock
);

  logic applied_rclk_en;
  logic applied_wclk_en;

  // Enables at the gates
`ifdef TIED_GATES
  assign applied_rclk_en = re;
  assign applied_wclk_en = we;
`elsif READ_GATE_MISSES
  assign applied_rclk_en = re & raddr[0];
  assign applied_wclk_en = wclk_en;
`elsif WRITE_GATE_MISSES
  assign applied_rclk_en = rclk_en;
  assign applied_wclk_en = we & waddr[0];
`else
  assign applied_rclk_en = rclk_en;
  assign applied_wclk_en = wclk_en;
`endif

  `WRAPPER ungated (.rdata (), .*);

  `WRAPPER gated (
    .rclk_en (applied_rclk_en),
    .wclk_en (applied_wclk_en),
    .rdata   (),
    .*
  );

  wrapper_checks #(.PORTS (2)) u_checks (
    .port_enable ({we, re}),
    .gate_enable ({wclk_en, rclk_en}),
    .*
  );

endmodule
