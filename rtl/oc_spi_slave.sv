module oc_spi_slave (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_done_toggle
);

  localparam logic [5:0] COUNT_COMMAND = 6'd7;
  localparam logic [5:0] COUNT_LOAD = 6'd15;
  localparam logic [5:0] COUNT_WRITE = 6'd39;
  localparam logic [5:0] COUNT_LAST = 6'd63;

  logic        frame_rst_n;
  logic        framing;
  logic [5:0]  count;
  logic        reading;
  logic [30:0] shift;
  logic        miso_q;
  logic [6:0]  address;
  logic        rd_toggle_q;
  logic        wr_toggle_q;
  logic [6:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        done_sync;
  logic        command_edge;
  logic        load_edge;
  logic        loaded;
  logic        shift_in;
  logic        write_edge;
  logic [31:0] read_word;

  // framing
  // Only the framing flag is cleared by spi_cs_n. The first edge of a transfer
  // finds it low and restarts the count and command, so the framing does not
  // depend on chip select ever having risen (a reset that is low from time zero
  // in simulation).
  assign frame_rst_n = rst_n & ~cs_n;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      framing <= 1'b0;
    end else begin
      framing <= 1'b1;
    end
  end

  assign command_edge = framing && (count == COUNT_COMMAND);
  assign load_edge = framing && (count == COUNT_LOAD) && reading;
  assign write_edge = framing && (count == COUNT_WRITE) && !reading;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!framing) begin
      count <= 6'd1;
    end else if (count != COUNT_LAST) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (!framing) begin
      reading <= 1'b0;
    end else if (command_edge) begin
      reading <= shift[6];
    end
  end

  // shift register and miso
  // The shift register is not cleared between transfers, so its top bit only
  // reaches miso once the read word has been loaded.
  assign read_word = (done_sync == rd_toggle_q) ? rd_data : '0;
  assign shift_in = mosi & !(framing && reading);
  assign loaded = framing && (count > COUNT_LOAD);

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      miso_q <= 1'b0;
    end else if (load_edge) begin
      shift <= read_word[30:0];
      miso_q <= read_word[31];
    end else begin
      shift <= {shift[29:0], shift_in};
      miso_q <= shift[30] & reading & loaded;
    end
  end

  // read request
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      rd_toggle_q <= 1'b0;
    end else if (command_edge) begin
      address <= {shift[5:0], mosi};
      rd_toggle_q <= rd_toggle_q ^ shift[6];
    end
  end

  oc_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (sclk),
    .rst_n (rst_n),
    .d     (rd_done_toggle),
    .q     (done_sync)
  );

  // completed write, held until the next one
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle_q <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else if (write_edge) begin
      wr_toggle_q <= ~wr_toggle_q;
      wr_addr_q <= address;
      wr_data_q <= {shift, mosi};
    end
  end

  // chip select high drops miso at once
  assign miso = miso_q & framing;
  assign rd_toggle = rd_toggle_q;
  assign rd_addr = address;
  assign wr_toggle = wr_toggle_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

endmodule
