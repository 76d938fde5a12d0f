// Gate rule, equal start and the checks shared by the wrapper harnesses, which reach the two
// wrappers by upward reference as ungated and gated
module wrapper_checks #(
  parameter int PORTS = 1
) (
  input logic             global_clock,
  input logic             clk,
  input logic             test_en,
  input logic [PORTS-1:0] port_enable,
  input logic [PORTS-1:0] gate_enable
);

  // Inputs one solver step back
  logic             first_step = 1'b1;
  logic             clk_before;
  logic             test_en_before;
  logic [PORTS-1:0] port_enable_before;
  logic [PORTS-1:0] gate_enable_before;

  always_ff @(posedge global_clock) begin
    first_step         <= 1'b0;
    clk_before         <= clk;
    test_en_before     <= test_en;
    port_enable_before <= port_enable;
    gate_enable_before <= gate_enable;
  end

  // Gate rule at every rising edge
  // The macro samples its enables in the last step before clk rises, and the gate latch holds the
  // same step's enable, so the rule is stated on that step only.
  always_comb begin
    if (!first_step && !clk_before && clk) begin
      assume ((port_enable_before & ~gate_enable_before) == '0 || test_en_before);
    end
  end

  // Equal start
  always_comb begin
    if (first_step) begin
      assume (gated.rdata == ungated.rdata);
      assume (gated.u_macro.memory == ungated.u_macro.memory);
    end
  end

  // Read data, and the memories as the strengthening
  always_comb begin
    read_data_equal: assert (gated.rdata == ungated.rdata);
    memory_equal: assert (gated.u_macro.memory == ungated.u_macro.memory);
  end

endmodule
