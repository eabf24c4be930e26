module oc_core
  import oc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rxa_clk,
  input  logic [15:0] rxa_data,
  input  logic        rxa_valid,
  input  logic        rxa_start,
  input  logic        rxa_end,
  input  logic        rxb_clk,
  input  logic [15:0] rxb_data,
  input  logic        rxb_valid,
  input  logic        rxb_start,
  input  logic        rxb_end,
  input  logic        pix_clk,
  input  logic        frame_pulse,
  output logic [19:0] vid_data,
  output logic        vid_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // test clock muxes
  logic rxa_clock;
  logic rxb_clock;
  logic pixel_clock;
  logic spi_clock;

  oc_clock_mux u_clock_mux_rxa (
    .clk_func (rxa_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk      (rxa_clock)
  );

  oc_clock_mux u_clock_mux_rxb (
    .clk_func (rxb_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk      (rxb_clock)
  );

  oc_clock_mux u_clock_mux_pix (
    .clk_func (pix_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk      (pixel_clock)
  );

  oc_clock_mux u_clock_mux_spi (
    .clk_func (spi_sclk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk      (spi_clock)
  );

  oc_clock_buf u_vid_clk_buf (
    .clk_in  (pixel_clock),
    .clk_out (vid_clk)
  );

  // resets
  // the register bits are scan flops and are kept off the resets in test mode,
  // which leaves every reset with the rst_n pin while the chains shift
  // In the core the path resets are synchronous clears beside core_rst_n. The
  // merge and the registers, which only rst_n clears, read the path flops in
  // the next cycle, so a clear arc would put the reset tree in that cycle too.
  logic rxa_reset;
  logic rxb_reset;
  logic video_reset;
  logic rxa_rst_in_n;
  logic rxb_rst_in_n;
  logic video_rst_in_n;
  logic core_rst_n;
  logic rxa_core_rst_n;
  logic rxa_rx_rst_n;
  logic rxb_core_rst_n;
  logic rxb_rx_rst_n;
  logic video_core_rst_n;
  logic pixel_rst_n;

  assign rxa_rst_in_n = rst_n & ~(rxa_reset & ~test_mode);
  assign rxb_rst_in_n = rst_n & ~(rxb_reset & ~test_mode);
  assign video_rst_in_n = rst_n & ~(video_reset & ~test_mode);

  oc_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  oc_reset_sync u_reset_rxa_core (
    .clk       (core_clk),
    .rst_n     (rxa_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rxa_core_rst_n)
  );

  oc_reset_sync u_reset_rxa (
    .clk       (rxa_clock),
    .rst_n     (rxa_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rxa_rx_rst_n)
  );

  oc_reset_sync u_reset_rxb_core (
    .clk       (core_clk),
    .rst_n     (rxb_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rxb_core_rst_n)
  );

  oc_reset_sync u_reset_rxb (
    .clk       (rxb_clock),
    .rst_n     (rxb_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (rxb_rx_rst_n)
  );

  oc_reset_sync u_reset_video_core (
    .clk       (core_clk),
    .rst_n     (video_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (video_core_rst_n)
  );

  oc_reset_sync u_reset_pixel (
    .clk       (pixel_clock),
    .rst_n     (video_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (pixel_rst_n)
  );

  // registers
  logic [1:0]  format;
  logic        ssrc_check_a;
  logic        ssrc_check_b;
  logic [6:0]  payload_type;
  logic [31:0] ssrc_a;
  logic [31:0] ssrc_b;
  logic [23:0] loss_timeout;
  logic [8:0]  line_offset;

  // merge state
  seq_t             next_seq;
  logic             synced;
  logic [SLOTS-1:0] history;
  logic             flush;
  stamp_t           now;
  logic [23:0]      skew;
  logic             skew_valid;

  // path A
  logic                 capture_valid_a;
  rx_word_t             capture_word_a;
  logic                 fifo_valid_a;
  rx_word_t             fifo_word_a;
  logic                 fifo_pop_a;
  logic                 active_a;
  logic                 restart_a;
  logic                 wr_req_a;
  logic [SLOT_BITS-1:0] wr_slot_a;
  logic [WORD_BITS-1:0] wr_word_a;
  logic [63:0]          wr_data_a;
  logic                 wr_grant_a;
  logic                 tag_wr_a;
  logic [SLOT_BITS-1:0] tag_slot_a;
  tag_t                 tag_a;
  tag_t                 tags_a [SLOTS];
  logic [SLOTS-1:0]     slot_free_a;
  logic [SLOTS-1:0]     aged_a;
  logic                 rd_req_a;
  logic [SLOT_BITS-1:0] rd_slot_a;
  logic [WORD_BITS-1:0] rd_word_a;
  logic                 rd_valid_a;
  logic [63:0]          rd_data_a;
  logic [SLOTS-1:0]     free_a;
  logic [7:0]           filter_events_a;
  logic                 fifo_full_a;
  logic                 fifo_almost_full_a;
  logic [DROP_BITS-1:0] overflow_a;

  // path B
  logic                 capture_valid_b;
  rx_word_t             capture_word_b;
  logic                 fifo_valid_b;
  rx_word_t             fifo_word_b;
  logic                 fifo_pop_b;
  logic                 active_b;
  logic                 restart_b;
  logic                 wr_req_b;
  logic [SLOT_BITS-1:0] wr_slot_b;
  logic [WORD_BITS-1:0] wr_word_b;
  logic [63:0]          wr_data_b;
  logic                 wr_grant_b;
  logic                 tag_wr_b;
  logic [SLOT_BITS-1:0] tag_slot_b;
  tag_t                 tag_b;
  tag_t                 tags_b [SLOTS];
  logic [SLOTS-1:0]     slot_free_b;
  logic [SLOTS-1:0]     aged_b;
  logic                 rd_req_b;
  logic [SLOT_BITS-1:0] rd_slot_b;
  logic [WORD_BITS-1:0] rd_word_b;
  logic                 rd_valid_b;
  logic [63:0]          rd_data_b;
  logic [SLOTS-1:0]     free_b;
  logic [7:0]           filter_events_b;
  logic                 fifo_full_b;
  logic                 fifo_almost_full_b;
  logic [DROP_BITS-1:0] overflow_b;

  // merge events
  logic             ev_played_a;
  logic             ev_played_b;
  logic             ev_duplicate_a;
  logic             ev_duplicate_b;
  logic             ev_lost;
  logic             ev_discontinuity;
  logic             ev_drain_cycle;
  logic             ev_drain_word;

  // video
  line_t            lb_query_line;
  logic             lb_query_two;
  logic             lb_alloc;
  logic             lb_room;
  play_head_t       play_head;
  play_word_t       play_word;
  logic             alloc_valid;
  line_t            alloc_line;
  logic             alloc_two;
  logic             alloc_new;
  logic [1:0]       alloc_slot;
  logic [1:0]       alloc_slot2;
  logic             alloc_pop;
  logic [1:0][2:0]  lb_wr_pixels;
  logic [1:0][59:0] lb_wr_data;
  logic [1:0][1:0]  lb_wr_lo_slot;
  logic [1:0][8:0]  lb_wr_lo_row;
  logic [1:0][1:0]  lb_wr_hi_slot;
  logic [1:0][8:0]  lb_wr_hi_row;
  logic [1:0]       lb_wr_done;
  logic [2:0]       completed;
  line_t [2:0]      slot_line;
  logic [2:0]       released;
  logic             lb_rd_en;
  logic             lb_rd_pair;
  logic [1:0]       lb_rd_slot;
  logic [8:0]       lb_rd_row;
  logic [59:0]      lb_rd_data;
  logic             running;
  logic             ev_pulse_early;
  logic             ev_pulse_late;
  logic             ev_pulse_missing;
  logic             ev_line_blank;
  logic             ev_line_discarded;

  // receive path A
  oc_rx_capture u_capture_a (
    .clk              (rxa_clock),
    .rst_n            (rxa_rx_rst_n),
    .rx_data          (rxa_data),
    .rx_valid         (rxa_valid),
    .rx_start         (rxa_start),
    .rx_end           (rxa_end),
    .fifo_full        (fifo_full_a),
    .fifo_almost_full (fifo_almost_full_a),
    .word_valid       (capture_valid_a),
    .word             (capture_word_a)
  );

  // the capture cannot be held back, so it drops a packet that finds no room
  oc_async_fifo u_fifo_a (
    .wr_clk         (rxa_clock),
    .wr_rst_n       (rxa_rx_rst_n),
    .wr_valid       (capture_valid_a),
    .wr_data        (capture_word_a),
    .wr_full        (fifo_full_a),
    .wr_almost_full (fifo_almost_full_a),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_rst_n),
    .rd_path_rst_n  (rxa_core_rst_n),
    .rd_valid       (fifo_valid_a),
    .rd_data        (fifo_word_a),
    .rd_pop         (fifo_pop_a)
  );

  logic tag_hold;

  oc_rx_filter u_filter_a (
    .clk             (core_clk),
    .tag_hold        (tag_hold),
    .rst_n           (core_rst_n),
    .path_rst_n      (rxa_core_rst_n),
    .in_valid        (fifo_valid_a),
    .in_word         (fifo_word_a),
    .in_pop          (fifo_pop_a),
    .payload_type    (payload_type),
    .ssrc            (ssrc_a),
    .ssrc_check      (ssrc_check_a),
    .format          (format),
    .next_seq        (next_seq),
    .synced          (synced),
    .history         (history),
    .flush           (flush),
    .now             (now),
    .other_active    (active_b),
    .active          (active_a),
    .restart         (restart_a),
    .wr_req          (wr_req_a),
    .wr_slot         (wr_slot_a),
    .wr_word         (wr_word_a),
    .wr_data         (wr_data_a),
    .wr_grant        (wr_grant_a),
    .tag_wr          (tag_wr_a),
    .tag_slot        (tag_slot_a),
    .tag             (tag_a),
    .tags            (tags_a),
    .slot_free       (slot_free_a),
    .ev_packet       (filter_events_a[0]),
    .ev_pt_error     (filter_events_a[1]),
    .ev_ssrc_error   (filter_events_a[2]),
    .ev_header_error (filter_events_a[3]),
    .ev_oversize     (filter_events_a[4]),
    .ev_overwrite    (filter_events_a[5]),
    .ev_duplicate    (filter_events_a[6]),
    .ev_late         (filter_events_a[7]),
    .ev_overflow     (overflow_a)
  );

  oc_window u_window_a (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .path_rst_n   (rxa_core_rst_n),
    .scan_en      (scan_en),
    .wr_req       (wr_req_a),
    .wr_slot      (wr_slot_a),
    .wr_word      (wr_word_a),
    .wr_data      (wr_data_a),
    .wr_grant     (wr_grant_a),
    .tag_wr       (tag_wr_a),
    .tag_slot     (tag_slot_a),
    .tag          (tag_a),
    .tags         (tags_a),
    .slot_free    (slot_free_a),
    .aged         (aged_a),
    .loss_timeout (loss_timeout),
    .now          (now),
    .rd_req       (rd_req_a),
    .rd_slot      (rd_slot_a),
    .rd_word      (rd_word_a),
    .rd_valid     (rd_valid_a),
    .rd_data      (rd_data_a),
    .free         (free_a)
  );

  // receive path B
  oc_rx_capture u_capture_b (
    .clk              (rxb_clock),
    .rst_n            (rxb_rx_rst_n),
    .rx_data          (rxb_data),
    .rx_valid         (rxb_valid),
    .rx_start         (rxb_start),
    .rx_end           (rxb_end),
    .fifo_full        (fifo_full_b),
    .fifo_almost_full (fifo_almost_full_b),
    .word_valid       (capture_valid_b),
    .word             (capture_word_b)
  );

  // the capture cannot be held back, so it drops a packet that finds no room
  oc_async_fifo u_fifo_b (
    .wr_clk         (rxb_clock),
    .wr_rst_n       (rxb_rx_rst_n),
    .wr_valid       (capture_valid_b),
    .wr_data        (capture_word_b),
    .wr_full        (fifo_full_b),
    .wr_almost_full (fifo_almost_full_b),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_rst_n),
    .rd_path_rst_n  (rxb_core_rst_n),
    .rd_valid       (fifo_valid_b),
    .rd_data        (fifo_word_b),
    .rd_pop         (fifo_pop_b)
  );

  oc_rx_filter u_filter_b (
    .clk             (core_clk),
    .tag_hold        (tag_hold),
    .rst_n           (core_rst_n),
    .path_rst_n      (rxb_core_rst_n),
    .in_valid        (fifo_valid_b),
    .in_word         (fifo_word_b),
    .in_pop          (fifo_pop_b),
    .payload_type    (payload_type),
    .ssrc            (ssrc_b),
    .ssrc_check      (ssrc_check_b),
    .format          (format),
    .next_seq        (next_seq),
    .synced          (synced),
    .history         (history),
    .flush           (flush),
    .now             (now),
    .other_active    (active_a),
    .active          (active_b),
    .restart         (restart_b),
    .wr_req          (wr_req_b),
    .wr_slot         (wr_slot_b),
    .wr_word         (wr_word_b),
    .wr_data         (wr_data_b),
    .wr_grant        (wr_grant_b),
    .tag_wr          (tag_wr_b),
    .tag_slot        (tag_slot_b),
    .tag             (tag_b),
    .tags            (tags_b),
    .slot_free       (slot_free_b),
    .ev_packet       (filter_events_b[0]),
    .ev_pt_error     (filter_events_b[1]),
    .ev_ssrc_error   (filter_events_b[2]),
    .ev_header_error (filter_events_b[3]),
    .ev_oversize     (filter_events_b[4]),
    .ev_overwrite    (filter_events_b[5]),
    .ev_duplicate    (filter_events_b[6]),
    .ev_late         (filter_events_b[7]),
    .ev_overflow     (overflow_b)
  );

  oc_window u_window_b (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .path_rst_n   (rxb_core_rst_n),
    .scan_en      (scan_en),
    .wr_req       (wr_req_b),
    .wr_slot      (wr_slot_b),
    .wr_word      (wr_word_b),
    .wr_data      (wr_data_b),
    .wr_grant     (wr_grant_b),
    .tag_wr       (tag_wr_b),
    .tag_slot     (tag_slot_b),
    .tag          (tag_b),
    .tags         (tags_b),
    .slot_free    (slot_free_b),
    .aged         (aged_b),
    .loss_timeout (loss_timeout),
    .now          (now),
    .rd_req       (rd_req_b),
    .rd_slot      (rd_slot_b),
    .rd_word      (rd_word_b),
    .rd_valid     (rd_valid_b),
    .rd_data      (rd_data_b),
    .free         (free_b)
  );

  // merge
  oc_merge u_merge (
    .clk              (core_clk),
    .tag_hold         (tag_hold),
    .rst_n            (core_rst_n),
    .tags_a           (tags_a),
    .aged_a           (aged_a),
    .slot_free_a      (slot_free_a),
    .tag_wr_a         (tag_wr_a),
    .tag_a            (tag_a),
    .rd_req_a         (rd_req_a),
    .rd_slot_a        (rd_slot_a),
    .rd_word_a        (rd_word_a),
    .free_a           (free_a),
    .rd_valid_a       (rd_valid_a),
    .rd_data_a        (rd_data_a),
    .tags_b           (tags_b),
    .aged_b           (aged_b),
    .slot_free_b      (slot_free_b),
    .tag_wr_b         (tag_wr_b),
    .tag_b            (tag_b),
    .rd_req_b         (rd_req_b),
    .rd_slot_b        (rd_slot_b),
    .rd_word_b        (rd_word_b),
    .free_b           (free_b),
    .rd_valid_b       (rd_valid_b),
    .rd_data_b        (rd_data_b),
    .restart_a        (restart_a),
    .restart_b        (restart_b),
    .copy_a           (filter_events_a[6]),
    .copy_b           (filter_events_b[6]),
    .flush            (flush),
    .next_seq         (next_seq),
    .synced           (synced),
    .history          (history),
    .now              (now),
    .video_reset      (~video_core_rst_n),
    .lb_query_line    (lb_query_line),
    .lb_query_two     (lb_query_two),
    .lb_alloc         (lb_alloc),
    .lb_room          (lb_room),
    .play_head        (play_head),
    .play_word        (play_word),
    .ev_lost          (ev_lost),
    .ev_discontinuity (ev_discontinuity),
    .ev_played_a      (ev_played_a),
    .ev_played_b      (ev_played_b),
    .ev_duplicate_a   (ev_duplicate_a),
    .ev_duplicate_b   (ev_duplicate_b),
    .ev_drain_cycle   (ev_drain_cycle),
    .ev_drain_word    (ev_drain_word),
    .skew             (skew),
    .skew_valid       (skew_valid)
  );

  // video
  oc_depacketizer u_depacketizer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .path_rst_n  (video_core_rst_n),
    .scan_en     (scan_en),
    .format      (format),
    .play_head   (play_head),
    .play_word   (play_word),
    .alloc_valid (alloc_valid),
    .alloc_line  (alloc_line),
    .alloc_two   (alloc_two),
    .alloc_new   (alloc_new),
    .alloc_slot  (alloc_slot),
    .alloc_slot2 (alloc_slot2),
    .alloc_pop   (alloc_pop),
    .wr_pixels   (lb_wr_pixels),
    .wr_data     (lb_wr_data),
    .wr_lo_slot  (lb_wr_lo_slot),
    .wr_lo_row   (lb_wr_lo_row),
    .wr_hi_slot  (lb_wr_hi_slot),
    .wr_hi_row   (lb_wr_hi_row),
    .wr_done     (lb_wr_done)
  );

  oc_line_buffer u_line_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .path_rst_n    (video_core_rst_n),
    .scan_en       (scan_en),
    .lb_query_line (lb_query_line),
    .lb_query_two  (lb_query_two),
    .lb_alloc      (lb_alloc),
    .lb_room       (lb_room),
    .alloc_valid   (alloc_valid),
    .alloc_line    (alloc_line),
    .alloc_two     (alloc_two),
    .alloc_new     (alloc_new),
    .alloc_slot    (alloc_slot),
    .alloc_slot2   (alloc_slot2),
    .alloc_pop     (alloc_pop),
    .wr_pixels     (lb_wr_pixels),
    .wr_data       (lb_wr_data),
    .wr_lo_slot    (lb_wr_lo_slot),
    .wr_lo_row     (lb_wr_lo_row),
    .wr_hi_slot    (lb_wr_hi_slot),
    .wr_hi_row     (lb_wr_hi_row),
    .wr_done       (lb_wr_done),
    .completed     (completed),
    .slot_line     (slot_line),
    .released      (released),
    .pix_clk       (pixel_clock),
    .pix_rst_n     (pixel_rst_n),
    .rd_en         (lb_rd_en),
    .rd_pair       (lb_rd_pair),
    .rd_slot       (lb_rd_slot),
    .rd_row        (lb_rd_row),
    .rd_data       (lb_rd_data)
  );

  oc_raster u_raster (
    .clk               (pixel_clock),
    .rst_n             (pixel_rst_n),
    .format            (format),
    .line_offset       (line_offset),
    .frame_pulse       (frame_pulse),
    .completed         (completed),
    .slot_line         (slot_line),
    .released          (released),
    .rd_en             (lb_rd_en),
    .rd_pair           (lb_rd_pair),
    .rd_slot           (lb_rd_slot),
    .rd_row            (lb_rd_row),
    .rd_data           (lb_rd_data),
    .vid_data          (vid_data),
    .running           (running),
    .ev_pulse_early    (ev_pulse_early),
    .ev_pulse_late     (ev_pulse_late),
    .ev_pulse_missing  (ev_pulse_missing),
    .ev_line_blank     (ev_line_blank),
    .ev_line_discarded (ev_line_discarded)
  );

  // read-to-write latency
  // a word read by a window macro at edge 0 leaves the window at edge 2 and is
  // written into the line buffer at edge 6, except the tail of a packet's last
  // word, which the merge emits one cycle later and which lands at edge 7, the
  // limit of the latency
  logic       read_issued;
  logic [6:0] read_history;
  logic [3:0] read_history_a;
  logic [3:0] read_history_b;

  assign read_issued = rd_req_a || rd_req_b;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_history <= '0;
      read_history_a <= '0;
      read_history_b <= '0;
    end else begin
      read_history <= {read_history[5:0], read_issued};
      read_history_a <= {read_history_a[2:0], rd_req_a};
      read_history_b <= {read_history_b[2:0], rd_req_b};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (rd_valid_a == read_history_a[3]);
      assert (rd_valid_b == read_history_b[3]);
      assert (!(rd_req_a && rd_req_b));
      if (lb_wr_pixels != '0) begin
        assert (read_history[5] || read_history[6]);
      end
    end
  end

  // spi and registers
  // chip select is held active in test mode, to keep the framing flops out of
  // reset and in their chains while they shift
  logic        spi_select_n;
  logic        spi_wr_toggle;
  logic [6:0]  spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [6:0]  spi_rd_addr;
  logic [31:0] spi_rd_data;
  logic        spi_rd_done_toggle;

  assign spi_select_n = spi_cs_n & ~test_mode;

  oc_spi_slave u_spi (
    .sclk           (spi_clock),
    .rst_n          (rst_n),
    .cs_n           (spi_select_n),
    .mosi           (spi_mosi),
    .miso           (spi_miso),
    .wr_toggle      (spi_wr_toggle),
    .wr_addr        (spi_wr_addr),
    .wr_data        (spi_wr_data),
    .rd_toggle      (spi_rd_toggle),
    .rd_addr        (spi_rd_addr),
    .rd_data        (spi_rd_data),
    .rd_done_toggle (spi_rd_done_toggle)
  );

  oc_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .video_rst_n        (video_core_rst_n),
    .scan_en            (scan_en),
    .pin_rst_n          (rst_n),
    .spi_cs_n           (spi_select_n),
    .spi_wr_toggle      (spi_wr_toggle),
    .spi_wr_addr        (spi_wr_addr),
    .spi_wr_data        (spi_wr_data),
    .spi_rd_toggle      (spi_rd_toggle),
    .spi_rd_addr        (spi_rd_addr),
    .spi_rd_data        (spi_rd_data),
    .spi_rd_done_toggle (spi_rd_done_toggle),
    .rxa_reset          (rxa_reset),
    .rxb_reset          (rxb_reset),
    .video_reset        (video_reset),
    .format             (format),
    .ssrc_check_a       (ssrc_check_a),
    .ssrc_check_b       (ssrc_check_b),
    .payload_type       (payload_type),
    .ssrc_a             (ssrc_a),
    .ssrc_b             (ssrc_b),
    .loss_timeout       (loss_timeout),
    .line_offset        (line_offset),
    .synced             (synced),
    .active_a           (active_a),
    .active_b           (active_b),
    .next_seq           (next_seq),
    .skew               (skew),
    .skew_valid         (skew_valid),
    .filter_events_a    (filter_events_a),
    .filter_events_b    (filter_events_b),
    .overflow_a         (overflow_a),
    .overflow_b         (overflow_b),
    .ev_played_a        (ev_played_a),
    .ev_played_b        (ev_played_b),
    .ev_duplicate_a     (ev_duplicate_a),
    .ev_duplicate_b     (ev_duplicate_b),
    .ev_lost            (ev_lost),
    .ev_discontinuity   (ev_discontinuity),
    .ev_drain_word      (ev_drain_word),
    .ev_drain_cycle     (ev_drain_cycle),
    .ev_pulse_early     (ev_pulse_early),
    .ev_pulse_late      (ev_pulse_late),
    .ev_pulse_missing   (ev_pulse_missing),
    .ev_line_blank      (ev_line_blank),
    .ev_line_discarded  (ev_line_discarded),
    .running            (running),
    .irq                (irq)
  );

endmodule
