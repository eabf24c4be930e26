module oc_depacketizer
  import oc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            format,

  input  play_head_t            play_head,
  input  play_word_t            play_word,

  input  logic                  alloc_valid,
  input  line_t                 alloc_line,
  input  logic                  alloc_two,
  input  logic                  alloc_new,
  input  logic [1:0]            alloc_slot,
  input  logic [1:0]            alloc_slot2,
  output logic                  alloc_pop,

  output logic [1:0][2:0]       wr_pixels,
  output logic [1:0][59:0]      wr_data,
  output logic [1:0][1:0]       wr_lo_slot,
  output logic [1:0][8:0]       wr_lo_row,
  output logic [1:0][1:0]       wr_hi_slot,
  output logic [1:0][8:0]       wr_hi_row,
  output logic [1:0]            wr_done
);

  // format
  logic        narrow;
  logic [11:0] width;

  assign narrow = (format == FORMAT_720P);
  assign width = narrow ? 12'd1280 : 12'd1920;

  // packet state
  logic        active;
  logic        open;
  logic        second;
  logic        two;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic        flip;
  logic [11:0] left;
  logic [2:0]  used;
  logic [2:0]  pos6;
  logic [8:0]  even_base;
  logic [8:0]  odd_base;
  logic        even_step;
  logic        odd_step;
  logic [2:0]  phase;
  logic [15:0] tail;

  // packet start
  logic start;
  logic accept;
  logic live;

  assign start = play_word.valid && play_word.first;
  assign accept = start && !play_head.discard && alloc_valid
                  && alloc_line == play_head.line && alloc_two == play_head.two_rows;
  assign live = play_word.valid && (start ? accept : active);
  assign alloc_pop = accept;

  // the header check makes a first row of two end at the active width, so the
  // split is found from the pixel count and the byte lengths go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] unused_length;
  assign unused_length = {play_head.length, play_head.length2};
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] add_mod3(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // 4 is 1 modulo 3, so the base-4 digits add up to the residue
  function automatic logic [1:0] mod3(logic [9:0] value);
    logic [1:0] digit [5];
    for (int i = 0; i < 5; i++) begin
      digit[i] = (value[2*i +: 2] == 2'd3) ? 2'd0 : value[2*i +: 2];
    end
    return add_mod3(add_mod3(add_mod3(digit[0], digit[1]), add_mod3(digit[2], digit[3])), digit[4]);
  endfunction

  // pixels completed by this word
  logic [4:0] stream_units;
  logic [2:0] avail;

  assign stream_units = 5'(phase) + 5'({play_word.bytes, 1'b0});
  assign avail = 3'(stream_units / 5'd5);

  // first word, from the header
  logic [11:0] offset;
  logic [9:0]  offset_half;
  logic [1:0]  offset_mod3;
  logic        head_beyond;
  logic        head_ends;
  logic [11:0] head_left;
  logic [2:0]  head_low;
  logic [8:0]  head_odd;
  logic        head_even_step;

  assign offset = {1'b0, play_head.offset};
  assign offset_half = offset[10:1];
  assign offset_mod3 = mod3(offset_half);
  assign head_beyond = (offset >= width);
  assign head_left = head_beyond ? 12'd0 : width - offset;
  assign head_low = head_beyond ? 3'd0 : 3'd0 - offset[2:0];
  assign head_odd = 9'(offset_half / 10'd3);
  assign head_even_step = (offset_mod3 == 2'd2) || (offset_mod3 == 2'd1 && offset[0]);

  always_comb begin
    head_ends = head_beyond;
    for (int n = 1; n < 4; n++) begin
      if (avail == 3'(n) && offset >= width - 12'(n)) begin
        head_ends = 1'b1;
      end
    end
  end

  // context of this word; the pixels left in the row are left - used
  logic        c_open;
  logic        c_second;
  logic        c_two;
  logic [1:0]  c_slot;
  logic [1:0]  c_slot_next;
  logic        c_flip;
  logic [11:0] c_left;
  logic [2:0]  c_used;
  logic        c_ends;
  logic [2:0]  c_low;
  logic        c_some;
  logic [2:0]  c_pos6;
  logic [8:0]  c_even;
  logic [8:0]  c_odd;

  always_comb begin
    if (start) begin
      c_open = alloc_new || open;
      c_second = 1'b0;
      c_two = alloc_two;
      c_slot = alloc_slot;
      c_slot_next = alloc_slot2;
      c_flip = narrow && play_head.line[0];
      c_left = head_left;
      c_used = 3'd0;
      c_ends = head_ends;
      c_low = head_low;
      c_some = !head_beyond;
      c_pos6 = {offset_mod3, offset[0]};
      c_even = head_odd + 9'(head_even_step);
      c_odd = head_odd;
    end else begin
      c_open = open;
      c_second = second;
      c_two = two;
      c_slot = slot;
      c_slot_next = slot_next;
      c_flip = flip;
      c_left = left;
      c_used = used;
      c_ends = (left <= 12'(used) + 12'(avail));
      c_low = left[2:0] - used;
      c_some = (left != 12'(used));
      c_pos6 = pos6;
      c_even = even_base + 9'(even_step);
      c_odd = odd_base + 9'(odd_step);
    end
  end

  logic       split;
  logic [2:0] count_a;
  logic [2:0] count_b;
  logic       row_end;
  logic       flip_b;

  assign split = c_ends && c_two && !c_second;
  assign count_a = c_ends ? c_low : avail;
  assign count_b = split ? avail - c_low : 3'd0;
  assign row_end = live && c_ends && c_some;

  // a 720p row ends in word 426, which is even like the next row's word 0, so odd
  // 720p rows swap the pairs
  assign flip_b = c_flip ^ narrow;

  // unpack: the stream carries C then Y, the word stores {Y, C}
  logic [79:0] stream;
  logic [79:0] aligned;
  logic [3:0][19:0] pixel;

  assign stream = {tail, play_word.data};
  assign aligned = stream << (5'd16 - {phase, 2'b00});

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    assign pixel[j] = {aligned[69 - 20*j -: 10], aligned[79 - 20*j -: 10]};
  end

  // route pixels to the even and odd pairs
  logic [1:0][2:0]  d_pixels;
  logic [1:0][59:0] d_data;
  logic [1:0][1:0]  d_lo_slot;
  logic [1:0][8:0]  d_lo_row;
  logic [1:0][1:0]  d_hi_slot;
  logic [1:0][8:0]  d_hi_row;
  logic [1:0]       overlap;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic       parity;
    logic [8:0] row_a;
    logic [2:0] from_a;
    logic [2:0] from_b;

    assign parity = 1'(lane) ^ c_flip;
    assign row_a = parity ? c_odd : c_even;

    for (genvar s = 0; s < 3; s++) begin : g_field
      logic [3:0] sum;
      logic [3:0] index_a;
      logic [1:0] index_b;

      assign sum = 4'(s) + (parity ? 4'd9 : 4'd6) - 4'(c_pos6);
      assign index_a = (sum >= 4'd6) ? sum - 4'd6 : sum;
      assign index_b = c_low[1:0] + 2'(s);
      assign from_a[s] = live && index_a <= 4'd3 && index_a < 4'(count_a);
      assign from_b[s] = live && split && (1'(lane) == flip_b) && 3'(s) < count_b;
      assign d_pixels[lane][s] = from_a[s] || from_b[s];
      assign d_data[lane][20*s +: 20] = pixel[from_a[s] ? index_a[1:0] : index_b];
    end

    // at a 720p row change the lo and hi macros of one pair can take different rows
    assign d_lo_slot[lane] = from_b[0] ? c_slot_next : c_slot;
    assign d_lo_row[lane] = from_b[0] ? 9'd0 : row_a;
    assign d_hi_slot[lane] = (from_b[1] || from_b[2]) ? c_slot_next : c_slot;
    assign d_hi_row[lane] = (from_b[1] || from_b[2]) ? 9'd0 : row_a;
    assign overlap[lane] = ((from_a & from_b) != 3'd0);
  end

  // completed rows
  logic       done_prev;
  logic       done_row;
  logic       next_open;

  assign done_prev = accept && alloc_new && open;
  assign done_row = row_end && c_open;

  always_comb begin
    next_open = live ? c_open : open;
    if (row_end) begin
      next_open = 1'b0;
    end
    if (live && split) begin
      next_open = 1'b1;
    end
  end

  // edge-4 registers
  logic gclk;

  oc_clock_gate u_gate (
    .clk         (clk),
    .enable      (play_word.valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    wr_data <= d_data;
    wr_lo_slot <= d_lo_slot;
    wr_lo_row <= d_lo_row;
    wr_hi_slot <= d_hi_slot;
    wr_hi_row <= d_hi_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pixels <= '0;
      wr_done <= 2'd0;
      open <= 1'b0;
    end else begin
      wr_pixels <= d_pixels;
      wr_done <= {done_prev && done_row, done_prev ^ done_row};
      open <= next_open;
    end
  end

  // next word
  logic [3:0] odd_sum;
  logic [3:0] even_sum;
  logic       odd_wrap;
  logic       even_wrap;

  assign odd_sum = 4'(c_pos6) + 4'(count_a);
  assign even_sum = ((c_pos6 >= 3'd3) ? 4'(c_pos6) - 4'd3 : 4'(c_pos6) + 4'd3) + 4'(count_a);
  assign odd_wrap = (odd_sum >= 4'd6);
  assign even_wrap = (even_sum >= 4'd6);

  // the phase returns to 0 with every last word, so a packet always starts at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 3'd0;
    end else if (play_word.valid) begin
      active <= live && !play_word.last;
      phase <= (play_word.last || phase == 3'd4) ? 3'd0 : phase + 3'd1;
      assert (play_word.last || play_word.bytes == 4'd8);
      assert (!play_word.first || phase == 3'd0);
      assert (overlap == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      tail <= play_word.data[15:0];
      two <= c_two;
      slot_next <= c_slot_next;
      if (split) begin
        second <= 1'b1;
        slot <= c_slot_next;
        flip <= flip_b;
        left <= width;
        used <= count_b;
        pos6 <= count_b;
        even_base <= 9'd0;
        even_step <= (count_b == 3'd3);
        odd_base <= 9'd0;
        odd_step <= 1'b0;
      end else begin
        second <= c_second;
        slot <= c_slot;
        flip <= c_flip;
        left <= c_left - 12'(c_used);
        used <= count_a;
        pos6 <= 3'(odd_wrap ? odd_sum - 4'd6 : odd_sum);
        even_base <= c_even;
        even_step <= even_wrap;
        odd_base <= c_odd;
        odd_step <= odd_wrap;
      end
    end
  end

endmodule
