module oc_line_buffer
  import oc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             path_rst_n,
  input  logic             scan_en,

  input  line_t            lb_query_line,
  input  logic             lb_query_two,
  input  logic             lb_alloc,
  output logic             lb_room,

  output logic             alloc_valid,
  output line_t            alloc_line,
  output logic             alloc_two,
  output logic             alloc_new,
  output logic [1:0]       alloc_slot,
  output logic [1:0]       alloc_slot2,
  input  logic             alloc_pop,

  input  logic [1:0][2:0]  wr_pixels,
  input  logic [1:0][59:0] wr_data,
  input  logic [1:0][1:0]  wr_lo_slot,
  input  logic [1:0][8:0]  wr_lo_row,
  input  logic [1:0][1:0]  wr_hi_slot,
  input  logic [1:0][8:0]  wr_hi_row,
  input  logic [1:0]       wr_done,

  output logic [2:0]       completed,
  output line_t [2:0]      slot_line,
  input  logic [2:0]       released,

  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             rd_en,
  input  logic             rd_pair,
  input  logic [1:0]       rd_slot,
  input  logic [8:0]       rd_row,
  output logic [59:0]      rd_data
);

  function automatic logic [2:0] johnson_step(logic [2:0] count);
    return {count[1:0], !count[2]};
  endfunction

  function automatic logic [1:0] slot_step(logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // a slot holds 320 rows of each pair
  function automatic logic [9:0] macro_address(logic [1:0] slot, logic [8:0] row);
    return 10'(row) + ((slot == 2'd2) ? 10'd640 : (slot == 2'd1) ? 10'd320 : 10'd0);
  endfunction

  // releases seen by the core
  // Only rst_n clears the synchronizer. The raster holds its count at 0 through
  // a video reset, which outlasts the two stages.
  logic [2:0] released_sync;
  logic [2:0] released_seen;
  logic       release_step;

  oc_sync #(
    .WIDTH (3)
  ) u_released_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (released),
    .q     (released_sync)
  );

  assign release_step = (released_sync != released_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_seen <= 3'd0;
    end else if (!path_rst_n) begin
      released_seen <= 3'd0;
    end else if (release_step) begin
      released_seen <= johnson_step(released_seen);
    end
  end

  // slot allocation
  logic       ready;
  logic [1:0] used;
  logic [1:0] next_slot;
  line_t      newest_line;
  logic [1:0] newest_slot;
  logic       cont;
  logic [1:0] need;
  logic [1:0] queued;

  logic       room_cont;
  logic       room_fresh;

  assign newest_slot = (next_slot == 2'd0) ? 2'd2 : next_slot - 2'd1;
  assign cont = (used != 2'd0) && (lb_query_line == newest_line);
  assign need = 2'(!cont) + 2'(lb_query_two);

  // the room for both outcomes is ready before the line compare ends
  assign room_cont = ready && (queued != 2'd2) && (2'(lb_query_two) <= 2'd3 - used);
  assign room_fresh = ready && (queued != 2'd2) && (2'd1 + 2'(lb_query_two) <= 2'd3 - used);
  assign lb_room = cont ? room_cont : room_fresh;

  logic [1:0] slot_a;
  logic [1:0] slot_b;
  line_t      line_b;

  assign slot_a = cont ? newest_slot : next_slot;
  assign slot_b = cont ? next_slot : slot_step(next_slot);
  assign line_b = lb_query_line + 11'd1;

  // lb_alloc arrives late, so it only selects between finished values
  logic [1:0] used_kept;
  logic [1:0] used_taken;
  logic [1:0] slot_taken;

  assign used_kept = used - 2'(release_step);
  assign used_taken = used_kept + need;
  assign slot_taken = lb_query_two ? slot_step(slot_b) : slot_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      used <= 2'd0;
      next_slot <= 2'd0;
    end else if (!path_rst_n) begin
      ready <= 1'b0;
      used <= 2'd0;
      next_slot <= 2'd0;
    end else begin
      ready <= 1'b1;
      used <= lb_alloc ? used_taken : used_kept;
      if (lb_alloc) begin
        next_slot <= slot_taken;
      end
    end
  end

  // allocations waiting for their packet
  typedef struct packed {
    line_t      line;
    logic       two;
    logic       fresh;
    logic [1:0] slot;
    logic [1:0] slot2;
  } grant_t;

  grant_t     grant [2];
  line_t      grant_last [2];
  logic       grant_head;
  logic       grant_tail;
  logic       granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'd0;
      grant_head <= 1'b0;
      grant_tail <= 1'b0;
      granted <= 1'b0;
    end else if (!path_rst_n) begin
      queued <= 2'd0;
      grant_head <= 1'b0;
      grant_tail <= 1'b0;
      granted <= 1'b0;
    end else begin
      case ({lb_alloc, alloc_pop})
        2'b10:   queued <= queued + 2'd1;
        2'b01:   queued <= queued - 2'd1;
        default: queued <= queued;
      endcase
      if (lb_alloc) begin
        grant_tail <= !grant_tail;
      end
      if (alloc_pop) begin
        grant_head <= !grant_head;
      end
      granted <= lb_alloc;
    end
  end

  // The free entry at the tail takes the query in every cycle, and lb_alloc
  // only moves the tail, so the late lb_alloc drives few loads.
  always_ff @(posedge clk) begin
    if (queued != 2'd2) begin
      grant[grant_tail] <= {lb_query_line, lb_query_two, !cont, slot_a, slot_b};
      grant_last[grant_tail] <= lb_query_two ? line_b : lb_query_line;
    end
  end

  // The newest record stands behind the tail until the next allocation, so it
  // also gives the newest row for the continuation test. The line indices are
  // taken from it a cycle after the allocation, because the raster reads a
  // slot only once its row is complete, many cycles later.
  grant_t newest;

  assign newest = grant[!grant_tail];
  assign newest_line = grant_last[!grant_tail];

  always_ff @(posedge clk) begin
    if (granted) begin
      if (newest.fresh) begin
        slot_line[newest.slot] <= newest.line;
      end
      if (newest.two) begin
        slot_line[newest.slot2] <= newest_line;
      end
    end
  end

  grant_t head;

  assign head = grant[grant_head];
  assign alloc_valid = (queued != 2'd0);
  assign alloc_line = head.line;
  assign alloc_two = head.two;
  assign alloc_new = head.fresh;
  assign alloc_slot = head.slot;
  assign alloc_slot2 = head.slot2;

  // completed rows, one Johnson step a cycle, never ahead of the write
  logic [1:0] pending;
  logic       complete_step;

  assign complete_step = (pending != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
      completed <= 3'd0;
    end else if (!path_rst_n) begin
      pending <= 2'd0;
      completed <= 3'd0;
    end else begin
      pending <= pending + 2'(wr_done[0]) + 2'(wr_done[1]) - 2'(complete_step);
      if (complete_step) begin
        completed <= johnson_step(completed);
      end
    end
  end

  // allocation and completion checks
  // Checked at the falling edge, after the first rising edge has applied a
  // reset that is low from time zero in simulation.
  always_ff @(negedge clk) begin
    if (rst_n) begin
      assert (!lb_alloc || lb_room);
      assert (!alloc_pop || queued != 2'd0);
      assert (3'(pending) + 3'(wr_done[0]) + 3'(wr_done[1]) <= 3'd3);
    end
  end

  // port A registers, edge 5
  logic        even_gclk;
  logic        even_lo_men;
  logic        even_hi_men;
  logic [9:0]  even_lo_addr;
  logic [9:0]  even_hi_addr;
  logic [31:0] even_lo_din;
  logic [27:0] even_hi_din;
  logic [2:0]  even_pixels;

  oc_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (wr_pixels[0] != 3'd0),
    .test_enable (scan_en),
    .gclk        (even_gclk)
  );

  always_ff @(posedge even_gclk) begin
    even_lo_addr <= macro_address(wr_lo_slot[0], wr_lo_row[0]);
    even_hi_addr <= macro_address(wr_hi_slot[0], wr_hi_row[0]);
    even_lo_din <= wr_data[0][31:0];
    even_hi_din <= wr_data[0][59:32];
    even_pixels <= wr_pixels[0];
  end

  logic        odd_gclk;
  logic        odd_lo_men;
  logic        odd_hi_men;
  logic [9:0]  odd_lo_addr;
  logic [9:0]  odd_hi_addr;
  logic [31:0] odd_lo_din;
  logic [27:0] odd_hi_din;
  logic [2:0]  odd_pixels;

  oc_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (wr_pixels[1] != 3'd0),
    .test_enable (scan_en),
    .gclk        (odd_gclk)
  );

  always_ff @(posedge odd_gclk) begin
    odd_lo_addr <= macro_address(wr_lo_slot[1], wr_lo_row[1]);
    odd_hi_addr <= macro_address(wr_hi_slot[1], wr_hi_row[1]);
    odd_lo_din <= wr_data[1][31:0];
    odd_hi_din <= wr_data[1][59:32];
    odd_pixels <= wr_pixels[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_lo_men <= 1'b0;
      even_hi_men <= 1'b0;
      odd_lo_men <= 1'b0;
      odd_hi_men <= 1'b0;
    end else if (!path_rst_n) begin
      even_lo_men <= 1'b0;
      even_hi_men <= 1'b0;
      odd_lo_men <= 1'b0;
      odd_hi_men <= 1'b0;
    end else begin
      even_lo_men <= (wr_pixels[0][1:0] != 2'd0);
      even_hi_men <= (wr_pixels[0][2:1] != 2'd0);
      odd_lo_men <= (wr_pixels[1][1:0] != 2'd0);
      odd_hi_men <= (wr_pixels[1][2:1] != 2'd0);
    end
  end

  // port B registers at the macro pins, pixel clock
  logic [1:0]      rd_men;
  logic [1:0][9:0] rd_addr;
  logic            rd_odd;

  for (genvar pair = 0; pair < 2; pair++) begin : g_port_b
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        rd_men[pair] <= 1'b0;
      end else begin
        rd_men[pair] <= rd_en && (rd_pair == 1'(pair));
      end
    end

    always_ff @(posedge pix_clk) begin
      if (rd_en && rd_pair == 1'(pair)) begin
        rd_addr[pair] <= macro_address(rd_slot, rd_row);
      end
    end
  end

  // the data select follows the pair that the macros sample at this edge
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      rd_odd <= 1'b0;
    end else if (rd_men != 2'b00) begin
      rd_odd <= rd_men[1];
    end
  end

  // macros
  logic [1:0][31:0] lo_dout;
  logic [1:0][31:0] hi_dout;

  oc_sram_2p u_sram_even_lo (
    .a_clk  (clk),
    .a_men  (even_lo_men),
    .a_addr (even_lo_addr),
    .a_din  (even_lo_din),
    .a_bm   ({{12{even_pixels[1]}}, {20{even_pixels[0]}}}),
    .b_clk  (pix_clk),
    .b_men  (rd_men[0]),
    .b_addr (rd_addr[0]),
    .b_dout (lo_dout[0])
  );

  oc_sram_2p u_sram_even_hi (
    .a_clk  (clk),
    .a_men  (even_hi_men),
    .a_addr (even_hi_addr),
    .a_din  ({4'd0, even_hi_din}),
    .a_bm   ({4'd0, {20{even_pixels[2]}}, {8{even_pixels[1]}}}),
    .b_clk  (pix_clk),
    .b_men  (rd_men[0]),
    .b_addr (rd_addr[0]),
    .b_dout (hi_dout[0])
  );

  oc_sram_2p u_sram_odd_lo (
    .a_clk  (clk),
    .a_men  (odd_lo_men),
    .a_addr (odd_lo_addr),
    .a_din  (odd_lo_din),
    .a_bm   ({{12{odd_pixels[1]}}, {20{odd_pixels[0]}}}),
    .b_clk  (pix_clk),
    .b_men  (rd_men[1]),
    .b_addr (rd_addr[1]),
    .b_dout (lo_dout[1])
  );

  oc_sram_2p u_sram_odd_hi (
    .a_clk  (clk),
    .a_men  (odd_hi_men),
    .a_addr (odd_hi_addr),
    .a_din  ({4'd0, odd_hi_din}),
    .a_bm   ({4'd0, {20{odd_pixels[2]}}, {8{odd_pixels[1]}}}),
    .b_clk  (pix_clk),
    .b_men  (rd_men[1]),
    .b_addr (rd_addr[1]),
    .b_dout (hi_dout[1])
  );

  // bits 63:60 of a word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_dout;
  assign unused_dout = {hi_dout[1][31:28], hi_dout[0][31:28]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign rd_data = rd_odd ? {hi_dout[1][27:0], lo_dout[1]} : {hi_dout[0][27:0], lo_dout[0]};

endmodule
