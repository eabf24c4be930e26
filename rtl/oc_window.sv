module oc_window
  import oc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 path_rst_n,
  input  logic                 scan_en,

  input  logic                 wr_req,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [WORD_BITS-1:0] wr_word,
  input  logic [63:0]          wr_data,
  output logic                 wr_grant,

  input  logic                 tag_wr,
  input  logic [SLOT_BITS-1:0] tag_slot,
  input  tag_t                 tag,

  output tag_t                 tags [SLOTS],
  output logic [SLOTS-1:0]     slot_free,
  output logic [SLOTS-1:0]     aged,
  input  logic [23:0]          loss_timeout,
  input  stamp_t               now,

  input  logic                 rd_req,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [WORD_BITS-1:0] rd_word,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,

  input  logic [SLOTS-1:0]     free
);

  localparam int MACROS = 4;

  logic [9:0] rd_addr;
  logic [9:0] wr_addr;
  logic [1:0] rd_macro;
  logic [1:0] wr_macro;

  assign rd_macro = rd_word[1:0];
  assign wr_macro = wr_word[1:0];
  assign rd_addr = {rd_slot, rd_word[WORD_BITS-1:2]};
  assign wr_addr = {wr_slot, wr_word[WORD_BITS-1:2]};

  // read before write on each macro
  logic [MACROS-1:0] rd_hit;
  logic [MACROS-1:0] wr_hit;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      rd_hit[m] = rd_req && rd_macro == 2'(m);
      wr_hit[m] = wr_req && wr_macro == 2'(m) && !rd_hit[m];
    end
  end

  // the grant leaves out wr_req, so the filter's fifo pop does not loop through the window
  assign wr_grant = !rd_hit[wr_macro];

  // macro pin registers and dout capture
  logic [MACROS-1:0] pin_men;
  logic [MACROS-1:0] pin_wen;
  logic [MACROS-1:0] pin_ren;
  logic [9:0]        pin_addr [MACROS];
  logic [63:0]       pin_din [MACROS];
  logic [63:0]       macro_dout [MACROS];
  logic [63:0]       dout_q [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        din_clk;
    logic [63:0] din;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_men[m] <= 1'b0;
        pin_wen[m] <= 1'b0;
        pin_ren[m] <= 1'b0;
      end else begin
        pin_men[m] <= rd_hit[m] || wr_hit[m];
        pin_wen[m] <= wr_hit[m];
        pin_ren[m] <= rd_hit[m];
      end
    end

    // the address is a don't-care while the macro is idle, so wr_req stays off its select
    always_ff @(posedge clk) begin
      pin_addr[m] <= rd_hit[m] ? rd_addr : wr_addr;
    end

    oc_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (wr_hit[m]),
      .test_enable (scan_en),
      .gclk        (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din <= wr_data;
    end

    assign pin_din[m] = din;

    always_ff @(posedge clk) begin
      dout_q[m] <= macro_dout[m];
    end
  end

  // slot words are written whole, so the bit masks stay open
  oc_sram_sp u_sram0 (
    .clk  (clk),
    .men  (pin_men[0]),
    .wen  (pin_wen[0]),
    .ren  (pin_ren[0]),
    .addr (pin_addr[0]),
    .din  (pin_din[0]),
    .bm   ({64{1'b1}}),
    .dout (macro_dout[0])
  );

  oc_sram_sp u_sram1 (
    .clk  (clk),
    .men  (pin_men[1]),
    .wen  (pin_wen[1]),
    .ren  (pin_ren[1]),
    .addr (pin_addr[1]),
    .din  (pin_din[1]),
    .bm   ({64{1'b1}}),
    .dout (macro_dout[1])
  );

  oc_sram_sp u_sram2 (
    .clk  (clk),
    .men  (pin_men[2]),
    .wen  (pin_wen[2]),
    .ren  (pin_ren[2]),
    .addr (pin_addr[2]),
    .din  (pin_din[2]),
    .bm   ({64{1'b1}}),
    .dout (macro_dout[2])
  );

  oc_sram_sp u_sram3 (
    .clk  (clk),
    .men  (pin_men[3]),
    .wen  (pin_wen[3]),
    .ren  (pin_ren[3]),
    .addr (pin_addr[3]),
    .din  (pin_din[3]),
    .bm   ({64{1'b1}}),
    .dout (macro_dout[3])
  );

  // read pipeline, edge -1 to edge 2
  logic       issue_valid;
  logic [1:0] issue_macro;
  logic       access_valid;
  logic [1:0] access_macro;
  logic       capture_valid;
  logic [1:0] capture_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      issue_valid <= rd_req;
      access_valid <= issue_valid;
      capture_valid <= access_valid;
      rd_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_macro <= rd_macro;
    access_macro <= issue_macro;
    capture_macro <= access_macro;
    rd_data <= dout_q[capture_macro];
  end

  // slot tags
  logic [SLOTS-1:0] tag_valid;
  stamp_t           tag_stamp [SLOTS];
  logic [SLOTS-1:0] tag_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_load[s] = tag_wr && tag_slot == SLOT_BITS'(s);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    logic tag_clk;
    tag_t held;
    tag_t view;

    // a free always names an older tag, so a tag written in the same cycle stays
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[s] <= 1'b0;
      end else if (!path_rst_n) begin
        tag_valid[s] <= 1'b0;
      end else if (tag_load[s]) begin
        tag_valid[s] <= tag.valid;
      end else if (free[s]) begin
        tag_valid[s] <= 1'b0;
      end
    end

    oc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[s]),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      held <= tag;
    end

    assign tag_stamp[s] = held.stamp;

    always_comb begin
      view = held;
      view.valid = tag_valid[s];
    end

    assign tags[s] = view;
  end

  assign slot_free = ~tag_valid;

  // age scan, one slot a cycle; now is taken a cycle late, which delays an age by one cycle
  stamp_t               now_seen;
  logic [SLOT_BITS-1:0] scan_slot;
  logic [SLOT_BITS-1:0] sample_slot;
  logic                 sample_live;
  stamp_t               sample_stamp;
  logic [SLOT_BITS-1:0] age_slot;
  logic                 age_live;
  logic [23:0]          age;
  logic                 age_hit;
  logic [SLOTS-1:0]     age_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      sample_live <= 1'b0;
      age_live <= 1'b0;
    end else if (!path_rst_n) begin
      scan_slot <= '0;
      sample_live <= 1'b0;
      age_live <= 1'b0;
    end else begin
      scan_slot <= scan_slot + 1'b1;
      sample_live <= tag_valid[scan_slot];
      age_live <= sample_live && !tag_load[sample_slot];
    end
  end

  always_ff @(posedge clk) begin
    now_seen <= now;
    sample_slot <= scan_slot;
    sample_stamp <= tag_stamp[scan_slot];
    age_slot <= sample_slot;
    age <= now_seen - sample_stamp;
  end

  assign age_hit = age_live && age >= loss_timeout;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      age_set[s] = age_hit && age_slot == SLOT_BITS'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '0;
    end else if (!path_rst_n) begin
      aged <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tag_load[s] || free[s]) begin
          aged[s] <= 1'b0;
        end else if (age_set[s] && tag_valid[s]) begin
          aged[s] <= 1'b1;
        end
      end
    end
  end

  // the filter writes a tag only into a free slot
  // Checked at the falling edge, after the first rising edge has applied a
  // reset that is low from time zero in simulation. The filter shares the path
  // reset and holds tag_wr low through it.
  always_ff @(negedge clk) begin
    if (tag_wr) begin
      assert (!tag_valid[tag_slot]);
    end
  end

endmodule
