`timescale 1ns/1ps

module four_state_tb;

  // clock periods, reset length and the ID register
  localparam real CORE_PERIOD = 9.708;
  localparam real RX_PERIOD = 10.0;
  localparam real PIXEL_PERIOD = 13.468;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_LENGTH = 4 * PIXEL_PERIOD;
  localparam [31:0] CHIP_ID = 32'h4F430001;

  parameter real RUN_LENGTH = 40000.0;

  reg        core_clk = 1'b0;
  reg        rxa_clk = 1'b0;
  reg        rxb_clk = 1'b0;
  reg        pix_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        frame_pulse = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire [19:0] vid_data;
  wire       vid_clk;
  wire       spi_miso;
  wire       irq;

  reg        checking = 1'b0;
  real       release_time;
  real       known_since = 0.0;
  integer    samples = 0;
  integer    unknown_samples = 0;
  integer    read_faults = 0;
  integer    video_changes = 0;
  reg [22:0] unknown_bits = 23'd0;
  integer    output_index;
  reg [31:0] read_word;

  oystercatcher dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .rxa_clk     (rxa_clk),
    .rxa_data    (16'd0),
    .rxa_valid   (1'b0),
    .rxa_start   (1'b0),
    .rxa_end     (1'b0),
    .rxb_clk     (rxb_clk),
    .rxb_data    (16'd0),
    .rxb_valid   (1'b0),
    .rxb_start   (1'b0),
    .rxb_end     (1'b0),
    .pix_clk     (pix_clk),
    .frame_pulse (frame_pulse),
    .vid_data    (vid_data),
    .vid_clk     (vid_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq)
  );

  // Free-running clocks with unrelated phases. The SPI clock is low when idle
  // and runs only within a transfer, so it stays low through reset.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #1.3 forever #(RX_PERIOD / 2) rxa_clk = ~rxa_clk;
  initial #3.1 forever #(RX_PERIOD / 2) rxb_clk = ~rxb_clk;
  initial #0.7 forever #(PIXEL_PERIOD / 2) pix_clk = ~pix_clk;

  wire [22:0] outputs = {irq, spi_miso, vid_clk, vid_data};

  // samples every 0.5 ns, finer than any clock phase
  always #0.5 begin
    if (^outputs === 1'bx) begin
      if (checking) begin
        for (output_index = 0; output_index < 23; output_index = output_index + 1) begin
          if (outputs[output_index] !== 1'b0 && outputs[output_index] !== 1'b1) begin
            unknown_bits[output_index] = 1'b1;
          end
        end
        if (unknown_samples == 0) begin
          $display("four_state_tb: first unknown output at %0.1f ns: irq %b spi_miso %b vid_clk %b vid_data %b",
                   $realtime, irq, spi_miso, vid_clk, vid_data);
        end
        unknown_samples = unknown_samples + 1;
      end else begin
        known_since = $realtime + 0.5;
      end
    end
    if (checking) begin
      samples = samples + 1;
    end
  end

  reg [19:0] video_before = 20'd0;

  always @(posedge pix_clk) begin
    if (checking && vid_data !== video_before) begin
      video_changes = video_changes + 1;
    end
    video_before = vid_data;
  end

  task spi_read(input [6:0] address, output [31:0] data);
    integer bit_index;
    reg [7:0] command;
    begin
      command = {1'b1, address};
      data = 32'd0;
      spi_cs_n = 1'b0;
      #(SPI_PERIOD);
      for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
        spi_mosi = bit_index < 8 ? command[7 - bit_index] : 1'b0;
        #(SPI_PERIOD / 2);
        if (bit_index >= 16) begin
          data = {data[30:0], spi_miso};
        end
        spi_sclk = 1'b1;
        #(SPI_PERIOD / 2);
        spi_sclk = 1'b0;
      end
      #(SPI_PERIOD / 2);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
  endtask

  initial begin
    // reset of the minimum length, after which every output must be known
    #(RESET_LENGTH);
    rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    // a register read, then a frame pulse of three pixel clocks
    #1000;
    spi_read(7'h00, read_word);
    if (read_word !== CHIP_ID) begin
      $display("four_state_tb: ID reads %h, not %h", read_word, CHIP_ID);
      read_faults = read_faults + 1;
    end
    #1000;
    @(negedge pix_clk);
    frame_pulse = 1'b1;
    repeat (3) @(negedge pix_clk);
    frame_pulse = 1'b0;

    #(RUN_LENGTH - ($realtime - release_time));
    $display("four_state_tb: rst_n low for %0.3f ns", RESET_LENGTH);
    $display("four_state_tb: outputs known from %0.1f ns, checked from %0.3f ns to %0.1f ns",
             known_since, release_time, $realtime);
    if (unknown_samples > 0) begin
      $write("four_state_tb: unknown after reset:");
      if (unknown_bits[22]) $write(" irq");
      if (unknown_bits[21]) $write(" spi_miso");
      if (unknown_bits[20]) $write(" vid_clk");
      if (|unknown_bits[19:0]) $write(" vid_data bits %b", unknown_bits[19:0]);
      $write("\n");
    end
    $display("four_state_tb: vid_data changed %0d times", video_changes);
    $display("four_state_tb: %0d samples, %0d with an unknown output, %0d read faults",
             samples, unknown_samples, read_faults);
    $finish;
  end

endmodule
