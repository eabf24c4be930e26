module oc_rx_capture
  import oc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic        fifo_full,
  input  logic        fifo_almost_full,
  output logic        word_valid,
  output rx_word_t    word
);

  // pad registers
  logic [15:0] data_q;
  logic        valid_q;
  logic        start_q;
  logic        end_q;

  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      start_q <= rx_start;
      end_q <= rx_end;
    end
  end

  // word packing
  logic        open;
  logic        beat;
  logic        emit;
  logic [2:0]  count;
  logic        pack_first;
  logic        pack_final;
  logic [63:0] pack;
  logic [1:0]  position;

  assign beat = valid_q && (open || start_q);

  // a full word waits for the next beat, which tells whether it was the last
  always_comb begin
    emit = 1'b0;
    if (pack_final) begin
      emit = 1'b1;
    end else if (beat && count == 3'd4) begin
      emit = 1'b1;
    end else if (beat && start_q && count != 3'd0) begin
      emit = 1'b1;
    end
  end

  assign position = (emit || count == 3'd0) ? 2'd0 : count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= 3'd0;
      pack_first <= 1'b0;
      pack_final <= 1'b0;
    end else if (beat) begin
      open <= !end_q;
      pack_final <= end_q;
      if (position == 2'd0) begin
        count <= 3'd1;
        pack_first <= start_q;
      end else begin
        count <= count + 3'd1;
      end
    end else if (emit) begin
      count <= 3'd0;
      pack_final <= 1'b0;
    end
  end

  // Each lane is written through a constant select. A variable-offset write
  // reaches the netlist that Yosys writes as a partly out-of-range part-select,
  // which Verilator reads as zero.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (beat && position == 2'(lane)) begin
        pack[63 - 16 * lane -: 16] <= data_q;
      end
    end
  end

  // drop decision
  // A packet is let in only while two words are free, one for a word of the
  // previous packet that may leave in the same cycle and one for its own first
  // word. A later word that still finds the fifo full cuts the packet, and the
  // cut flag tells the filter to discard what it holds of it.
  logic                 start_beat;
  logic                 refuse;
  logic                 skip;
  logic                 lost;
  logic                 write_first;
  logic                 cut_pending;
  logic [1:0]           drop_step;
  logic [DROP_BITS-1:0] dropped;
  logic [DROP_BITS-1:0] dropped_base;
  logic [DROP_BITS:0]   dropped_sum;

  assign start_beat = beat && start_q;
  assign refuse = start_beat && fifo_almost_full;
  assign lost = emit && !skip && fifo_full;
  assign write_first = emit && !skip && !fifo_full && pack_first;
  assign drop_step = 2'(refuse) + 2'(lost);

  // skip belongs to the packet whose word is in pack until the next start beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (start_beat) begin
        skip <= fifo_almost_full;
      end else if (lost) begin
        skip <= 1'b1;
      end

      if (lost) begin
        cut_pending <= 1'b1;
      end else if (write_first) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // dropped packets since the last first word, saturating
  assign dropped_base = write_first ? '0 : dropped;
  assign dropped_sum = (DROP_BITS + 1)'(dropped_base) + (DROP_BITS + 1)'(drop_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_sum[DROP_BITS]) begin
      dropped <= '1;
    end else begin
      dropped <= dropped_sum[DROP_BITS-1:0];
    end
  end

  assign word_valid = emit && !skip;
  assign word.data = pack;
  assign word.first = pack_first;
  assign word.last = pack_final || start_q;
  assign word.beats = count[1:0] - 2'd1;
  assign word.dropped = dropped;
  assign word.cut = cut_pending;

endmodule
