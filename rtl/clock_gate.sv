// Integrated clock gate, the only way the design gates a clock
module clock_gate (
  input  logic en,
  input  logic test_en,
  input  logic clk_in,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (clk_out)
  );

endmodule
