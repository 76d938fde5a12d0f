// Input stage of the encoder. We take beats under the block framing rules, write each beat's
// delta into the history banks and its new data into the raw memory in the cycle after it
// arrives, and release it into the pipeline once the next beat of its block is here (or two
// edges after the block's last beat), with the next beat's delta as the upper half of its window.
// Core reset starts the sweep that clears the hash banks before the first beat is taken.
module dce_input
  import dce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,       // registered core reset
  input  logic         port_rst_n,  // core_rst_n port, for the ready flop only

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         enable,

  output logic         rel_valid,
  output logic         rel_first,
  output logic         rel_last,
  output logic         rel_good,
  output logic         rel_slot,
  output logic [9:0]   rel_beat,
  output logic [63:0]  rel_window,
  output logic [3:0]   epoch,

  output logic         hist_we,
  output logic [8:0]   hist_word,
  output logic         hist_half,
  output logic [31:0]  hist_wdata,

  output logic         raw_we,
  output logic         raw_slot,
  output logic [7:0]   raw_addr,
  output logic [127:0] raw_wdata,

  output logic         sweep_we,
  output logic [6:0]   sweep_addr,

  output logic         sweeping,
  output logic         input_busy,
  output logic         framing_error,
  output logic         length_error
);

  localparam int GapWidth = $clog2(GAP_CYCLES + 1);
  localparam int TailWidth = $clog2(LATENCY_CYCLES + 1);
  localparam logic [9:0] LastBeat = 10'(BLOCK_BEATS - 1);
  localparam logic [6:0] LastBucket = 7'(SWEEP_CYCLES - 1);

  logic                 block_open;
  logic                 dropping;
  logic [9:0]           beat_count;
  logic [GapWidth-1:0]  gap_count;
  logic [TailWidth-1:0] tail_count;
  logic                 slot_pointer;
  logic                 block_slot;
  logic                 sweep_active;
  logic                 between_ready;
  logic                 block_open_next;
  logic                 dropping_next;
  logic                 between_ready_next;

  logic                 accept;
  logic                 take_beat;
  logic                 opening;
  logic [9:0]           beat_index;
  logic                 final_beat;
  logic                 block_end;
  logic                 good_end;
  logic                 early_end;
  logic                 over_length;
  logic                 drop_end;
  logic [31:0]          delta;

  logic                 arrived_fresh;
  logic [31:0]          arrived_delta;
  logic [9:0]           arrived_beat;
  logic                 arrived_first;
  logic                 arrived_last;
  logic                 arrived_good;
  logic [31:0]          waiting_delta;
  logic [9:0]           waiting_beat;
  logic                 waiting_first;
  logic                 tail_due;
  logic                 release_waiting;

  // Handshake
  // s_axis_tready is a flop whose next state is the core_rst_n port ANDed with the input's
  // ready in the next cycle, so it falls at the edge that first samples the port low, together
  // with the registered reset that every unit takes, and no port reaches it through logic.
  always_ff @(posedge clk) begin
    s_axis_tready <= port_rst_n & (block_open_next | dropping_next
                                   | (between_ready_next & enable));
  end

  assign accept = s_axis_tvalid & s_axis_tready;

  // Framing of the accepted beat
  assign take_beat = accept & !dropping;
  assign opening = take_beat & !block_open;
  assign beat_index = block_open ? beat_count : 10'd0;
  assign final_beat = beat_index == LastBeat;
  assign block_end = take_beat & (s_axis_tlast | final_beat);
  assign good_end = take_beat & s_axis_tlast & final_beat;
  assign early_end = take_beat & s_axis_tlast & !final_beat;
  assign over_length = take_beat & !s_axis_tlast & final_beat;
  assign drop_end = accept & dropping & s_axis_tlast;
  assign delta = s_axis_tdata[31:0] ^ s_axis_tdata[63:32];

  // Block state, epoch and slot pointer
  always_comb begin
    block_open_next = block_open;
    dropping_next = dropping;
    if (!rst_n) begin
      block_open_next = 1'b0;
      dropping_next = 1'b0;
    end else begin
      if (take_beat) begin
        block_open_next = !block_end;
      end
      if (over_length) begin
        dropping_next = 1'b1;
      end else if (drop_end) begin
        dropping_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    block_open <= block_open_next;
    dropping <= dropping_next;
    if (!rst_n) begin
      epoch <= '0;
      slot_pointer <= 1'b0;
    end else begin
      if (opening) begin
        epoch <= epoch + 4'd1;
      end
      if (good_end) begin
        slot_pointer <= !slot_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      beat_count <= beat_index + 10'd1;
    end
    if (opening) begin
      block_slot <= slot_pointer;
    end
  end

  // Gap and status tail
  // After an over-length block the gap counter is loaded again by the dropped beat with tlast,
  // and it does not matter meanwhile because dropping keeps the input ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= '0;
      tail_count <= '0;
    end else begin
      if (block_end | drop_end) begin
        gap_count <= GapWidth'(GAP_CYCLES);
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end
      if (block_end) begin
        tail_count <= TailWidth'(LATENCY_CYCLES);
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  // Ready between blocks
  // A register of its own that looks one edge ahead at the gap and the sweep, because the sweep
  // flag also drives the write ports of all hash banks and must stay off the tready path.
  assign between_ready_next = rst_n & !(block_end | drop_end) & (gap_count <= GapWidth'(1))
                              & (!sweep_active | (sweep_addr == LastBucket));

  always_ff @(posedge clk) begin
    between_ready <= between_ready_next;
  end

  // Hash sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 7'd1;
      sweep_active <= sweep_addr != LastBucket;
    end
  end

  assign sweep_we = sweep_active;
  assign sweeping = sweep_active;
  assign input_busy = block_open | dropping | sweep_active | (tail_count != '0);

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      framing_error <= early_end;
      length_error <= over_length;
    end
  end

  // Arrived beat and the beat waiting for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_fresh <= 1'b0;
      tail_due <= 1'b0;
    end else begin
      arrived_fresh <= take_beat;
      tail_due <= arrived_fresh & arrived_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      arrived_delta <= delta;
      arrived_beat <= beat_index;
      arrived_first <= !block_open;
      arrived_last <= s_axis_tlast | final_beat;
      arrived_good <= s_axis_tlast & final_beat;
      waiting_delta <= arrived_delta;
      waiting_beat <= arrived_beat;
      waiting_first <= arrived_first;
    end
  end

  // History write
  assign hist_we = arrived_fresh;
  assign hist_word = arrived_beat[9:1];
  assign hist_half = arrived_beat[0];
  assign hist_wdata = arrived_delta;

  // Raw-data write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_we <= 1'b0;
    end else begin
      raw_we <= take_beat & (beat_index[1:0] == 2'd3);
    end
  end

  // One enable per lane rather than a variable part-select, which the mutation
  // tool's Verilator build reads wrongly.
  for (genvar lane = 0; lane < 4; lane++) begin : g_raw_lane
    always_ff @(posedge clk) begin
      if (take_beat && beat_index[1:0] == lane) begin
        raw_wdata[32*lane +: 32] <= s_axis_tdata[31:0];
      end
    end
  end

  assign raw_slot = block_slot;
  assign raw_addr = arrived_beat[9:2];

  // Release
  // The waiting beat and the last beat are never due in the same cycle, because the gap keeps
  // the next block out for 12 cycles after the last beat.
  assign release_waiting = arrived_fresh & !arrived_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_first <= 1'b0;
      rel_last <= 1'b0;
      rel_good <= 1'b0;
    end else begin
      rel_valid <= release_waiting | tail_due;
      rel_first <= release_waiting ? waiting_first : tail_due & arrived_first;
      rel_last <= tail_due;
      rel_good <= tail_due & arrived_good;
    end
  end

  always_ff @(posedge clk) begin
    rel_slot <= block_slot;
    rel_beat <= tail_due ? arrived_beat : waiting_beat;
    rel_window[31:0] <= tail_due ? arrived_delta : waiting_delta;
    rel_window[63:32] <= tail_due ? 32'd0 : arrived_delta;
  end

endmodule
