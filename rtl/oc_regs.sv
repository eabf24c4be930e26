module oc_regs
  import oc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        video_rst_n,
  input  logic        scan_en,
  input  logic        pin_rst_n,

  input  logic        spi_cs_n,
  input  logic        spi_wr_toggle,
  input  logic [6:0]  spi_wr_addr,
  input  logic [31:0] spi_wr_data,
  input  logic        spi_rd_toggle,
  input  logic [6:0]  spi_rd_addr,
  output logic [31:0] spi_rd_data,
  output logic        spi_rd_done_toggle,

  output logic        rxa_reset,
  output logic        rxb_reset,
  output logic        video_reset,
  output logic [1:0]  format,
  output logic        ssrc_check_a,
  output logic        ssrc_check_b,
  output logic [6:0]  payload_type,
  output logic [31:0] ssrc_a,
  output logic [31:0] ssrc_b,
  output logic [23:0] loss_timeout,
  output logic [8:0]  line_offset,

  input  logic        synced,
  input  logic        active_a,
  input  logic        active_b,
  input  seq_t        next_seq,
  input  logic [23:0] skew,
  input  logic        skew_valid,

  // bit n counts at 0x10 + n (path A) or 0x20 + n (path B)
  input  logic [7:0]  filter_events_a,
  input  logic [7:0]  filter_events_b,

  // packets dropped at a full fifo, counted at 0x19 and 0x29
  input  logic [DROP_BITS-1:0] overflow_a,
  input  logic [DROP_BITS-1:0] overflow_b,

  input  logic        ev_played_a,
  input  logic        ev_played_b,
  input  logic        ev_duplicate_a,
  input  logic        ev_duplicate_b,
  input  logic        ev_lost,
  input  logic        ev_discontinuity,
  input  logic        ev_drain_word,
  input  logic        ev_drain_cycle,

  input  logic        ev_pulse_early,
  input  logic        ev_pulse_late,
  input  logic        ev_pulse_missing,
  input  logic        ev_line_blank,
  input  logic        ev_line_discarded,
  input  logic        running,

  output logic        irq
);

  localparam logic [31:0] CHIP_ID = 32'h4F43_0001;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_PAYLOAD_TYPE = 7'h02;
  localparam logic [6:0] ADDR_SSRC_A = 7'h03;
  localparam logic [6:0] ADDR_SSRC_B = 7'h04;
  localparam logic [6:0] ADDR_LOSS_TIMEOUT = 7'h05;
  localparam logic [6:0] ADDR_LINE_OFFSET = 7'h06;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h08;
  localparam logic [6:0] ADDR_STATUS = 7'h09;
  localparam logic [6:0] ADDR_NEXT_SEQ = 7'h0A;
  localparam logic [6:0] ADDR_SKEW = 7'h0B;
  localparam logic [6:0] ADDR_DRAIN_WORDS = 7'h0C;
  localparam logic [6:0] ADDR_DRAIN_CYCLES = 7'h0D;

  localparam int COUNTERS = 29;
  localparam int OVERWRITE_A = 5;
  localparam int DUPLICATE_A = 6;
  localparam int OVERWRITE_B = 14;
  localparam int DUPLICATE_B = 15;
  localparam int LOST = 18;
  localparam int DISCONTINUITY = 19;
  localparam int PULSE_EARLY = 20;
  localparam int PULSE_MISSING = 22;
  localparam int LINES_BLANK = 23;
  localparam int LINES_DISCARDED = 24;
  localparam int DRAIN_WORDS = 25;
  localparam int DRAIN_CYCLES = 26;
  localparam int OVERFLOW_A = 27;
  localparam int OVERFLOW_B = 28;

  localparam logic [6:0] COUNTER_ADDRESS [COUNTERS] = '{
    7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18,
    7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h28,
    7'h30, 7'h31, 7'h32, 7'h33, 7'h34, 7'h35, 7'h36,
    ADDR_DRAIN_WORDS, ADDR_DRAIN_CYCLES,
    7'h19, 7'h29
  };

  logic                wr_sync;
  logic                rd_sync;
  logic                wr_seen;
  logic                rd_seen;
  logic                write;
  logic                read;
  logic                idle_sync;
  logic                idle_seen;
  logic                pin_rst_sync;
  logic                overlap;
  logic                accept;
  logic [6:0]          read_address;

  logic [4:0]          raster_sync;
  logic [4:0]          raster_seen;
  logic [4:0]          raster_event;
  logic                running_sync;

  logic [COUNTERS-1:0] count_first;
  logic [COUNTERS-1:0] count_second;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0] event_first;
  logic [COUNTERS-1:0] event_second;
  logic [COUNTERS-1:0] clear_due;
  logic [DROP_BITS-1:0] overflow_due [2];
  logic [6:0]          read_address_q;
  logic [COUNTERS-1:0] read_hit;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         counter_value;

  logic [6:0]          control;
  logic [6:0]          irq_enable;
  logic [6:0]          irq_status;
  logic [6:0]          irq_event;
  logic [6:0]          irq_clear;
  logic [6:0]          irq_clear_due;
  logic                inactive_a;
  logic                inactive_b;
  logic                active_a_seen;
  logic                active_b_seen;
  logic [23:0]         skew_q;
  logic [31:0]         register_value;
  logic [31:0]         rd_data_q;
  logic                irq_q;

  logic                gate_test;
  logic                ssrc_a_clk;
  logic                ssrc_b_clk;
  logic                loss_timeout_clk;
  logic                skew_clk;
  logic                rd_data_clk;

  // gated clocks also run while rst_n is low, for a reset that arrives with no
  // falling edge (time zero in simulation) must still load the reset values
  assign gate_test = scan_en | ~rst_n;

  // spi requests
  oc_sync #(
    .WIDTH (2)
  ) u_spi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_wr_toggle, spi_rd_toggle}),
    .q     ({wr_sync, rd_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
    end else begin
      wr_seen <= wr_sync;
      rd_seen <= rd_sync;
    end
  end

  assign write = wr_sync ^ wr_seen;
  assign read = rd_sync ^ rd_seen;

  // a transfer that overlaps rst_n writes nothing and reads 0
  // chip select and the pin share one synchronizer to keep their order, and the
  // flags have no reset because they must work through reset
  oc_sync #(
    .WIDTH (2)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({spi_cs_n, pin_rst_n}),
    .q     ({idle_sync, pin_rst_sync})
  );

  // The flag is cleared when the next transfer begins, not when chip select
  // rises, because the write request passes a synchronizer of its own and can
  // be seen cycles after the select. Chip select stays high for at least 200 ns
  // between transfers, far longer than that lag.
  always_ff @(posedge clk) begin
    idle_seen <= idle_sync;
    if (!idle_sync && !pin_rst_sync) begin
      overlap <= 1'b1;
    end else if (!idle_sync && idle_seen) begin
      overlap <= 1'b0;
    end
  end

  assign accept = write && !overlap;
  assign read_address = spi_rd_addr | {7{overlap}};

  // raster events
  // The raster's toggles return to 0 when video_reset is applied, and that
  // return is no event, so the events are masked through the video reset. Only
  // rst_n clears the synchronizer, whose stages are 0 again before the mask lifts.
  oc_sync #(
    .WIDTH (6)
  ) u_raster_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({running, ev_line_discarded, ev_line_blank, ev_pulse_missing, ev_pulse_late, ev_pulse_early}),
    .q     ({running_sync, raster_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_seen <= '0;
    end else if (!video_rst_n) begin
      raster_seen <= '0;
    end else begin
      raster_seen <= raster_sync;
    end
  end

  assign raster_event = (raster_sync ^ raster_seen) & {5{video_rst_n}};

  // counter events
  always_comb begin
    count_first = '0;
    count_second = '0;
    count_first[7:0] = filter_events_a;
    count_first[8] = ev_played_a;
    count_first[16:9] = filter_events_b;
    count_first[17] = ev_played_b;
    count_first[LOST] = ev_lost;
    count_first[DISCONTINUITY] = ev_discontinuity;
    count_first[LINES_DISCARDED:PULSE_EARLY] = raster_event;
    count_first[DRAIN_WORDS] = ev_drain_word;
    count_first[DRAIN_CYCLES] = ev_drain_cycle;
    count_first[OVERFLOW_A] = overflow_a != '0;
    count_first[OVERFLOW_B] = overflow_b != '0;
    count_second[DUPLICATE_A] = ev_duplicate_a;
    count_second[DUPLICATE_B] = ev_duplicate_b;
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = accept && (spi_wr_addr == COUNTER_ADDRESS[i]);
    end
    clear[DRAIN_WORDS] = accept && (spi_wr_addr == ADDR_DRAIN_WORDS || spi_wr_addr == ADDR_DRAIN_CYCLES);
    clear[DRAIN_CYCLES] = clear[DRAIN_WORDS];
  end

  // Events and clears are registered together, so a clear still drops the
  // event of its own cycle and wins over every event registered before it.
  // They load in every cycle, reset included, so they need no reset.
  always_ff @(posedge clk) begin
    event_first <= count_first;
    event_second <= count_second;
    clear_due <= clear;
    overflow_due[0] <= overflow_a;
    overflow_due[1] <= overflow_b;
  end

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gclk;
    logic [31:0] value;
    logic [31:0] next;

    oc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_due[i] | event_first[i] | event_second[i]),
      .test_enable (gate_test),
      .gclk        (gclk)
    );

    // The sums come from the counter alone, and the gate opens only for an
    // event or a clear, so the counter needs no path that holds its value.
    if (i >= OVERFLOW_A) begin : g_amount
      assign next = value + 32'(overflow_due[i - OVERFLOW_A]);
    end else begin : g_step
      logic [31:0] plus_one;
      logic [31:0] plus_two;

      assign plus_one = value + 32'd1;
      assign plus_two = {value[31:1] + 31'd1, value[0]};
      assign next = (event_first[i] && event_second[i]) ? plus_two : plus_one;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear_due[i]) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign counter[i] = value;
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (accept && spi_wr_addr == ADDR_CONTROL) begin
      control <= {spi_wr_data[9:8], spi_wr_data[5:4], spi_wr_data[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_type <= 7'd96;
    end else if (accept && spi_wr_addr == ADDR_PAYLOAD_TYPE) begin
      payload_type <= spi_wr_data[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_offset <= 9'd128;
    end else if (accept && spi_wr_addr == ADDR_LINE_OFFSET) begin
      line_offset <= spi_wr_data[8:0];
    end
  end

  oc_clock_gate u_ssrc_a_gate (
    .clk         (clk),
    .enable      (accept && spi_wr_addr == ADDR_SSRC_A),
    .test_enable (gate_test),
    .gclk        (ssrc_a_clk)
  );

  always_ff @(posedge ssrc_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      ssrc_a <= '0;
    end else begin
      ssrc_a <= spi_wr_data;
    end
  end

  oc_clock_gate u_ssrc_b_gate (
    .clk         (clk),
    .enable      (accept && spi_wr_addr == ADDR_SSRC_B),
    .test_enable (gate_test),
    .gclk        (ssrc_b_clk)
  );

  always_ff @(posedge ssrc_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      ssrc_b <= '0;
    end else begin
      ssrc_b <= spi_wr_data;
    end
  end

  oc_clock_gate u_loss_timeout_gate (
    .clk         (clk),
    .enable      (accept && spi_wr_addr == ADDR_LOSS_TIMEOUT),
    .test_enable (gate_test),
    .gclk        (loss_timeout_clk)
  );

  always_ff @(posedge loss_timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_timeout <= 24'(LOSS_TIMEOUT_RESET);
    end else begin
      loss_timeout <= spi_wr_data[23:0];
    end
  end

  assign rxa_reset = control[0];
  assign rxb_reset = control[1];
  assign video_reset = control[2];
  assign format = control[4:3];
  assign ssrc_check_a = control[5];
  assign ssrc_check_b = control[6];

  // skew
  oc_clock_gate u_skew_gate (
    .clk         (clk),
    .enable      (skew_valid),
    .test_enable (gate_test),
    .gclk        (skew_clk)
  );

  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_q <= '0;
    end else begin
      skew_q <= skew;
    end
  end

  // interrupt
  // The status takes the registered events, so the clear and the path
  // activity are registered as well to keep their order. An event wins over a
  // clearing write in the same cycle.
  assign irq_event = {
    inactive_b,
    inactive_a,
    event_first[LINES_BLANK],
    |event_first[PULSE_MISSING:PULSE_EARLY],
    event_first[OVERWRITE_A] | event_first[OVERWRITE_B],
    event_first[DISCONTINUITY],
    event_first[LOST]
  };
  assign irq_clear = (accept && spi_wr_addr == ADDR_IRQ_STATUS) ? spi_wr_data[6:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_a_seen <= 1'b0;
      active_b_seen <= 1'b0;
      inactive_a <= 1'b0;
      inactive_b <= 1'b0;
      irq_clear_due <= '0;
      irq_status <= '0;
      irq_q <= 1'b0;
    end else begin
      active_a_seen <= active_a;
      active_b_seen <= active_b;
      inactive_a <= active_a_seen & ~active_a;
      inactive_b <= active_b_seen & ~active_b;
      irq_clear_due <= irq_clear;
      irq_status <= (irq_status & ~irq_clear_due) | irq_event;
      irq_q <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (accept && spi_wr_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= spi_wr_data[6:0];
    end
  end

  assign irq = irq_q;

  // read
  // The address settles at least a cycle before its request is seen, so it is
  // decoded into registers and the request reads through them.
  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    for (int i = 0; i < COUNTERS; i++) begin
      read_hit[i] <= read_address == COUNTER_ADDRESS[i];
    end
  end

  always_comb begin
    case (read_address_q)
      ADDR_ID:           register_value = CHIP_ID;
      ADDR_CONTROL:      register_value = {22'd0, control[6:5], 2'd0, control[4:3], 1'b0, control[2:0]};
      ADDR_PAYLOAD_TYPE: register_value = {25'd0, payload_type};
      ADDR_SSRC_A:       register_value = ssrc_a;
      ADDR_SSRC_B:       register_value = ssrc_b;
      ADDR_LOSS_TIMEOUT: register_value = {8'd0, loss_timeout};
      ADDR_LINE_OFFSET:  register_value = {23'd0, line_offset};
      ADDR_IRQ_ENABLE:   register_value = {25'd0, irq_enable};
      ADDR_IRQ_STATUS:   register_value = {25'd0, irq_status};
      ADDR_STATUS:       register_value = {28'd0, running_sync, active_b, active_a, synced};
      ADDR_NEXT_SEQ:     register_value = next_seq;
      ADDR_SKEW:         register_value = {{8{skew_q[23]}}, skew_q};
      default:           register_value = '0;
    endcase
  end

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value = counter_value | (counter[i] & {32{read_hit[i]}});
    end
  end

  oc_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (gate_test),
    .gclk        (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= register_value | counter_value;
    end
  end

  assign spi_rd_data = rd_data_q;
  assign spi_rd_done_toggle = rd_seen;

endmodule
