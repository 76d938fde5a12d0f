// AXI4-Lite slave and configuration registers on cfg_clk, with the core side in dce_regs_core.
// Address, write data and read address each have a holding register, and one transaction runs
// at a time, a waiting write ahead of a waiting read. Register accesses complete at the edge
// that starts them. Table accesses and the counter clear flip cmd_toggle and wait until the
// core returns it on ack_toggle.
// The logic takes the registered resets. The cfg_rst_n port drives only the handshake flops
// (the three readies, bvalid and rvalid), whose next state is the port ANDed with their own, so
// that they fall at the edge that first samples the port low, together with cfg_rst_q.
module dce_regs
  import dce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_q,  // registered core reset
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,   // cfg reset port, for the handshake flops only
  input  logic        cfg_rst_q,   // registered cfg reset
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        enable,
  output logic [12:0] threshold,

  output logic        tbl_we,
  output logic        tbl_re,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [1:0]  tbl_copy,
  input  logic [31:0] tbl_rdata,

  input  logic        input_busy,
  input  logic        sweeping,
  input  logic        out_active,
  input  logic        framing_error,
  input  logic        length_error,
  input  logic        block_sent,
  input  logic        raw_sent
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_TABLE_SEL = 10'h003;
  localparam logic [9:0] ADDR_COMMAND = 10'h004;
  localparam logic [9:0] ADDR_BLOCKS = 10'h008;
  localparam logic [9:0] ADDR_RAW_BLOCKS = 10'h009;
  localparam logic [9:0] ADDR_FRAMING_ERRORS = 10'h00A;
  localparam logic [9:0] ADDR_LENGTH_ERRORS = 10'h00B;

  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        ar_full;
  logic [9:0]  ar_addr;

  logic        bvalid;
  logic [1:0]  bresp;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        waiting_ack;

  logic [1:0]  table_sel;
  logic        cfg_reset_seen;
  logic        cmd_toggle;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_index;
  logic [31:0] cmd_data;
  logic        ack_toggle;
  logic        refused;
  logic        table_pending;
  logic        core_reset_hit;
  logic        failed;

  logic        status_idle;
  logic        status_busy;
  logic        status_sweep;
  logic [31:0] blocks;
  logic [31:0] raw_blocks;
  logic [31:0] framing_errors;
  logic [31:0] length_errors;

  // Transaction start
  logic in_progress;
  logic write_waiting;
  logic start_write;
  logic start_read;
  logic write_table;
  logic write_clear;
  logic write_command;
  logic read_table;
  logic write_config;
  logic answer;
  logic answer_read;

  assign in_progress = waiting_ack || bvalid || rvalid;
  assign write_waiting = aw_full && w_full;
  assign start_write = !in_progress && write_waiting;
  assign start_read = !in_progress && !write_waiting && ar_full;

  assign write_table = aw_addr[9:8] == 2'b01;
  assign write_clear = aw_addr == ADDR_COMMAND && w_data[0];
  assign write_command = write_table || write_clear;
  assign read_table = ar_addr[9:8] == 2'b01;
  assign write_config = start_write && !write_command;

  assign answer = waiting_ack && ack_toggle == cmd_toggle;
  assign answer_read = answer && cmd_kind == CMD_TABLE_READ;

  // A table access ends with SLVERR when the core refused it, or when the registered core
  // reset is low at any cfg_clk edge while it is pending, the answering edge included, since
  // the core may then have dropped it or lost the entry it read.
  assign table_pending = cmd_kind != CMD_CLEAR;
  assign failed = refused || (table_pending && (core_reset_hit || !core_rst_q));

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_q || start_command) begin
      core_reset_hit <= 1'b0;
    end else if (waiting_ack && !core_rst_q) begin
      core_reset_hit <= 1'b1;
    end
  end

  // Holding registers
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  always_comb begin
    aw_full_next = aw_full;
    w_full_next = w_full;
    ar_full_next = ar_full;
    if (!cfg_rst_q) begin
      aw_full_next = 1'b0;
      w_full_next = 1'b0;
      ar_full_next = 1'b0;
    end else begin
      if (aw_take) begin
        aw_full_next = 1'b1;
      end else if (start_write) begin
        aw_full_next = 1'b0;
      end

      if (w_take) begin
        w_full_next = 1'b1;
      end else if (start_write) begin
        w_full_next = 1'b0;
      end

      if (ar_take) begin
        ar_full_next = 1'b1;
      end else if (start_read) begin
        ar_full_next = 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    aw_full <= aw_full_next;
    w_full <= w_full_next;
    ar_full <= ar_full_next;
    s_axil_awready <= cfg_rst_n && !aw_full_next;
    s_axil_wready <= cfg_rst_n && !w_full_next;
    s_axil_arready <= cfg_rst_n && !ar_full_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr[11:2];
    end
  end

  // Configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .en      (!cfg_rst_q || write_config),
    .test_en (scan_en),
    .clk_in  (cfg_clk),
    .clk_out (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!cfg_rst_q) begin
      enable <= 1'b0;
      threshold <= 13'h1000;
      table_sel <= 2'd0;
    end else begin
      if (aw_addr == ADDR_CTRL) begin
        enable <= w_data[0];
      end
      if (aw_addr == ADDR_THRESHOLD) begin
        threshold <= w_data[12:0];
      end
      if (aw_addr == ADDR_TABLE_SEL) begin
        table_sel <= w_data[1:0];
      end
    end
  end

  // Command to the core
  logic command_clk;
  logic start_command;
  logic start_table_read;

  assign start_table_read = start_read && read_table;
  assign start_command = (start_write && write_command) || start_table_read;

  // cfg_reset_seen is high in every core_clk cycle that follows a cfg_clk edge at which the
  // cfg logic was reset (cfg_rst_q low), the cycles in which CMD_TOGGLE may have been cleared.
  always_ff @(posedge cfg_clk) begin
    cfg_reset_seen <= !cfg_rst_q;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_q) begin
      cmd_toggle <= 1'b0;
      waiting_ack <= 1'b0;
    end else if (start_command) begin
      cmd_toggle <= !cmd_toggle;
      waiting_ack <= 1'b1;
    end else if (answer) begin
      waiting_ack <= 1'b0;
    end
  end

  clock_gate u_command_gate (
    .en      (!cfg_rst_q || start_command),
    .test_en (scan_en),
    .clk_in  (cfg_clk),
    .clk_out (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!cfg_rst_q) begin
      cmd_kind <= CMD_CLEAR;
      cmd_index <= 8'd0;
      cmd_data <= 32'd0;
    end else if (start_table_read) begin
      cmd_kind <= CMD_TABLE_READ;
      cmd_index <= ar_addr[7:0];
    end else begin
      cmd_kind <= write_table ? CMD_TABLE_WRITE : CMD_CLEAR;
      cmd_index <= aw_addr[7:0];
      cmd_data <= w_data;
    end
  end

  // Write response
  logic bvalid_next;

  always_comb begin
    bvalid_next = bvalid;
    if (!cfg_rst_q) begin
      bvalid_next = 1'b0;
    end else if ((start_write && !write_command) || (answer && !answer_read)) begin
      bvalid_next = 1'b1;
    end else if (s_axil_bready) begin
      bvalid_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    bvalid <= bvalid_next;
    s_axil_bvalid <= cfg_rst_n && bvalid_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_q) begin
      bresp <= RESP_OKAY;
    end else if (start_write && !write_command) begin
      bresp <= RESP_OKAY;
    end else if (answer && !answer_read) begin
      bresp <= failed ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_axil_bresp = bresp;

  // Read response
  logic [31:0] register_value;
  logic        read_load;
  logic        read_clk;

  always_comb begin
    register_value = 32'd0;
    case (ar_addr)
      ADDR_CTRL:           register_value = {31'd0, enable};
      ADDR_STATUS:         register_value = {29'd0, status_sweep, status_busy, status_idle};
      ADDR_THRESHOLD:      register_value = {19'd0, threshold};
      ADDR_TABLE_SEL:      register_value = {30'd0, table_sel};
      ADDR_BLOCKS:         register_value = blocks;
      ADDR_RAW_BLOCKS:     register_value = raw_blocks;
      ADDR_FRAMING_ERRORS: register_value = framing_errors;
      ADDR_LENGTH_ERRORS:  register_value = length_errors;
      default:             register_value = 32'd0;
    endcase
  end

  assign read_load = (start_read && !read_table) || answer_read;

  logic rvalid_next;

  always_comb begin
    rvalid_next = rvalid;
    if (!cfg_rst_q) begin
      rvalid_next = 1'b0;
    end else if (read_load) begin
      rvalid_next = 1'b1;
    end else if (s_axil_rready) begin
      rvalid_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    rvalid <= rvalid_next;
    s_axil_rvalid <= cfg_rst_n && rvalid_next;
  end

  clock_gate u_read_gate (
    .en      (!cfg_rst_q || read_load),
    .test_en (scan_en),
    .clk_in  (cfg_clk),
    .clk_out (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_q) begin
      rdata <= 32'd0;
      rresp <= RESP_OKAY;
    end else if (answer_read) begin
      rdata <= failed ? 32'd0 : tbl_rdata;
      rresp <= failed ? RESP_SLVERR : RESP_OKAY;
    end else begin
      rdata <= register_value;
      rresp <= RESP_OKAY;
    end
  end

  assign s_axil_rdata = rdata;
  assign s_axil_rresp = rresp;

  // Core side
  dce_regs_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .scan_en        (scan_en),
    .enable         (enable),
    .table_sel      (table_sel),
    .cfg_reset_seen (cfg_reset_seen),
    .cmd_toggle     (cmd_toggle),
    .cmd_kind       (cmd_kind),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .ack_toggle     (ack_toggle),
    .refused        (refused),
    .tbl_we         (tbl_we),
    .tbl_re         (tbl_re),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_copy       (tbl_copy),
    .input_busy     (input_busy),
    .sweeping       (sweeping),
    .out_active     (out_active),
    .status_idle    (status_idle),
    .status_busy    (status_busy),
    .status_sweep   (status_sweep),
    .framing_error  (framing_error),
    .length_error   (length_error),
    .block_sent     (block_sent),
    .raw_sent       (raw_sent),
    .blocks         (blocks),
    .raw_blocks     (raw_blocks),
    .framing_errors (framing_errors),
    .length_errors  (length_errors)
  );

endmodule
