// Gated and revision A single-port memory wrapper side by side on the same free inputs and clock
module ram_equiv #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             clk_en,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  (* gclk *) input logic   global_clock
);

  logic applied_clk_en;

  // Enable at the gate
`ifdef TIED_GATES
  assign applied_clk_en = ce;
`elsif READ_GATE_MISSES
  assign applied_clk_en = ce & (we | addr[0]);
`elsif WRITE_GATE_MISSES
  assign applied_clk_en = ce & (!we | addr[0]);
`else
  assign applied_clk_en = clk_en;
`endif

  `WRAPPER ungated (.rdata (), .*);

  `WRAPPER gated (
    .clk_en (applied_clk_en),
    .rdata  (),
    .*
  );

  wrapper_checks #(.PORTS (1)) u_checks (.port_enable (ce), .gate_enable (clk_en), .*);

endmodule
