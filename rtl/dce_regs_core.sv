// Core side of the register block: command pulse, table access, answer and event counters.
// A command arrives as a change of cmd_toggle, which the core copies at every edge, so the
// pulse is high for exactly the one cycle after the cfg_clk edge that flipped it. The outcome
// of a pulse is answered one cycle later on ack_toggle, and in every other cycle with either
// domain in reset ack_toggle simply follows cmd_toggle.
module dce_regs_core
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cfg_clk registers, used directly
  input  logic        enable,
  input  logic [1:0]  table_sel,
  input  logic        cfg_reset_seen,
  input  logic        cmd_toggle,
  input  logic [1:0]  cmd_kind,
  input  logic [7:0]  cmd_index,
  input  logic [31:0] cmd_data,

  output logic        ack_toggle,
  output logic        refused,

  // literal tables
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [1:0]  tbl_copy,

  // status sources
  input  logic        input_busy,
  input  logic        sweeping,
  input  logic        out_active,
  output logic        status_idle,
  output logic        status_busy,
  output logic        status_sweep,

  // events
  input  logic        framing_error,
  input  logic        length_error,
  input  logic        block_sent,
  input  logic        raw_sent,
  output logic [31:0] blocks,
  output logic [31:0] raw_blocks,
  output logic [31:0] framing_errors,
  output logic [31:0] length_errors
);

  logic toggle_copy;
  logic pulse;
  logic pulse_done;
  logic table_kind;
  logic table_refused;
  logic refused_pending;
  logic in_reset;
  logic clear_counters;
  logic [3:0] events;
  logic [3:0][31:0] counts;

  // Status
  // The units are reset one edge after the port is first sampled low, so the registered reset
  // itself marks the first cycle of a core reset.
  assign status_sweep = !rst_n | sweeping;
  assign status_busy = !rst_n | input_busy | sweeping | out_active;
  assign status_idle = !status_busy && !enable;

  // Command pulse
  always_ff @(posedge clk) begin
    toggle_copy <= cmd_toggle;
  end

  assign in_reset = !rst_n || cfg_reset_seen;
  assign pulse = (cmd_toggle != toggle_copy) && !in_reset;
  assign table_kind = (cmd_kind == CMD_TABLE_WRITE) || (cmd_kind == CMD_TABLE_READ);
  assign table_refused = table_kind && !status_idle;

  // Table access
  assign tbl_we = pulse && (cmd_kind == CMD_TABLE_WRITE) && status_idle;
  assign tbl_re = pulse && (cmd_kind == CMD_TABLE_READ) && status_idle;
  assign tbl_index = cmd_index;
  assign tbl_wdata = cmd_data;
  assign tbl_copy = table_sel;

  // Answer
  // pulse_done and refused_pending carry no reset because a pulse that has passed must keep
  // its outcome even when a core reset follows in the very next cycle.
  always_ff @(posedge clk) begin
    pulse_done <= pulse;
    refused_pending <= table_refused;
  end

  always_ff @(posedge clk) begin
    if (pulse_done) begin
      ack_toggle <= cmd_toggle;
      refused <= refused_pending;
    end else if (in_reset) begin
      ack_toggle <= cmd_toggle;
      refused <= table_kind;
    end
  end

  // Counters
  assign clear_counters = pulse && (cmd_kind == CMD_CLEAR);

  assign events = {length_error, framing_error, raw_sent, block_sent};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .en      (!rst_n || clear_counters || events[i]),
      .test_en (scan_en),
      .clk_in  (clk),
      .clk_out (counter_clk)
    );

    // A clear that meets an event leaves 1, so the event is not lost
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear_counters) begin
        count <= {31'd0, events[i]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counts[i] = count;
  end

  assign blocks = counts[0];
  assign raw_blocks = counts[1];
  assign framing_errors = counts[2];
  assign length_errors = counts[3];

endmodule
