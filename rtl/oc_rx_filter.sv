module oc_rx_filter
  import oc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 path_rst_n,

  input  logic                 in_valid,
  input  rx_word_t             in_word,
  output logic                 in_pop,

  input  logic [6:0]           payload_type,
  input  logic [31:0]          ssrc,
  input  logic                 ssrc_check,
  input  logic [1:0]           format,

  input  seq_t                 next_seq,
  input  logic                 synced,
  input  logic [SLOTS-1:0]     history,
  input  logic                 flush,
  input  stamp_t               now,
  input  logic                 tag_hold,

  input  logic                 other_active,
  output logic                 active,
  output logic                 restart,

  output logic                 wr_req,
  output logic [SLOT_BITS-1:0] wr_slot,
  output logic [WORD_BITS-1:0] wr_word,
  output logic [63:0]          wr_data,
  input  logic                 wr_grant,

  output logic                 tag_wr,
  output logic [SLOT_BITS-1:0] tag_slot,
  output tag_t                 tag,

  // only the sequence above the slot bits is read, slot_free stands for valid
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                 tags [SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]     slot_free,

  output logic                 ev_packet,
  output logic                 ev_pt_error,
  output logic                 ev_ssrc_error,
  output logic                 ev_header_error,
  output logic                 ev_oversize,
  output logic                 ev_overwrite,
  output logic                 ev_duplicate,
  output logic                 ev_late,
  output logic [DROP_BITS-1:0] ev_overflow
);

  localparam int COUNT_BITS = 12;
  localparam int SEQ_HIGH_BITS = 32 - SLOT_BITS;
  localparam int TIMER_BITS = $clog2(ACTIVE_CYCLES + 1);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    SNAPSHOT,
    DECIDE,
    WRITE_WORD0,
    WRITE_WORD1,
    BODY,
    CLOSE,
    FINISH,
    TAG,
    WRITE_WORD2,
    WRITE_WORD3,
    RESTART_WAIT
  } state_t;

  state_t state;

  // format limits
  logic        interlaced;
  logic [14:0] row_limit;
  logic [17:0] scaled_width;
  logic [15:0] length_limit;
  logic [12:0] length1;

  always_comb begin
    interlaced = 1'b0;
    row_limit = 15'd1080;
    scaled_width = 18'd9600;
    length_limit = 16'd4800;
    if (format == FORMAT_720P) begin
      row_limit = 15'd720;
      scaled_width = 18'd6400;
      length_limit = 16'd3200;
    end else if (format != FORMAT_1080P) begin
      interlaced = 1'b1;
      row_limit = 15'd540;
    end
  end

  // merge state, registered once at the filter
  seq_t                     next_seq_q;
  logic                     synced_q;
  logic                     flush_q;
  logic                     other_active_q;
  logic                     free_q;
  logic                     history_q;
  logic [SEQ_HIGH_BITS-1:0] tag_seq_q;
  seq_t                     seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      flush_q <= 1'b0;
      other_active_q <= 1'b0;
    end else if (!path_rst_n) begin
      synced_q <= 1'b0;
      flush_q <= 1'b0;
      other_active_q <= 1'b0;
    end else begin
      synced_q <= synced;
      flush_q <= flush;
      other_active_q <= other_active;
    end
  end

  logic [SEQ_HIGH_BITS-1:0] tag_high [SLOTS];

  // icarus 13 crashes on a field select of tags[i], so each entry is copied first
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      tag_t entry;
      /* verilator lint_on UNUSEDSIGNAL */
      entry = tags[i];
      tag_high[i] = entry.seq[31:SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    next_seq_q <= next_seq;
    free_q <= slot_free[seq[SLOT_BITS-1:0]];
    history_q <= history[seq[SLOT_BITS-1:0]];
    tag_seq_q <= tag_high[seq[SLOT_BITS-1:0]];
  end

  // input word fields
  logic [63:0] data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_beats;

  assign data = in_word.data;
  assign word_first = in_word.first;
  assign word_last = in_word.last;
  assign word_beats = in_word.beats;

  // pop decision
  logic [COUNT_BITS-1:0] word_count;
  logic                  writing;
  logic                  write_deferred;
  logic                  word3_last;
  logic                  flush_drop;
  logic                  write_enable;
  logic                  body_write;
  logic                  slot_full;
  logic                  truncated;
  logic                  take;
  logic                  spare_valid;

  assign write_enable = writing && !flush_drop;
  assign body_write = write_enable && !slot_full;

  // a first word inside a packet means the packet lost its end in the fifo
  assign truncated = in_valid && word_first && (state == HEADER || state == BODY);

  // the states that pop have flags of their own, so the pop fans out from three flops
  logic at_idle;
  logic at_header;
  logic at_body;

  assign take = in_valid && (at_idle || (!word_first && (at_header || (at_body && (!body_write || !spare_valid)))));

  assign in_pop = take;

  // window write queue
  logic [63:0]          held_word0;
  logic [63:0]          held_word1;
  logic [63:0]          held_word2;
  logic [63:0]          held_word3;
  logic                 push;
  logic [WORD_BITS-1:0] push_word;
  logic [63:0]          push_data;
  logic                 out_free;
  logic [SLOT_BITS-1:0] spare_slot;
  logic [WORD_BITS-1:0] spare_word;
  logic [63:0]          spare_data;

  always_comb begin
    push = 1'b0;
    push_data = data;
    push_word = word_count[WORD_BITS-1:0];
    case (state)
      WRITE_WORD0: begin
        push = write_enable && !spare_valid;
        push_data = held_word0;
        push_word = '0;
      end
      WRITE_WORD1: begin
        push = write_enable && !spare_valid;
        push_data = held_word1;
        push_word = WORD_BITS'(1);
      end
      WRITE_WORD2: begin
        push = write_enable && !spare_valid;
        push_data = held_word2;
        push_word = WORD_BITS'(2);
      end
      WRITE_WORD3: begin
        push = write_enable && !spare_valid;
        push_data = held_word3;
        push_word = WORD_BITS'(3);
      end
      BODY: begin
        push = take && body_write;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  // the grant only moves words between registers, so it never reaches the fifo pop
  assign out_free = !wr_req || wr_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!path_rst_n) begin
      wr_req <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        wr_req <= spare_valid || push;
      end

      if (out_free) begin
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      wr_slot <= spare_valid ? spare_slot : seq[SLOT_BITS-1:0];
      wr_word <= spare_valid ? spare_word : push_word;
      wr_data <= spare_valid ? spare_data : push_data;
    end

    if (!spare_valid) begin
      spare_slot <= seq[SLOT_BITS-1:0];
      spare_word <= push_word;
      spare_data <= push_data;
    end
  end

  // header checks
  logic [14:0] bytes_needed;
  logic [14:0] offset;
  logic [17:0] row_end;
  logic        check_offset;
  logic        two_rows;
  logic [10:0] line;
  logic        pt_bad;
  logic        ssrc_bad;
  logic        header_bad;
  logic [1:0]  last_beats;
  stamp_t      stamp;
  logic        word0_ok;
  logic        ssrc_mismatch;
  logic        length1_bad;
  logic        first_bad;
  logic        second_bad;
  logic        word3_bad;
  logic [14:0] next_row;
  logic [15:0] check_length;
  logic        check_divisible;

  function automatic logic divisible_by_five(logic [15:0] value);
    logic [5:0] nibble_sum;
    logic [4:0] folded;
    nibble_sum = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[15:12]);
    folded = 5'(nibble_sum[3:0]) + 5'(nibble_sum[5:4]);
    return folded == 5'd0 || folded == 5'd5 || folded == 5'd10 || folded == 5'd15;
  endfunction

  assign word0_ok = data[63:62] == 2'd2 && data[61:56] == 6'd0 && data[54:48] == payload_type;
  assign ssrc_mismatch = ssrc_check && word_beats != 2'd0 && data[63:32] != ssrc;

  // one divider serves the first length in word 1 and the second in word 2
  assign check_length = at_header ? data[15:0] : data[31:16];
  assign check_divisible = check_length != 16'd0 && divisible_by_five(check_length);

  assign length1_bad = !check_divisible;
  assign next_row = data[62:48] + 15'd1;
  assign first_bad = (!interlaced && data[63]) || data[62:48] >= row_limit || data[32];
  assign second_bad = !check_divisible
                   || data[31:16] > length_limit
                   || data[15] != data[63]
                   || data[14:0] != next_row
                   || data[14:0] >= row_limit;
  assign word3_bad = data[63:48] != 16'd0;

  logic pop_word0;
  logic pop_word1;
  logic pop_word2;
  logic pop_word3;

  assign pop_word0 = take && state == IDLE && word_first;
  assign pop_word1 = take && state == HEADER;
  assign pop_word2 = take && state == BODY && word_count == COUNT_BITS'(2);
  assign pop_word3 = take && state == BODY && word_count == COUNT_BITS'(3);

  // packets that the capture dropped ahead of this one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= '0;
    end else if (!path_rst_n) begin
      ev_overflow <= '0;
    end else if (pop_word0) begin
      ev_overflow <= in_word.dropped;
    end else begin
      ev_overflow <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_word0) begin
      held_word0 <= data;
      seq[15:0] <= data[47:32];
      stamp <= now;
      bytes_needed <= 15'd20;
    end

    if (pop_word1) begin
      held_word1 <= data;
      seq[31:16] <= data[31:16];
    end

    if (pop_word2 && write_deferred) begin
      held_word2 <= data;
    end

    if (pop_word3 && write_deferred) begin
      held_word3 <= data;
      word3_last <= word_last;
    end

    if (pop_word2) begin
      offset <= data[46:32];
      two_rows <= data[47];
      line <= 11'(data[62:48]) + ((interlaced && data[63]) ? 11'd540 : 11'd0);
      bytes_needed <= 15'd20 + 15'(length1) + (data[47] ? 15'(data[28:16]) + 15'd6 : 15'd0);
    end

    if (take) begin
      last_beats <= word_beats;
    end
  end

  // lengths above 8191 fail the row checks, so the byte count keeps only 13 bits of them
  assign length1 = held_word1[12:0];
  assign row_end = 18'(offset) + 18'({offset, 2'b00}) + 18'({held_word1[15:0], 1'b0});

  // the offset check runs a cycle after word 2 to keep the adder off the fifo read path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_offset <= 1'b0;
    end else if (!path_rst_n) begin
      check_offset <= 1'b0;
    end else begin
      check_offset <= pop_word2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_bad <= 1'b0;
      ssrc_bad <= 1'b0;
      header_bad <= 1'b0;
    end else if (!path_rst_n) begin
      pt_bad <= 1'b0;
      ssrc_bad <= 1'b0;
      header_bad <= 1'b0;
    end else begin
      if (pop_word0) begin
        pt_bad <= !word0_ok;
        ssrc_bad <= 1'b0;
        header_bad <= 1'b0;
      end

      if (pop_word1) begin
        ssrc_bad <= ssrc_mismatch;
        header_bad <= length1_bad;
      end

      if (pop_word2 && (first_bad || (data[47] && second_bad))) begin
        header_bad <= 1'b1;
      end

      if (check_offset && (two_rows ? row_end != scaled_width : row_end > scaled_width)) begin
        header_bad <= 1'b1;
      end

      if (pop_word3 && two_rows && word3_bad) begin
        header_bad <= 1'b1;
      end

      if (truncated) begin
        header_bad <= 1'b1;
      end
    end
  end

  // a packet cut by a full fifo is already in the capture's drop count
  logic cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (!path_rst_n) begin
      cut <= 1'b0;
    end else if (truncated) begin
      cut <= in_word.cut;
    end else if (pop_word0) begin
      cut <= 1'b0;
    end
  end

  // word count, with the slot limit kept as a flag to keep the compare off the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      slot_full <= 1'b0;
    end else if (!path_rst_n) begin
      word_count <= '0;
      slot_full <= 1'b0;
    end else begin
      if (pop_word0) begin
        word_count <= COUNT_BITS'(1);
        slot_full <= 1'b0;
      end else if (take && state != IDLE && word_count != '1) begin
        word_count <= word_count + 1'b1;
        if (word_count == COUNT_BITS'(SLOT_WORDS - 1)) begin
          slot_full <= 1'b1;
        end
      end
    end
  end

  // classification
  seq_t                     distance;
  logic                     in_range;
  logic                     behind;
  logic                     snap_synced;
  logic                     snap_free;
  logic                     snap_history;
  logic                     snap_holds;
  logic                     snap_run;
  logic                     class_accept;
  logic                     class_duplicate;
  logic                     class_overwrite;
  logic                     class_out;
  logic                     class_range;
  logic                     restart_armed;
  logic [2:0]               run_count;
  logic [2:0]               run_next;
  seq_t                     run_last;

  // the subtract gets a cycle of its own, and the decide and finish states compare its result
  always_ff @(posedge clk) begin
    distance <= seq - next_seq_q;
  end

  assign in_range = distance < seq_t'(2 * SLOTS);
  assign behind = distance >= seq_t'(-SLOTS);

  always_ff @(posedge clk) begin
    if (state == SNAPSHOT) begin
      snap_synced <= synced_q;
      snap_free <= free_q;
      snap_history <= history_q;
      snap_holds <= tag_seq_q == seq[31:SLOT_BITS];
      snap_run <= seq == run_last + 32'd1;
    end
  end

  logic decide_out;
  logic decide_restart;
  logic decide_write;
  logic decide_defer;
  logic restart_settled;

  assign decide_out = snap_synced && !in_range && !behind;
  assign run_next = (run_count != 3'd0 && snap_run) ? (run_count == 3'(RESTART_RUN) ? run_count : run_count + 3'd1) : 3'd1;
  assign decide_restart = decide_out && run_next == 3'(RESTART_RUN) && !other_active_q;
  assign decide_write = !pt_bad && !ssrc_bad && snap_free && (!snap_synced || in_range || decide_restart);

  // A restarting packet whose slot is held writes nothing until its restart has
  // freed the windows, and is then judged again, so that only the slot of a packet
  // in play refuses it. Words 2 and 3 are held meanwhile, because the restart
  // waits for their checks.
  assign decide_defer = !pt_bad && !ssrc_bad && !snap_free && decide_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_accept <= 1'b0;
      class_duplicate <= 1'b0;
      class_overwrite <= 1'b0;
      class_out <= 1'b0;
      class_range <= 1'b0;
      restart_armed <= 1'b0;
      writing <= 1'b0;
      write_deferred <= 1'b0;
    end else if (!path_rst_n) begin
      class_accept <= 1'b0;
      class_duplicate <= 1'b0;
      class_overwrite <= 1'b0;
      class_out <= 1'b0;
      class_range <= 1'b0;
      restart_armed <= 1'b0;
      writing <= 1'b0;
      write_deferred <= 1'b0;
    end else if (state == DECIDE) begin
      class_accept <= snap_free && (!snap_synced || in_range || decide_restart);
      class_duplicate <= !snap_free && snap_holds && (!snap_synced || in_range) || snap_synced && behind && snap_history;
      class_overwrite <= !snap_free && (decide_restart || !snap_holds && (!snap_synced || in_range));
      class_out <= decide_out;
      class_range <= !snap_synced || in_range || behind;
      restart_armed <= decide_restart;
      writing <= decide_write;
      write_deferred <= decide_defer;
    end else if (state == RESTART_WAIT && restart_settled) begin
      class_accept <= free_q;
      class_overwrite <= !free_q;
      writing <= free_q;
    end else if (state == IDLE) begin
      writing <= 1'b0;
    end
  end

  // run and restart, once the header is known good
  logic                         commit;
  logic                         header_good;
  logic                         restart_now;
  logic                         restart_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (!path_rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= pop_word3;
    end
  end

  assign header_good = !pt_bad && !ssrc_bad && !header_bad;
  assign restart_now = commit && header_good && restart_armed && synced_q;
  assign restart = restart_now;

  // free_q shows the slot after the restart from the cycle after its flush
  assign restart_settled = !commit && !restart_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 3'd0;
    end else if (!path_rst_n) begin
      run_count <= 3'd0;
    end else if (commit && header_good) begin
      if (class_out && !restart_now) begin
        run_count <= run_next;
      end else begin
        run_count <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && header_good && class_out) begin
      run_last <= seq;
    end
  end

  // the first flush after a restart is the one this packet asked for
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      flush_drop <= 1'b0;
    end else if (!path_rst_n) begin
      restart_pending <= 1'b0;
      flush_drop <= 1'b0;
    end else begin
      if (restart_now) begin
        restart_pending <= 1'b1;
      end else if (restart_pending && (flush_q || !synced_q)) begin
        restart_pending <= 1'b0;
      end else if (flush_q && state != IDLE && state != HEADER) begin
        flush_drop <= 1'b1;
      end

      if (restart_now && flush_q) begin
        flush_drop <= 1'b1;
      end

      if (pop_word0) begin
        flush_drop <= 1'b0;
      end
    end
  end

  // close: final counter and the range at the tag write
  logic       close_ready;
  logic       end_synced;
  logic [1:0] end_base;
  logic       final_pt;
  logic       final_ssrc;
  logic       final_header;
  logic       final_oversize;
  logic       final_overwrite;
  logic       final_duplicate;
  logic       final_late;
  logic       final_accept;
  logic       final_range;
  logic [14:0] bytes_held;
  logic       size_bad;
  logic       oversize;

  assign bytes_held = {word_count - 1'b1, 3'b000} + {12'd0, last_beats, 1'b0} + 15'd2;
  assign size_bad = bytes_held < bytes_needed;
  assign oversize = word_count > COUNT_BITS'(SLOT_WORDS);
  assign close_ready = !commit && !restart_pending && !wr_req && !spare_valid;

  always_ff @(posedge clk) begin
    if (state == CLOSE && close_ready) begin
      end_synced <= synced_q;
      end_base <= next_seq_q[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pt <= 1'b0;
      final_ssrc <= 1'b0;
      final_header <= 1'b0;
      final_oversize <= 1'b0;
      final_overwrite <= 1'b0;
      final_duplicate <= 1'b0;
      final_late <= 1'b0;
      final_accept <= 1'b0;
      final_range <= 1'b0;
    end else if (!path_rst_n) begin
      final_pt <= 1'b0;
      final_ssrc <= 1'b0;
      final_header <= 1'b0;
      final_oversize <= 1'b0;
      final_overwrite <= 1'b0;
      final_duplicate <= 1'b0;
      final_late <= 1'b0;
      final_accept <= 1'b0;
      final_range <= 1'b0;
    end else if (state == CLOSE && close_ready) begin
      final_pt <= pt_bad;
      final_ssrc <= !pt_bad && ssrc_bad;
      final_header <= !pt_bad && !ssrc_bad && (header_bad || size_bad);
      final_oversize <= header_good && !size_bad && oversize;
      final_overwrite <= header_good && !size_bad && !oversize && class_overwrite;
      final_duplicate <= header_good && !size_bad && !oversize && class_duplicate;
      final_late <= header_good && !size_bad && !oversize && !class_accept && !class_overwrite && !class_duplicate;
      final_accept <= header_good && !size_bad && !oversize && class_accept;
      final_range <= header_good && !size_bad && !oversize && class_range;
    end
  end

  // next_seq moves at most one a cycle, so two cycles can pass at most two numbers
  logic [1:0] advance;
  logic       drop_now;
  logic       keep;
  logic       copy_behind;
  logic       copy_played;
  logic       recheck;
  logic       finish;

  assign advance = next_seq[1:0] - end_base;
  assign drop_now = flush_drop || flush_q || flush;
  assign keep = !end_synced || (in_range && !(distance == 32'd0 && advance != 2'd0) && !(distance == 32'd1 && advance == 2'd2));

  // A packet not kept is counted as one behind, by the history bit of its number
  // when it lies 1 to SLOTS behind. The merge changes neither history nor next_seq
  // at the end of a cycle in which the packet is reported.
  assign copy_behind = distance < 32'd2
                    || (behind && !(distance == seq_t'(-SLOTS) && advance != 2'd0) && !(distance == seq_t'(1 - SLOTS) && advance == 2'd2));
  assign copy_played = copy_behind && history[seq[SLOT_BITS-1:0]];

  // the tag leaves in the cycle after this check, so the check waits for a cycle in
  // which tag_hold promises that next_seq and synced stay as they are
  assign recheck = final_accept && !drop_now && (tag_hold || synced != end_synced);
  assign finish = state == FINISH && !recheck;

  logic tag_ready;
  logic packet_done;
  logic range_done;
  logic report;

  assign report = finish && !cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ready <= 1'b0;
      packet_done <= 1'b0;
      range_done <= 1'b0;
      ev_pt_error <= 1'b0;
      ev_ssrc_error <= 1'b0;
      ev_header_error <= 1'b0;
      ev_oversize <= 1'b0;
      ev_overwrite <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_late <= 1'b0;
    end else if (!path_rst_n) begin
      tag_ready <= 1'b0;
      packet_done <= 1'b0;
      range_done <= 1'b0;
      ev_pt_error <= 1'b0;
      ev_ssrc_error <= 1'b0;
      ev_header_error <= 1'b0;
      ev_oversize <= 1'b0;
      ev_overwrite <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_late <= 1'b0;
    end else begin
      tag_ready <= finish && final_accept && !drop_now && keep;
      packet_done <= report;
      range_done <= finish && final_range;
      ev_pt_error <= report && final_pt;
      ev_ssrc_error <= report && final_ssrc;
      ev_header_error <= report && final_header;
      ev_oversize <= report && final_oversize;
      ev_overwrite <= report && final_overwrite;
      ev_duplicate <= report && (final_duplicate || (final_accept && !drop_now && !keep && copy_played));
      ev_late <= report && (final_late || (final_accept && !drop_now && !keep && !copy_played));
    end
  end

  // a ready tag that meets tag_hold or a flush is withheld and the packet is judged again,
  // because the merge registers the write and acts on it only in the next cycle
  logic withheld;

  assign withheld = tag_ready && (tag_hold || flush);
  assign tag_wr = tag_ready && !tag_hold && !flush;
  assign ev_packet = packet_done && !withheld;

  // activity follows the final verdict, because size and truncation are known only at the end
  logic [TIMER_BITS-1:0] active_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_timer <= '0;
    end else if (!path_rst_n) begin
      active_timer <= '0;
    end else if (range_done || restart_now) begin
      active_timer <= TIMER_BITS'(ACTIVE_CYCLES);
    end else if (active_timer != '0) begin
      active_timer <= active_timer - 1'b1;
    end
  end

  assign active = active_timer != '0;

  assign tag_slot = seq[SLOT_BITS-1:0];
  assign tag.valid = 1'b1;
  assign tag.seq = seq;
  assign tag.words = word_count[WORD_BITS:0];
  assign tag.stamp = stamp;
  assign tag.line = line;
  assign tag.two_rows = two_rows;

  // sequencing
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop_word0 && word_last) begin
          state_next = CLOSE;
        end else if (pop_word0) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (truncated) begin
          state_next = CLOSE;
        end else if (take && word_last) begin
          state_next = CLOSE;
        end else if (take) begin
          state_next = SNAPSHOT;
        end
      end
      SNAPSHOT: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (decide_write) begin
          state_next = WRITE_WORD0;
        end else begin
          state_next = BODY;
        end
      end
      RESTART_WAIT: begin
        if (restart_settled && free_q) begin
          state_next = WRITE_WORD0;
        end else if (restart_settled) begin
          state_next = word3_last ? CLOSE : BODY;
        end
      end
      WRITE_WORD0: begin
        if (!write_enable || !spare_valid) begin
          state_next = WRITE_WORD1;
        end
      end
      WRITE_WORD1: begin
        if (!write_enable || !spare_valid) begin
          state_next = write_deferred ? WRITE_WORD2 : BODY;
        end
      end
      WRITE_WORD2: begin
        if (!spare_valid || !write_enable) begin
          state_next = WRITE_WORD3;
        end
      end
      WRITE_WORD3: begin
        if (!spare_valid || !write_enable) begin
          state_next = word3_last ? CLOSE : BODY;
        end
      end
      BODY: begin
        if (pop_word3 && write_deferred) begin
          state_next = RESTART_WAIT;
        end else if (truncated || (take && word_last)) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (close_ready) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (recheck) begin
          state_next = CLOSE;
        end else if (final_accept && !drop_now && keep) begin
          state_next = TAG;
        end else begin
          state_next = IDLE;
        end
      end
      TAG: begin
        if (withheld) begin
          state_next = CLOSE;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      at_idle <= 1'b1;
      at_header <= 1'b0;
      at_body <= 1'b0;
    end else if (!path_rst_n) begin
      state <= IDLE;
      at_idle <= 1'b1;
      at_header <= 1'b0;
      at_body <= 1'b0;
    end else begin
      state <= state_next;
      at_idle <= state_next == IDLE;
      at_header <= state_next == HEADER;
      at_body <= state_next == BODY;
    end
  end

  // invariants
  // Checked at the falling edge. A reset that is low from time zero takes
  // effect in simulation only at the first rising edge, and the checks must
  // not see the random state before it.
  always_ff @(negedge clk) begin
    if (rst_n) begin
      assert (slot_full == (word_count >= COUNT_BITS'(SLOT_WORDS)));
      assert (at_idle == (state == IDLE) && at_header == (state == HEADER) && at_body == (state == BODY));

      if (synced && synced_q) begin
        assert (next_seq - next_seq_q <= 32'd1);
      end

      if (tag_wr) begin
        assert (word_count >= COUNT_BITS'(4) && word_count <= COUNT_BITS'(SLOT_WORDS));
      end

      if (wr_req) begin
        assert (writing);
      end
    end
  end

endmodule
