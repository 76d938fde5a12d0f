// Output register of the packet beats, with m_axis_tkeep, m_axis_tuser and the sent pulses
module dce_output (
  input  logic         clk,
  input  logic         rst_n,

  // packet beats from the buffer
  input  logic         pkt_valid,
  input  logic         pkt_first,
  input  logic         pkt_last,
  input  logic         pkt_raw,
  input  logic         pkt_overflow,
  input  logic [12:0]  pkt_length,
  input  logic [63:0]  pkt_data,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,

  output logic         out_active,
  output logic         block_sent,
  output logic         raw_sent
);

  logic       first;
  logic       last;
  logic [7:0] last_keep;

  assign first = pkt_valid & pkt_first;
  assign last = pkt_valid & pkt_last;

  // Bytes below the length in the last beat of a compressed packet
  assign last_keep = (pkt_length[2:0] == 3'd0) ? 8'hff : ~(8'hff << pkt_length[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      block_sent <= 1'b0;
      raw_sent <= 1'b0;
    end else begin
      m_axis_tvalid <= pkt_valid;
      m_axis_tlast <= last;
      block_sent <= first;
      raw_sent <= first & pkt_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      m_axis_tdata <= pkt_data;
      m_axis_tkeep <= (last & ~pkt_raw) ? last_keep : 8'hff;
      m_axis_tuser <= {1'b0, pkt_overflow, pkt_raw, pkt_length};
    end
  end

  assign out_active = m_axis_tvalid;

endmodule
