// Four-state run of a dce netlist from an all-X start
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HIGH_PS = 555;
  localparam int CORE_LOW_PS = 556;
  localparam int CHECKED_CYCLES = 400;
  localparam int TRANSFER_CYCLES = 40;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic [63:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] m_axis_tkeep;
  wire [15:0] m_axis_tuser;

  logic [11:0] s_axil_awaddr = 'x;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 'x;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  // Scan stays off, and scan_in is left unknown because nothing may read it then.
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;

  int checked = 0;
  int unknowns = 0;
  int errors = 0;
  bit checking = 0;

  dce dut (.*);

  // clocks
  // cfg_clk toggles at every core_clk rising edge, so its rising edges fall on every other one.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #CORE_LOW_PS;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CORE_HIGH_PS;
      core_clk = 1'b0;
    end
  end

  // control outputs, mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      // Icarus gets $isunknown wrong for a concatenation, so we reduce instead.
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
             s_axil_bvalid, s_axil_arready, s_axil_rvalid}) === 1'bx
          || (s_axil_bvalid === 1'b1 && (^s_axil_bresp) === 1'bx)
          || (s_axil_rvalid === 1'b1 && (^s_axil_rresp) === 1'bx)) begin
        if (unknowns < 10) begin
          $display("%0t ps: unknown control output: tready %b m_tvalid %b m_tlast %b awready %b wready %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready);
          $display("  bvalid %b bresp %b arready %b rvalid %b rresp %b", s_axil_bvalid, s_axil_bresp,
                   s_axil_arready, s_axil_rvalid, s_axil_rresp);
        end
        unknowns++;
      end
    end
  end

  // AXI4-Lite inputs change mid-cycle after a cfg_clk rising edge
  task automatic after_cfg_edge;
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit address_pending = 1;
    bit data_pending = 1;
    bit address_taken;
    bit data_taken;
    int waited = 0;
    after_cfg_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    while (address_pending || data_pending) begin
      @(negedge core_clk);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge core_clk);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
        address_pending = 0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        data_pending = 0;
      end
      if (++waited > TRANSFER_CYCLES) begin
        $display("write of 0x%03h: address or data never taken", address);
        errors++;
        return;
      end
    end
    while (s_axil_bvalid !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > TRANSFER_CYCLES) begin
        $display("write of 0x%03h: no response", address);
        errors++;
        return;
      end
    end
    if (s_axil_bresp !== expected) begin
      $display("write of 0x%03h: response %b, expected %b", address, s_axil_bresp, expected);
      errors++;
    end else begin
      $display("%0t ps: wrote %h to 0x%03h, response %b", $time, data, address, s_axil_bresp);
    end
    after_cfg_edge();
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    int waited = 0;
    bit address_taken = 0;
    after_cfg_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!address_taken) begin
      @(negedge core_clk);
      address_taken = s_axil_arready === 1'b1;
      @(negedge core_clk);
      if (++waited > TRANSFER_CYCLES) begin
        $display("read of 0x%03h: address never taken", address);
        errors++;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    while (s_axil_rvalid !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > TRANSFER_CYCLES) begin
        $display("read of 0x%03h: no response", address);
        errors++;
        return;
      end
    end
    if (s_axil_rresp !== 2'b00 || s_axil_rdata !== expected) begin
      $display("read of 0x%03h: %h with response %b, expected %h", address, s_axil_rdata, s_axil_rresp, expected);
      errors++;
    end else begin
      $display("%0t ps: read %h from 0x%03h, response %b", $time, s_axil_rdata, address, s_axil_rresp);
    end
    after_cfg_edge();
  endtask

  initial begin
    int start;
    repeat (4) @(negedge core_clk);

    // Each reset is held for exactly its minimum: the core reset at two core_clk edges and the cfg
    // reset at one cfg_clk edge, the first of the two. With the core reset one cycle ahead, the
    // core's copy of the command toggle starts out as an unknown equal to the toggle, and
    // four-state logic cannot see that the two agree.
    after_cfg_edge();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1;
    start = checked;

    // A table write is refused until the hash sweep ends, so we wait it out.
    repeat (140) @(negedge core_clk);
    write_register(12'h400, 32'h5a3c_0a58, 2'b00);
    read_register(12'h400, 32'h5a3c_0a58);
    write_register(12'h008, 32'h0000_0800, 2'b00);
    write_register(12'h000, 32'h0000_0001, 2'b00);
    read_register(12'h000, 32'h0000_0001);
    read_register(12'h008, 32'h0000_0800);
    read_register(12'h020, 32'h0000_0000);
    while (checked - start < CHECKED_CYCLES) begin
      @(negedge core_clk);
    end
    checking = 0;

    $display("four state: %0d cycles checked after reset, %0d with an unknown control output, %0d other errors",
             checked - start, unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL");
    $fatal(1);
  end

  initial begin
    #((CORE_HIGH_PS + CORE_LOW_PS) * 2000);
    $display("four state: watchdog");
    $display("FOUR STATE FAIL");
    $fatal(1);
  end

endmodule
