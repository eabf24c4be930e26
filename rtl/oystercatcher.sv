module oystercatcher (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        rxa_clk,
  input  wire [15:0] rxa_data,
  input  wire        rxa_valid,
  input  wire        rxa_start,
  input  wire        rxa_end,
  input  wire        rxb_clk,
  input  wire [15:0] rxb_data,
  input  wire        rxb_valid,
  input  wire        rxb_start,
  input  wire        rxb_end,
  input  wire        pix_clk,
  input  wire        frame_pulse,
  output wire [19:0] vid_data,
  output wire        vid_clk,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq
);

  logic        core_clk_in;
  logic        rst_n_in;
  logic        scan_en_in;
  logic        test_mode_in;
  logic        rxa_clk_in;
  logic [15:0] rxa_data_in;
  logic        rxa_valid_in;
  logic        rxa_start_in;
  logic        rxa_end_in;
  logic        rxb_clk_in;
  logic [15:0] rxb_data_in;
  logic        rxb_valid_in;
  logic        rxb_start_in;
  logic        rxb_end_in;
  logic        pix_clk_in;
  logic        frame_pulse_in;
  logic [19:0] vid_data_out;
  logic        vid_clk_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        irq_out;
  logic [7:0]  vid_data_scan;
  logic [19:0] vid_data_pad;

  // west pads
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  sg13g2_IOPadIn u_pad_rxb_end (
    .pad (rxb_end),
    .p2c (rxb_end_in)
  );

  sg13g2_IOPadIn u_pad_rxb_start (
    .pad (rxb_start),
    .p2c (rxb_start_in)
  );

  sg13g2_IOPadIn u_pad_rxb_valid (
    .pad (rxb_valid),
    .p2c (rxb_valid_in)
  );

  sg13g2_IOPadIn u_pad_rxb_data_0 (
    .pad (rxb_data[0]),
    .p2c (rxb_data_in[0])
  );

  sg13g2_IOPadIn u_pad_rxb_data_1 (
    .pad (rxb_data[1]),
    .p2c (rxb_data_in[1])
  );

  sg13g2_IOPadIn u_pad_rxb_data_2 (
    .pad (rxb_data[2]),
    .p2c (rxb_data_in[2])
  );

  sg13g2_IOPadIn u_pad_rxb_data_3 (
    .pad (rxb_data[3]),
    .p2c (rxb_data_in[3])
  );

  sg13g2_IOPadIn u_pad_rxb_data_4 (
    .pad (rxb_data[4]),
    .p2c (rxb_data_in[4])
  );

  sg13g2_IOPadIn u_pad_rxb_data_5 (
    .pad (rxb_data[5]),
    .p2c (rxb_data_in[5])
  );

  sg13g2_IOPadIn u_pad_rxb_clk (
    .pad (rxb_clk),
    .p2c (rxb_clk_in)
  );

  sg13g2_IOPadIn u_pad_rxb_data_6 (
    .pad (rxb_data[6]),
    .p2c (rxb_data_in[6])
  );

  sg13g2_IOPadIn u_pad_rxb_data_7 (
    .pad (rxb_data[7]),
    .p2c (rxb_data_in[7])
  );

  sg13g2_IOPadIn u_pad_rxb_data_8 (
    .pad (rxb_data[8]),
    .p2c (rxb_data_in[8])
  );

  sg13g2_IOPadIn u_pad_rxb_data_9 (
    .pad (rxb_data[9]),
    .p2c (rxb_data_in[9])
  );

  sg13g2_IOPadIn u_pad_rxb_data_10 (
    .pad (rxb_data[10]),
    .p2c (rxb_data_in[10])
  );

  sg13g2_IOPadIn u_pad_rxb_data_11 (
    .pad (rxb_data[11]),
    .p2c (rxb_data_in[11])
  );

  sg13g2_IOPadIn u_pad_rxb_data_12 (
    .pad (rxb_data[12]),
    .p2c (rxb_data_in[12])
  );

  sg13g2_IOPadIn u_pad_rxb_data_13 (
    .pad (rxb_data[13]),
    .p2c (rxb_data_in[13])
  );

  sg13g2_IOPadIn u_pad_rxb_data_14 (
    .pad (rxb_data[14]),
    .p2c (rxb_data_in[14])
  );

  sg13g2_IOPadIn u_pad_rxb_data_15 (
    .pad (rxb_data[15]),
    .p2c (rxb_data_in[15])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  sg13g2_IOPadIn u_pad_rxa_data_0 (
    .pad (rxa_data[0]),
    .p2c (rxa_data_in[0])
  );

  sg13g2_IOPadIn u_pad_rxa_data_1 (
    .pad (rxa_data[1]),
    .p2c (rxa_data_in[1])
  );

  sg13g2_IOPadIn u_pad_rxa_data_2 (
    .pad (rxa_data[2]),
    .p2c (rxa_data_in[2])
  );

  sg13g2_IOPadIn u_pad_rxa_data_3 (
    .pad (rxa_data[3]),
    .p2c (rxa_data_in[3])
  );

  sg13g2_IOPadIn u_pad_rxa_data_4 (
    .pad (rxa_data[4]),
    .p2c (rxa_data_in[4])
  );

  sg13g2_IOPadIn u_pad_rxa_data_5 (
    .pad (rxa_data[5]),
    .p2c (rxa_data_in[5])
  );

  sg13g2_IOPadIn u_pad_rxa_data_6 (
    .pad (rxa_data[6]),
    .p2c (rxa_data_in[6])
  );

  sg13g2_IOPadIn u_pad_rxa_data_7 (
    .pad (rxa_data[7]),
    .p2c (rxa_data_in[7])
  );

  sg13g2_IOPadIn u_pad_rxa_data_8 (
    .pad (rxa_data[8]),
    .p2c (rxa_data_in[8])
  );

  sg13g2_IOPadIn u_pad_rxa_data_9 (
    .pad (rxa_data[9]),
    .p2c (rxa_data_in[9])
  );

  sg13g2_IOPadIn u_pad_rxa_clk (
    .pad (rxa_clk),
    .p2c (rxa_clk_in)
  );

  sg13g2_IOPadIn u_pad_rxa_data_10 (
    .pad (rxa_data[10]),
    .p2c (rxa_data_in[10])
  );

  sg13g2_IOPadIn u_pad_rxa_data_11 (
    .pad (rxa_data[11]),
    .p2c (rxa_data_in[11])
  );

  sg13g2_IOPadIn u_pad_rxa_data_12 (
    .pad (rxa_data[12]),
    .p2c (rxa_data_in[12])
  );

  sg13g2_IOPadIn u_pad_rxa_data_13 (
    .pad (rxa_data[13]),
    .p2c (rxa_data_in[13])
  );

  sg13g2_IOPadIn u_pad_rxa_data_14 (
    .pad (rxa_data[14]),
    .p2c (rxa_data_in[14])
  );

  sg13g2_IOPadIn u_pad_rxa_data_15 (
    .pad (rxa_data[15]),
    .p2c (rxa_data_in[15])
  );

  sg13g2_IOPadIn u_pad_rxa_valid (
    .pad (rxa_valid),
    .p2c (rxa_valid_in)
  );

  sg13g2_IOPadIn u_pad_rxa_start (
    .pad (rxa_start),
    .p2c (rxa_start_in)
  );

  sg13g2_IOPadIn u_pad_rxa_end (
    .pad (rxa_end),
    .p2c (rxa_end_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  // east pads
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  sg13g2_IOPadOut30mA u_pad_vid_data_0 (
    .pad (vid_data[0]),
    .c2p (vid_data_pad[0])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_1 (
    .pad (vid_data[1]),
    .c2p (vid_data_pad[1])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_2 (
    .pad (vid_data[2]),
    .c2p (vid_data_pad[2])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_3 (
    .pad (vid_data[3]),
    .c2p (vid_data_pad[3])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_4 (
    .pad (vid_data[4]),
    .c2p (vid_data_pad[4])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_5 (
    .pad (vid_data[5]),
    .c2p (vid_data_pad[5])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_6 (
    .pad (vid_data[6]),
    .c2p (vid_data_pad[6])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_7 (
    .pad (vid_data[7]),
    .c2p (vid_data_pad[7])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_8 (
    .pad (vid_data[8]),
    .c2p (vid_data_pad[8])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_9 (
    .pad (vid_data[9]),
    .c2p (vid_data_pad[9])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk),
    .p2c (pix_clk_in)
  );

  sg13g2_IOPadOut30mA u_pad_vid_clk (
    .pad (vid_clk),
    .c2p (vid_clk_out)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  sg13g2_IOPadOut30mA u_pad_vid_data_10 (
    .pad (vid_data[10]),
    .c2p (vid_data_pad[10])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_11 (
    .pad (vid_data[11]),
    .c2p (vid_data_pad[11])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_12 (
    .pad (vid_data[12]),
    .c2p (vid_data_pad[12])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_13 (
    .pad (vid_data[13]),
    .c2p (vid_data_pad[13])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_14 (
    .pad (vid_data[14]),
    .c2p (vid_data_pad[14])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_15 (
    .pad (vid_data[15]),
    .c2p (vid_data_pad[15])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_16 (
    .pad (vid_data[16]),
    .c2p (vid_data_pad[16])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_17 (
    .pad (vid_data[17]),
    .c2p (vid_data_pad[17])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_18 (
    .pad (vid_data[18]),
    .c2p (vid_data_pad[18])
  );

  sg13g2_IOPadOut30mA u_pad_vid_data_19 (
    .pad (vid_data[19]),
    .c2p (vid_data_pad[19])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // north pads
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_out)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_out)
  );

  sg13g2_IOPadIn u_pad_frame_pulse (
    .pad (frame_pulse),
    .p2c (frame_pulse_in)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // south pads
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  // scan out on the low video bits
  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    oc_scan_mux u_scan_mux (
      .func      (vid_data_out[k]),
      .test_mode (test_mode_in),
      .out       (vid_data_scan[k])
    );
  end

  // Each video bit is delayed on its way to the pad, so that it leaves well
  // after vid_clk, which shares the pad type and the launching edge.
  oc_video_delay u_video_delay (
    .data_in  ({vid_data_out[19:8], vid_data_scan}),
    .data_out (vid_data_pad)
  );

  oc_core u_core (
    .core_clk    (core_clk_in),
    .rst_n       (rst_n_in),
    .scan_en     (scan_en_in),
    .test_mode   (test_mode_in),
    .rxa_clk     (rxa_clk_in),
    .rxa_data    (rxa_data_in),
    .rxa_valid   (rxa_valid_in),
    .rxa_start   (rxa_start_in),
    .rxa_end     (rxa_end_in),
    .rxb_clk     (rxb_clk_in),
    .rxb_data    (rxb_data_in),
    .rxb_valid   (rxb_valid_in),
    .rxb_start   (rxb_start_in),
    .rxb_end     (rxb_end_in),
    .pix_clk     (pix_clk_in),
    .frame_pulse (frame_pulse_in),
    .vid_data    (vid_data_out),
    .vid_clk     (vid_clk_out),
    .spi_sclk    (spi_sclk_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_out),
    .irq         (irq_out)
  );

endmodule
