module oc_depacketizer
  import oc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  path_rst_n,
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

  // residues modulo 3, one-hot {2, 1, 0}
  function automatic logic [2:0] residue_add(logic [2:0] a, logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  function automatic logic [2:0] residue_double(logic [2:0] a);
    return {a[1], a[2], a[0]};
  endfunction

  // residue of a 6-bit value as a table
  function automatic logic [2:0] residue_of_six(logic [5:0] value);
    logic [2:0] hot;
    hot = '0;
    for (int v = 0; v < 64; v++) begin
      hot[v % 3] = hot[v % 3] | (value == 6'(v));
    end
    return hot;
  endfunction

  // 64 is 1 modulo 3, so the residues of the two halves add up
  function automatic logic [2:0] residue(logic [11:0] value);
    return residue_add(residue_of_six(value[11:6]), residue_of_six(value[5:0]));
  endfunction

  // Division by 3 from the residues of every upper part of the value. The
  // residues are formed as a parallel prefix, so the depth grows with the
  // logarithm of the width.
  function automatic logic [8:0] third(logic [10:0] value);
    logic [2:0] part [11];
    logic [2:0] wider [11];
    logic [8:0] quotient;
    for (int i = 0; i < 11; i++) begin
      part[i] = value[i] ? 3'b010 : 3'b001;
    end
    for (int span = 1; span < 11; span = span * 2) begin
      for (int i = 0; i < 11; i++) begin
        if (i + span < 11) begin
          wider[i] = residue_add((span == 1) ? residue_double(part[i + span]) : part[i + span], part[i]);
        end else begin
          wider[i] = part[i];
        end
      end
      part = wider;
    end
    for (int i = 0; i < 9; i++) begin
      quotient[i] = part[i + 1][2] | (part[i + 1][1] & value[i]);
    end
    return quotient;
  endfunction

  // Position in a pair row after count more pixels, and whether the odd and
  // even words of the next write move to the next pair row. It only matters
  // while the row goes on, so count is always a full word.
  function automatic logic [4:0] advance(logic [2:0] pos, logic [2:0] count);
    logic [3:0] odd_sum;
    logic [3:0] even_sum;
    odd_sum = 4'(pos) + 4'(count);
    even_sum = ((pos >= 3'd3) ? 4'(pos) - 4'd3 : 4'(pos) + 4'd3) + 4'(count);
    return {(odd_sum >= 4'd6) ? 3'(odd_sum - 4'd6) : 3'(odd_sum), odd_sum >= 4'd6, even_sum >= 4'd6};
  endfunction

  // Pixel k of a full word goes to field s of a pair when the word starts at
  // position s - k of the pair row, counted from this pair's word, and the row
  // has room for it. Past the row end the second row takes pixels from its
  // position 0 in pair flip_b. The result is {open row, second row, pixel}.
  function automatic logic [3:0] plan(logic [2:0] pos, logic parity, logic [4:0] at_most,
                                      logic [1:0] left_low, logic second_ok, logic four, int s);
    logic [3:0] hit;
    logic [6:0] full_above;
    logic [4:0] left_is;
    logic       from_a;
    logic       from_b;
    logic [1:0] pixel;
    for (int k = 0; k < 4; k++) begin
      hit[k] = (pos == (parity ? 3'((9 + s - k) % 6) : 3'((6 + s - k) % 6)));
    end
    full_above = {3'b000, four, 3'b111};
    left_is = at_most & ~{at_most[3:0], 1'b0};
    from_a = (hit & full_above[3:0] & ~at_most[3:0]) != 4'd0;
    from_b = second_ok && ((left_is & full_above[s +: 5]) != 5'd0);
    pixel = from_a ? {hit[3] | hit[2], hit[3] | hit[1]} : left_low + 2'(s);
    return {from_a, from_b, pixel};
  endfunction

  // The format changes only while the video side is in reset, so a local copy
  // keeps the register file's long wire off the header logic.
  logic        narrow;
  logic        wide;
  logic [11:0] width;

  // wide is the complement, kept apart for the header tests to halve the load
  always_ff @(posedge clk) begin
    narrow <= (format == FORMAT_720P);
    wide <= (format != FORMAT_720P);
  end

  assign width = narrow ? 12'd1280 : 12'd1920;

  // The line buffer queues a record at the commit, several cycles before the
  // packet's first word, and a pop moves on to the next record only three or
  // more cycles before the next first word. A local copy of the record keeps
  // the long wires from the line buffer off the header logic.
  logic       record_valid;
  line_t      record_line;
  logic       record_two;
  logic       record_new;
  logic [1:0] record_slot;
  logic [1:0] record_slot2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (!path_rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_line <= alloc_line;
    record_two <= alloc_two;
    record_new <= alloc_new;
    record_slot <= alloc_slot;
    record_slot2 <= alloc_slot2;
  end

  // Every packet ends with a last word, so a first word is known a cycle ahead.
  // The wide selects below take that registered flag, and only the accept
  // logic waits for the first bit itself. After a video reset the rest of a
  // packet can arrive while due is set, but nothing is live then.
  logic due;

  // packet start
  logic start;
  logic accept;
  logic live;
  logic active;

  assign start = play_word.valid && play_word.first;
  assign accept = start && !play_head.discard && record_valid
                  && record_line == play_head.line && record_two == play_head.two_rows;
  assign live = play_word.valid && (start ? accept : active);
  assign alloc_pop = accept;

  // the header check makes a first row of two end at the active width, so the
  // split is found from the pixel count and the byte lengths go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] unused_length;
  assign unused_length = {play_head.length, play_head.length2};
  /* verilator lint_on UNUSEDSIGNAL */

  // pixels that this word completes, as flags for more than k
  logic [2:0] phase;
  logic [4:0] phase_hot;
  logic [2:0] phase_next;
  logic [4:0] stream_units;
  logic [2:0] avail_full;
  logic [5:0] avail_above;

  assign stream_units = 5'(phase) + 5'({play_word.bytes, 1'b0});
  assign avail_full = (phase == 3'd4) ? 3'd4 : 3'd3;
  assign phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      avail_above[k] = (6'(stream_units) >= 6'(5 * (k + 1)));
    end
  end

  // Only the last word of a packet can be short, and nothing follows it, so
  // the data, rows and next context are planned for a full word. The pixel
  // mask, row ends and open row follow the word as it is.

  // A first word is planned from the header alone, and the word after it from
  // the context that the first word left. Every later word takes a plan
  // registered with the word before. The plans meet in a select at the
  // registers, so the header logic stays off the plan registers.

  // first word, phase 0, at most 3 pixels
  logic [11:0] offset;
  logic [2:0]  offset_residue;
  logic [1:0]  offset_half_mod3;
  logic [2:0]  head_pos;
  logic [3:0]  head_at_most;
  logic [4:0]  head_rest_at_most;
  logic [2:0]  head_low;
  logic        head_flip;
  logic        head_flip_b;
  logic [8:0]  head_odd;
  logic [8:0]  head_even;
  logic [11:0] head_rest;

  assign offset = {1'b0, play_head.offset};
  assign offset_residue = residue(offset);
  assign offset_half_mod3 = offset[0] ? {offset_residue[2], offset_residue[0]} : {offset_residue[1], offset_residue[2]};
  assign head_pos = {offset_half_mod3, offset[0]};
  assign head_low = head_at_most[0] ? 3'd0 : 3'd0 - offset[2:0];
  assign head_flip = !wide && play_head.line[0];
  assign head_flip_b = head_flip ^ !wide;
  assign head_odd = third(11'(offset[10:1]));
  assign head_even = third(11'(offset[10:1]) + 11'd1 + 11'(offset[0]));
  assign head_rest = wide ? 12'd1917 - offset : 12'd1277 - offset;

  // The row has at most n pixels left when the offset is at least the width
  // less n. The width is a multiple of 8, so the test splits at bit 3.
  logic       head_past;
  logic       head_last_eight;
  logic [7:0] head_near;

  assign head_past = wide ? (offset[10:3] >= 8'd240) : (offset[10:3] >= 8'd160);
  assign head_last_eight = wide ? (offset[10:3] == 8'd239) : (offset[10:3] == 8'd159);

  always_comb begin
    head_near[0] = head_past;
    for (int n = 1; n < 8; n++) begin
      head_near[n] = head_past || (head_last_eight && offset[2:0] >= 3'(8 - n));
    end
  end

  assign head_at_most = head_near[3:0];
  assign head_rest_at_most = head_near[7:3];

  logic       head_ends;
  logic       head_split;
  logic [2:0] head_count_b;
  logic [4:0] head_advance;
  logic [3:0] head_left_is;
  logic       head_ends_now;

  assign head_ends = head_at_most[3];
  assign head_split = head_ends && play_head.two_rows;
  assign head_count_b = head_split ? 3'd3 - head_low : 3'd0;
  assign head_advance = advance(head_pos, 3'd3);

  // the row ends in this word when its pixels left are no more than the word's
  assign head_left_is = head_at_most & ~{head_at_most[2:0], 1'b0};
  assign head_ends_now = head_at_most[0] || ((head_at_most[3:1] & avail_above[2:0]) != 3'd0);

  // later word, from the context
  logic [11:0]      left;
  logic [4:0]       at_most;
  logic [2:0]       pos;
  logic             flip;
  logic             second;
  logic             two;
  logic [1:0]       slot;
  logic [1:0]       slot_next;
  logic [8:0]       even_base;
  logic             fresh;
  logic [8:0]       odd_base;
  logic             even_step;
  logic             odd_step;
  logic             open;
  logic [1:0][2:0]  plan_a;
  logic [1:0][2:0]  plan_b;
  logic [1:0][2:0][3:0] plan_pixel;
  logic             after_first;

  logic       flip_b;
  logic [8:0] even_row;
  logic [8:0] odd_row;
  logic       ends;
  logic       split;
  logic [2:0] count_b;
  logic [4:0] later_advance;
  logic       ends_now;
  logic [4:0] rest_at_most;

  // a 720p row ends in word 426, which is even like the next row's word 0, so odd
  // 720p rows swap the pairs
  assign flip_b = flip ^ narrow;
  // a second row starts at pair row 0, marked by fresh rather than by clearing
  // the bases, to keep split off eighteen more loads
  assign even_row = (fresh ? 9'd0 : even_base) + 9'(even_step);
  assign odd_row = (fresh ? 9'd0 : odd_base) + 9'(odd_step);

  assign ends = at_most[avail_full];
  assign split = ends && two && !second;
  assign count_b = split ? avail_full - left[2:0] : 3'd0;
  assign later_advance = advance(pos, avail_full);
  assign ends_now = at_most[0] || ((at_most[4:1] & avail_above[3:0]) != 4'd0);

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      rest_at_most[n] = (left <= 12'(n) + 12'(avail_full));
    end
  end

  // context after a later word
  logic [11:0] later_left;
  logic [4:0]  later_at_most;
  logic [2:0]  later_pos;
  logic        later_flip;
  logic        later_second;

  always_comb begin
    later_second = second || split;
    later_flip = split ? flip_b : flip;
    if (split) begin
      later_left = width - 12'(count_b);
      later_at_most = '0;
      later_pos = count_b;
    end else begin
      later_left = ends ? 12'd0 : left - 12'(avail_full);
      later_at_most = ends ? '1 : rest_at_most;
      later_pos = later_advance[4:2];
    end
  end

  // context for the next word
  logic [11:0] n_left;
  logic [4:0]  n_at_most;
  logic [2:0]  n_pos;
  logic        n_flip;
  logic        n_second;
  logic        n_two;
  logic [1:0]  n_slot;
  logic [1:0]  n_slot_next;
  logic [8:0]  n_even_base;
  logic        n_even_step;
  logic [8:0]  n_odd_base;
  logic        n_odd_step;

  // A row that ends without a second one leaves nothing to write.
  always_comb begin
    if (due) begin
      n_two = play_head.two_rows;
      n_slot_next = record_slot2;
      n_second = head_split;
      n_slot = head_split ? record_slot2 : record_slot;
      n_flip = head_split ? head_flip_b : head_flip;
      if (head_split) begin
        n_left = width - 12'(head_count_b);
        n_at_most = '0;
        n_pos = head_count_b;
        n_even_base = head_even;
        n_even_step = (head_count_b == 3'd3);
        n_odd_base = head_odd;
        n_odd_step = 1'b0;
      end else begin
        n_left = head_ends ? 12'd0 : head_rest;
        n_at_most = head_ends ? '1 : head_rest_at_most;
        n_pos = head_advance[4:2];
        n_even_base = head_even;
        n_even_step = head_advance[0];
        n_odd_base = head_odd;
        n_odd_step = head_advance[1];
      end
    end else begin
      n_two = two;
      n_slot_next = slot_next;
      n_second = later_second;
      n_slot = split ? slot_next : slot;
      n_flip = later_flip;
      n_left = later_left;
      n_at_most = later_at_most;
      n_pos = later_pos;
      n_even_base = even_row;
      n_even_step = split ? (count_b == 3'd3) : later_advance[0];
      n_odd_base = odd_row;
      n_odd_step = split ? 1'b0 : later_advance[1];
    end
  end

  // unpack: the stream carries C then Y, the word stores {Y, C}
  logic [15:0]      tail;
  logic [79:0]      stream;
  logic [79:0]      aligned;
  logic [3:0][19:0] pixel;
  logic [2:0][19:0] head_pixel;

  assign stream = {tail, play_word.data};
  always_comb begin
    aligned = '0;
    for (int p = 0; p < 5; p++) begin
      aligned = aligned | ({80{phase_hot[p]}} & (stream << (16 - 4 * p)));
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    assign pixel[j] = {aligned[69 - 20*j -: 10], aligned[79 - 20*j -: 10]};
  end

  // a first word starts at phase 0
  for (genvar j = 0; j < 3; j++) begin : g_head_pixel
    assign head_pixel[j] = {play_word.data[53 - 20*j -: 10], play_word.data[63 - 20*j -: 10]};
  end

  // A first word holds pixels 0 to 2 of its row, so field s of the open row
  // takes pixel (s - offset) mod 3 in either pair.
  logic [2:0][19:0] head_turned;

  for (genvar s = 0; s < 3; s++) begin : g_head_turned
    always_comb begin
      head_turned[s] = '0;
      for (int r = 0; r < 3; r++) begin
        head_turned[s] = head_turned[s] | ({20{offset_residue[r]}} & head_pixel[(s + 3 - r) % 3]);
      end
    end
  end

  // route pixels to the even and odd pairs
  logic [1:0][2:0]  d_pixels;
  logic [1:0][59:0] d_data;
  logic [1:0][1:0]  d_lo_slot;
  logic [1:0][8:0]  d_lo_row;
  logic [1:0][1:0]  d_hi_slot;
  logic [1:0][8:0]  d_hi_row;
  logic [1:0][2:0]  n_plan_a;
  logic [1:0][2:0]  n_plan_b;
  logic [1:0][2:0][3:0] n_plan_pixel;
  logic [1:0]       overlap;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic       head_parity;
    logic [8:0] head_row;
    logic [2:0] head_b;
    logic [2:0] head_now_a;
    logic [2:0] head_now_b;
    logic [8:0] row;
    logic [2:0] from_b;
    logic [2:0] now_a;
    logic [2:0] now_b;

    // A pair that takes the second row in a first word holds no pixel of the
    // open row, and there pixel s + left lands in field s. In 1080 formats the
    // width is a multiple of 3, so that is the open row's pixel. In 720p it is
    // the one of the next field, and past the width it is pixel s.
    logic head_shift;
    logic head_straight;

    assign head_shift = !wide && play_head.two_rows && (1'(lane) == head_flip_b) && head_at_most[2];
    assign head_straight = play_head.two_rows && (1'(lane) == head_flip_b) && head_at_most[0];

    assign head_parity = 1'(lane) ^ head_flip;
    assign head_row = head_parity ? head_odd : head_even;
    assign row = (1'(lane) ^ flip) ? odd_row : even_row;

    for (genvar s = 0; s < 3; s++) begin : g_field
      logic [2:0]  head_hit;
      logic [3:0]  pick;
      logic [19:0] later_data;
      logic [19:0] head_data;
      logic [3:0]  next_plan;
      logic [3:0]  plan_on;
      logic [3:0]  plan_split;
      logic [3:0]  this_plan;
      logic        from_a;

      // a position modulo 6 is its residue modulo 3 together with its bit 0
      for (genvar k = 0; k < 3; k++) begin : g_head_hit
        localparam int AT_EVEN = (6 + s - k) % 6;
        localparam int AT_ODD = (9 + s - k) % 6;
        assign head_hit[k] = head_parity ? offset_residue[AT_ODD % 3] && offset[0] == 1'(AT_ODD % 2)
                                         : offset_residue[AT_EVEN % 3] && offset[0] == 1'(AT_EVEN % 2);
      end

      assign head_now_a[s] = live && ((head_hit & avail_above[2:0] & ~head_at_most[2:0]) != 3'd0);
      assign head_b[s] = play_head.two_rows && (1'(lane) == head_flip_b) && head_at_most[2 - s];
      assign head_now_b[s] = live && play_head.two_rows && (1'(lane) == head_flip_b)
                             && ((head_left_is & avail_above[s +: 4]) != 4'd0);
      always_comb begin
        if (head_straight) begin
          head_data = head_pixel[s];
        end else if (head_shift) begin
          head_data = head_turned[(s + 2) % 3];
        end else begin
          head_data = head_turned[s];
        end
      end

      // the packet's second word plans from the context, and its phase is 1
      assign this_plan = plan(pos, 1'(lane) ^ flip, at_most, left[1:0],
                              two && !second && (1'(lane) == flip_b), 1'b0, s);
      assign from_a = after_first ? this_plan[3] : plan_a[lane][s];
      assign from_b[s] = after_first ? this_plan[2] : plan_b[lane][s];
      assign pick = after_first ? 4'b0001 << this_plan[1:0] : plan_pixel[lane][s];
      assign now_a[s] = live && from_a && ((pick & avail_above[3:0]) != 4'd0);
      assign now_b[s] = live && from_b[s] && ((pick & avail_above[3:0]) != 4'd0);

      always_comb begin
        later_data = '0;
        for (int j = 0; j < 4; j++) begin
          later_data = later_data | ({20{pick[j]}} & pixel[j]);
        end
      end

      assign d_pixels[lane][s] = start ? (head_now_a[s] || head_now_b[s]) : (now_a[s] || now_b[s]);
      assign d_data[lane][20*s +: 20] = due ? head_data : later_data;

      // plan of the next word, both outcomes of a row end ready before split
      assign plan_on = plan(later_advance[4:2], 1'(lane) ^ flip, ends ? '1 : rest_at_most,
                            left[1:0] - avail_full[1:0], two && !second && (1'(lane) == flip_b),
                            phase_next == 3'd4, s);
      assign plan_split = plan(count_b, 1'(lane) ^ flip_b, '0, 2'(0 - count_b), 1'b0, phase_next == 3'd4, s);
      assign next_plan = split ? plan_split : plan_on;
      assign n_plan_a[lane][s] = next_plan[3];
      assign n_plan_b[lane][s] = next_plan[2];
      assign n_plan_pixel[lane][s] = 4'b0001 << next_plan[1:0];
    end

    // at a 720p row change the lo and hi macros of one pair can take different rows
    always_comb begin
      if (due) begin
        d_lo_slot[lane] = head_b[0] ? record_slot2 : record_slot;
        d_lo_row[lane] = head_b[0] ? 9'd0 : head_row;
        d_hi_slot[lane] = (head_b[1] || head_b[2]) ? record_slot2 : record_slot;
        d_hi_row[lane] = (head_b[1] || head_b[2]) ? 9'd0 : head_row;
      end else begin
        d_lo_slot[lane] = from_b[0] ? slot_next : slot;
        d_lo_row[lane] = from_b[0] ? 9'd0 : row;
        d_hi_slot[lane] = (from_b[1] || from_b[2]) ? slot_next : slot;
        d_hi_row[lane] = (from_b[1] || from_b[2]) ? 9'd0 : row;
      end
    end

    assign overlap[lane] = start ? ((head_now_a & head_now_b) != 3'd0) : ((now_a & now_b) != 3'd0);
  end

  // completed rows
  logic row_open;
  logic row_end;
  logic row_split;
  logic done_prev;
  logic done_row;
  logic next_open;

  assign row_open = start ? record_new || open : open;
  assign row_end = live && (start ? head_ends_now && !head_at_most[0] : ends_now && !at_most[0]);
  assign row_split = live && (start ? head_ends_now && play_head.two_rows : ends_now && two && !second);
  assign done_prev = accept && record_new && open;
  assign done_row = row_end && row_open;

  always_comb begin
    next_open = live ? row_open : open;
    if (row_end) begin
      next_open = 1'b0;
    end
    if (row_split) begin
      next_open = 1'b1;
    end
  end

  // edge-4 registers and the context share one clock gate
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
    end else if (!path_rst_n) begin
      wr_pixels <= '0;
      wr_done <= 2'd0;
      open <= 1'b0;
    end else begin
      wr_pixels <= d_pixels;
      wr_done <= {done_prev && done_row, done_prev ^ done_row};
      open <= next_open;
    end
  end

  // The phase returns to 0 with every last word, so a packet always starts at
  // 0. The shifter takes its own one-hot copy of the phase, so its wide fanout
  // stays off the control logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 3'd0;
      phase_hot <= 5'b00001;
      due <= 1'b1;
    end else if (!path_rst_n) begin
      active <= 1'b0;
      phase <= 3'd0;
      phase_hot <= 5'b00001;
      due <= 1'b1;
    end else if (play_word.valid) begin
      phase_hot <= play_word.last ? 5'b00001 : {phase_hot[3:0], phase_hot[4]};
      due <= play_word.last;
      active <= live && !play_word.last;
      phase <= play_word.last ? 3'd0 : phase_next;
    end
  end

  always_ff @(posedge gclk) begin
    after_first <= due;
  end

  // checked at the falling edge, after the first rising edge has applied a
  // reset that is low from time zero in simulation
  always_ff @(negedge clk) begin
    if (rst_n && play_word.valid) begin
      assert (play_word.last || play_word.bytes == 4'd8);
      assert (!play_word.first || due);
      assert (overlap == 2'd0);
    end
    if (rst_n && start) begin
      assert (record_valid == alloc_valid);
      assert (!alloc_valid || {record_line, record_two, record_new, record_slot, record_slot2}
                              == {alloc_line, alloc_two, alloc_new, alloc_slot, alloc_slot2});
    end
  end

  // the context is kept for every word, because only a live packet reads it
  always_ff @(posedge gclk) begin
    tail <= play_word.data[15:0];
    left <= n_left;
    at_most <= n_at_most;
    pos <= n_pos;
    flip <= n_flip;
    second <= n_second;
    two <= n_two;
    slot <= n_slot;
    slot_next <= n_slot_next;
    fresh <= due ? head_split : split;
    even_base <= n_even_base;
    even_step <= n_even_step;
    odd_base <= n_odd_base;
    odd_step <= n_odd_step;
    plan_a <= n_plan_a;
    plan_b <= n_plan_b;
    plan_pixel <= n_plan_pixel;
  end

endmodule
