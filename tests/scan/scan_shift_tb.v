`timescale 1ns/1ps

module scan_shift_tb;

  parameter integer CYCLES = 1500;
  parameter real PERIOD = 40.0;

  reg        core_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        scan_en = 1'b1;
  reg        test_mode = 1'b1;
  reg [15:0] rxa_data = 16'd0;
  reg [15:0] rxb_data = 16'd0;
  wire [19:0] vid_data;
  wire       vid_clk;
  wire       spi_miso;
  wire       irq;

  reg [7:0]  scan_in [0:CYCLES-1];
  reg [1023:0] in_name;
  reg [1023:0] out_name;
  integer    out_file;
  integer    cycle;

  // The other clock pins stay low, so a domain that is not switched to
  // core_clk in test mode holds its chain still and fails the compare.
  oystercatcher dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .rxa_clk     (1'b0),
    .rxa_data    (rxa_data),
    .rxa_valid   (1'b0),
    .rxa_start   (1'b0),
    .rxa_end     (1'b0),
    .rxb_clk     (1'b0),
    .rxb_data    (rxb_data),
    .rxb_valid   (1'b0),
    .rxb_start   (1'b0),
    .rxb_end     (1'b0),
    .pix_clk     (1'b0),
    .frame_pulse (1'b0),
    .vid_data    (vid_data),
    .vid_clk     (vid_clk),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("scan_in=%s", in_name) || !$value$plusargs("scan_out=%s", out_name)) begin
      $display("scan_shift_tb: +scan_in= and +scan_out= are needed");
      $finish;
    end
    $readmemb(in_name, scan_in);
    out_file = $fopen(out_name, "w");

    // reset, then shift with inputs set and outputs sampled at the falling edge
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      {rxb_data[3:0], rxa_data[3:0]} = scan_in[cycle];
      @(negedge core_clk);
      $fdisplay(out_file, "%b", vid_data[7:0]);
    end

    $fclose(out_file);
    $display("scan_shift_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
