module oc_async_fifo #(
  parameter int WIDTH = $bits(oc_pkg::rx_word_t),
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_almost_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_path_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] rd_binary_next;
  logic               write;
  logic [ADDR_BITS:0] rd_binary_synced;
  logic [ADDR_BITS:0] wr_used;

  // write side
  assign wr_full = wr_gray == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]};

  always_comb begin
    rd_binary_synced[ADDR_BITS] = rd_gray_synced[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_binary_synced[i] = rd_binary_synced[i + 1] ^ rd_gray_synced[i];
    end
  end

  // the synchronized read pointer lags, so the count never falls short
  assign wr_used = wr_binary - rd_binary_synced;
  assign wr_almost_full = wr_used >= (ADDR_BITS + 1)'(DEPTH - 1);
  assign write = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(write);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      store[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  oc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  logic             stored;
  logic             load;
  logic             head_valid;
  logic [WIDTH-1:0] head;

  // the head word sits in its own register, so a pop reaches only flops
  assign stored = rd_gray != wr_gray_synced;
  assign load = stored && (!head_valid || rd_pop);
  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(load);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
    end else if (!rd_path_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      if (load) begin
        head_valid <= 1'b1;
      end else if (rd_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      head <= store[rd_binary[ADDR_BITS-1:0]];
    end
  end

  assign rd_valid = head_valid;
  assign rd_data = head;

  // Only rst_n clears the copy, because the path reset clears the read side
  // synchronously. The write side holds its pointer at 0 through a path reset,
  // so the copy is 0 again long before the read side is released.
  oc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // checked at the falling edge, after the first rising edge has applied a
  // reset that is low from time zero in simulation
  always_ff @(negedge rd_clk) begin
    if (rd_rst_n && rd_pop) begin
      assert (head_valid);
    end
  end

endmodule
