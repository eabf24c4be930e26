`timescale 1ns/1ps

module eco_latency;

  localparam integer DEPTH = 16;

  oystercatcher_tb bench ();

  // window reads and line-buffer writes at the macro pins
  wire [7:0] window_read = {
    bench.dut.\u_core/u_window_a/u_sram0/u_macro .A_MEN & bench.dut.\u_core/u_window_a/u_sram0/u_macro .A_REN,
    bench.dut.\u_core/u_window_a/u_sram1/u_macro .A_MEN & bench.dut.\u_core/u_window_a/u_sram1/u_macro .A_REN,
    bench.dut.\u_core/u_window_a/u_sram2/u_macro .A_MEN & bench.dut.\u_core/u_window_a/u_sram2/u_macro .A_REN,
    bench.dut.\u_core/u_window_a/u_sram3/u_macro .A_MEN & bench.dut.\u_core/u_window_a/u_sram3/u_macro .A_REN,
    bench.dut.\u_core/u_window_b/u_sram0/u_macro .A_MEN & bench.dut.\u_core/u_window_b/u_sram0/u_macro .A_REN,
    bench.dut.\u_core/u_window_b/u_sram1/u_macro .A_MEN & bench.dut.\u_core/u_window_b/u_sram1/u_macro .A_REN,
    bench.dut.\u_core/u_window_b/u_sram2/u_macro .A_MEN & bench.dut.\u_core/u_window_b/u_sram2/u_macro .A_REN,
    bench.dut.\u_core/u_window_b/u_sram3/u_macro .A_MEN & bench.dut.\u_core/u_window_b/u_sram3/u_macro .A_REN
  };

  wire [3:0] line_write = {
    bench.dut.\u_core/u_line_buffer/u_sram_even_lo/u_macro .A_MEN & bench.dut.\u_core/u_line_buffer/u_sram_even_lo/u_macro .A_WEN,
    bench.dut.\u_core/u_line_buffer/u_sram_even_hi/u_macro .A_MEN & bench.dut.\u_core/u_line_buffer/u_sram_even_hi/u_macro .A_WEN,
    bench.dut.\u_core/u_line_buffer/u_sram_odd_lo/u_macro .A_MEN & bench.dut.\u_core/u_line_buffer/u_sram_odd_lo/u_macro .A_WEN,
    bench.dut.\u_core/u_line_buffer/u_sram_odd_hi/u_macro .A_MEN & bench.dut.\u_core/u_line_buffer/u_sram_odd_hi/u_macro .A_WEN
  };

  // The pin registers start at random values, so counting waits for the
  // bench's first reset to end.
  reg reset_seen = 1'b0;
  reg counting = 1'b0;
  reg [DEPTH:1] history = 0;
  integer reads = 0;
  integer writes = 0;
  integer apart = 0;
  integer beyond = 0;
  integer largest = 0;
  integer counts [1:DEPTH];
  integer distance;
  integer index;

  initial begin
    for (index = 1; index <= DEPTH; index = index + 1) counts[index] = 0;
  end

  // Every macro samples its pins at the bench's core clock edge, through a
  // clock tree without delay, so the values seen here are the ones sampled.
  always @(posedge bench.core_clk) begin
    if (bench.rst_n == 1'b0) reset_seen = 1'b1;
    counting = reset_seen && bench.rst_n == 1'b1;
    if (counting && |line_write) begin
      writes = writes + 1;
      distance = 0;
      for (index = DEPTH; index >= 1; index = index - 1) begin
        if (history[index]) distance = index;
      end
      if (distance == 0) begin
        beyond = beyond + 1;
        if (beyond <= 5) $display("eco_latency: write at %0.3f ns with no read in the %0d cycles before", $realtime, DEPTH);
      end else begin
        counts[distance] = counts[distance] + 1;
        if (distance > largest) largest = distance;
        if (distance >= 6) apart = apart + 1;
      end
    end
    if (counting && |window_read) reads = reads + 1;
    history <= {history[DEPTH-1:1], counting && |window_read};
  end

  final begin
    $display("eco_latency: %0d window reads, %0d line-buffer writes", reads, writes);
    for (index = 1; index <= DEPTH; index = index + 1) begin
      if (counts[index] > 0) $display("eco_latency: nearest read %0d cycles before, %0d writes", index, counts[index]);
    end
    $display("eco_latency: %0d writes with no read in the %0d cycles before", beyond, DEPTH);
    $display("eco_latency: %0d writes with no read in the 5 cycles before", apart);
    $display("eco_latency: largest read-to-write distance %0d core cycles", largest);
  end

endmodule
