module oc_merge
  import oc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // the valid bits come from slot_free, and the low sequence bits are the slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                 tags_a [SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]     aged_a,
  input  logic [SLOTS-1:0]     slot_free_a,
  input  logic                 tag_wr_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                 tag_a,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rd_req_a,
  output logic [SLOT_BITS-1:0] rd_slot_a,
  output logic [WORD_BITS-1:0] rd_word_a,
  output logic [SLOTS-1:0]     free_a,
  input  logic                 rd_valid_a,
  input  logic [63:0]          rd_data_a,

  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                 tags_b [SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]     aged_b,
  input  logic [SLOTS-1:0]     slot_free_b,
  input  logic                 tag_wr_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                 tag_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rd_req_b,
  output logic [SLOT_BITS-1:0] rd_slot_b,
  output logic [WORD_BITS-1:0] rd_word_b,
  output logic [SLOTS-1:0]     free_b,
  input  logic                 rd_valid_b,
  input  logic [63:0]          rd_data_b,

  input  logic                 restart_a,
  input  logic                 restart_b,
  input  logic                 copy_a,
  input  logic                 copy_b,
  output logic                 flush,
  output seq_t                 next_seq,
  output logic                 synced,
  output logic [SLOTS-1:0]     history,
  output stamp_t               now,
  output logic                 tag_hold,

  input  logic                 video_reset,
  output line_t                lb_query_line,
  output logic                 lb_query_two,
  output logic                 lb_alloc,
  input  logic                 lb_room,

  output play_head_t           play_head,
  output play_word_t           play_word,

  output logic                 ev_lost,
  output logic                 ev_discontinuity,
  output logic                 ev_played_a,
  output logic                 ev_played_b,
  output logic                 ev_duplicate_a,
  output logic                 ev_duplicate_b,
  output logic                 ev_drain_cycle,
  output logic                 ev_drain_word,
  output logic [23:0]          skew,
  output logic                 skew_valid
);

  localparam int LEAD_BITS = SLOT_BITS + 2;
  localparam int NEAR_BITS = SLOT_BITS + 1;
  localparam int COUNT_BITS = WORD_BITS + 1;

  typedef logic signed [LEAD_BITS-1:0] lead_t;

  // stamp counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // filter outputs, registered before any logic because the filters sit across the window column
  logic written_a;
  logic written_b;
  seq_t written_seq_a;
  seq_t written_seq_b;
  logic restart_seen_a;
  logic restart_seen_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_a <= 1'b0;
      written_b <= 1'b0;
      restart_seen_a <= 1'b0;
      restart_seen_b <= 1'b0;
    end else begin
      written_a <= tag_wr_a;
      written_b <= tag_wr_b;
      restart_seen_a <= restart_a;
      restart_seen_b <= restart_b;
    end
  end

  always_ff @(posedge clk) begin
    written_seq_a <= tag_a.seq;
    written_seq_b <= tag_b.seq;
  end

  // line buffer answer
  logic room_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_seen <= 1'b0;
    end else begin
      room_seen <= lb_room;
    end
  end

  // one-hot slot of the next number, kept beside next_seq to spare the tag muxes a decoder
  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOTS-1:0]     next_hot;

  assign next_slot = next_seq[SLOT_BITS-1:0];

  // slot in play
  logic             play_valid;
  logic             play_on_b;
  logic [SLOTS-1:0] play_hot;
  logic             play_gone;
  logic [SLOTS-1:0] play_mask_a;
  logic [SLOTS-1:0] play_mask_b;
  logic             play_present;

  // the mask lifts once a path reset has freed the slot, so that a new packet of NEXT_SEQ there is found
  assign play_mask_a = (play_valid && !play_gone && !play_on_b) ? play_hot : '0;
  assign play_mask_b = (play_valid && !play_gone && play_on_b) ? play_hot : '0;
  assign play_present = |(play_hot & ~(play_on_b ? slot_free_b : slot_free_a));

  // slots that hold a packet still to be played
  logic [SLOTS-1:0] usable_a;
  logic [SLOTS-1:0] usable_b;

  assign usable_a = ~slot_free_a & ~play_mask_a & ~free_a;
  assign usable_b = ~slot_free_b & ~play_mask_b & ~free_b;

  // decision and action state
  logic commit;
  logic commit_room;
  logic lose_pending;
  logic lose;
  logic sync_now;
  logic restart_in;
  logic sync_late;
  logic changing;
  logic decide;
  logic go;
  logic give_up;
  logic rd_busy;
  logic [COUNT_BITS-1:0] rd_left;

  assign restart_in = synced && (restart_seen_a || restart_seen_b);

  // a tag written in the restart cycle arrives with the flush and belongs to the old sequence
  assign sync_now = !synced && !flush && (written_a || written_b);
  assign changing = commit || lose || sync_now || sync_late || restart_in;

  // the filters write no tag while next_seq or synced may change at the end of the cycle
  assign tag_hold = commit || lose_pending || sync_now;

  // lookup, first stage: tags of the next number
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t pick_a;
  tag_t pick_b;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    pick_a = '0;
    pick_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (next_hot[s]) begin
        pick_a = pick_a | tags_a[s];
        pick_b = pick_b | tags_b[s];
      end
    end
  end

  logic                look_live;
  logic                look_valid_a;
  logic                look_valid_b;
  logic                look_wrap_a;
  logic                look_wrap_b;
  logic [WORD_BITS:0]  look_words_a;
  logic [WORD_BITS:0]  look_words_b;
  stamp_t              look_stamp_a;
  stamp_t              look_stamp_b;
  line_t               look_line_a;
  line_t               look_line_b;
  logic                look_two_a;
  logic                look_two_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_live <= 1'b0;
      look_valid_a <= 1'b0;
      look_valid_b <= 1'b0;
    end else begin
      look_live <= synced && !changing;
      look_valid_a <= |(usable_a & next_hot);
      look_valid_b <= |(usable_b & next_hot);
    end
  end

  always_ff @(posedge clk) begin
    look_wrap_a <= pick_a.seq[SLOT_BITS];
    look_wrap_b <= pick_b.seq[SLOT_BITS];
    look_words_a <= pick_a.words;
    look_words_b <= pick_b.words;
    look_stamp_a <= pick_a.stamp;
    look_stamp_b <= pick_b.stamp;
    look_line_a <= pick_a.line;
    look_line_b <= pick_b.line;
    look_two_a <= pick_a.two_rows;
    look_two_b <= pick_b.two_rows;
  end

  // lookup, second stage: compare and choose the earlier copy, path A on a tie
  logic        hit_a;
  logic        hit_b;
  logic [23:0] stamp_diff;

  // a usable tag lies 0 to 2 x SLOTS - 1 ahead, so the slot of NEXT_SEQ holds it or
  // NEXT_SEQ + SLOTS, and the first bit above the slot tells them apart
  assign hit_a = look_valid_a && look_wrap_a == next_seq[SLOT_BITS];
  assign hit_b = look_valid_b && look_wrap_b == next_seq[SLOT_BITS];
  assign stamp_diff = look_stamp_b - look_stamp_a;

  logic               found_live;
  logic               found_a;
  logic               found_b;
  logic               found_earlier_b;
  logic               found_on_b;
  logic [WORD_BITS:0] found_words_a;
  logic [WORD_BITS:0] found_words_b;
  logic [WORD_BITS:0] found_words;
  line_t              found_line_a;
  line_t              found_line_b;
  logic               found_two_a;
  logic               found_two_b;
  logic               settled;
  logic [23:0]        pair_skew;

  // both copies are held and the choice is made after the register, so the stamp subtractor ends
  // in a flop. the registers hold through the commit, and the line buffer allocates on the query it saw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_live <= 1'b0;
      found_a <= 1'b0;
      found_b <= 1'b0;
      found_earlier_b <= 1'b0;
    end else if (!go) begin
      found_live <= look_live && !changing;
      found_a <= hit_a;
      found_b <= hit_b;
      found_earlier_b <= stamp_diff[23];
    end
  end

  always_ff @(posedge clk) begin
    if (!go) begin
      found_words_a <= look_words_a;
      found_words_b <= look_words_b;
      found_line_a <= look_line_a;
      found_line_b <= look_line_b;
      found_two_a <= look_two_a;
      found_two_b <= look_two_b;
      pair_skew <= stamp_diff;
    end
  end

  // the earlier copy, path A on a tie
  assign found_on_b = found_b && (!found_a || found_earlier_b);
  assign found_words = found_on_b ? found_words_b : found_words_a;
  assign lb_query_line = found_on_b ? found_line_b : found_line_a;
  assign lb_query_two = found_on_b ? found_two_b : found_two_a;

  // lb_room arrives a cycle late, so it counts only for a query that stood for two cycles.
  // the same copies found twice are the same tags, because a held tag never changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= found_live && look_live && !changing && hit_a == found_a && hit_b == found_b;
    end
  end

  // loss conditions
  logic  found_any;
  lead_t lead;
  logic  far_ahead;
  logic  aged_any;

  assign found_any = found_a || found_b;
  assign far_ahead = lead >= lead_t'(SLOTS);
  assign aged_any = |(aged_a & ~play_mask_a & ~free_a & ~next_hot) || |(aged_b & ~play_mask_b & ~free_b & ~next_hot);

  // decision, acted on in the next cycle
  logic chosen_usable;
  logic read_free;
  logic room_ok;

  assign chosen_usable = found_on_b ? |(usable_b & next_hot) : |(usable_a & next_hot);
  assign read_free = !rd_busy || rd_left <= COUNT_BITS'(1);
  assign room_ok = room_seen && settled;
  assign decide = found_live && !commit && !lose_pending && !restart_in;
  assign go = decide && found_any && chosen_usable && read_free && (video_reset || room_ok);
  assign give_up = decide && !found_any && (far_ahead || aged_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      commit_room <= 1'b0;
      lose_pending <= 1'b0;
    end else begin
      commit <= go;
      commit_room <= room_ok && !video_reset;
      lose_pending <= give_up;
    end
  end

  // tag writes of the next number that the lookup has not seen yet. next_seq stands still from
  // the lookup to the action and a kept tag lies less than 2 x SLOTS ahead, so the low bits decide
  logic match_a;
  logic match_b;
  logic match_late_a;
  logic match_late_b;
  logic match_later_a;
  logic match_later_b;
  logic unseen_a;
  logic unseen_b;

  assign match_a = written_a && written_seq_a[NEAR_BITS-1:0] == next_seq[NEAR_BITS-1:0];
  assign match_b = written_b && written_seq_b[NEAR_BITS-1:0] == next_seq[NEAR_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_late_a <= 1'b0;
      match_late_b <= 1'b0;
      match_later_a <= 1'b0;
      match_later_b <= 1'b0;
    end else begin
      match_late_a <= match_a;
      match_late_b <= match_b;
      match_later_a <= match_late_a;
      match_later_b <= match_late_b;
    end
  end

  assign unseen_a = match_a || match_late_a || match_later_a;
  assign unseen_b = match_b || match_late_b || match_later_b;

  // a loss gives way to a copy that arrived meanwhile
  assign lose = lose_pending && !unseen_a && !unseen_b;

  logic duplicate_a;
  logic duplicate_b;
  logic discard;

  assign duplicate_a = commit && found_on_b && (found_a || unseen_a);
  assign duplicate_b = commit && !found_on_b && (found_b || unseen_b);
  assign discard = !commit_room || video_reset;
  assign lb_alloc = commit && !discard;

  // sequence state
  seq_t                 first_seq;
  logic [SLOTS-1:0]     first_hot;
  lead_t                lead_step;
  logic [NEAR_BITS-1:0] ahead_a;
  logic [NEAR_BITS-1:0] ahead_b;

  assign first_seq = written_a ? written_seq_a : written_seq_b;
  assign first_hot = SLOTS'(1) << first_seq[SLOT_BITS-1:0];

  // first tags of both paths in one cycle. path B's tag is judged in the cycle after the sync,
  // with the 32-bit gap split in halves across the two cycles, and the lookup waits for it
  logic                 pair;
  logic [16:0]          pair_low;
  logic [15:0]          pair_high;
  logic [SLOT_BITS-1:0] pair_slot;
  logic                 pair_near;
  logic                 pair_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_late <= 1'b0;
      pair <= 1'b0;
    end else begin
      sync_late <= sync_now;
      pair <= sync_now && written_a && written_b;
    end
  end

  always_ff @(posedge clk) begin
    pair_low <= {1'b0, written_seq_b[15:0]} - {1'b0, written_seq_a[15:0]};
    pair_high <= written_seq_b[31:16] - written_seq_a[31:16];
    pair_slot <= written_seq_b[SLOT_BITS-1:0];
  end

  assign pair_near = pair && pair_low[15:NEAR_BITS] == '0 && pair_high == (pair_low[16] ? 16'd1 : 16'd0);
  assign pair_far = pair && !pair_near;

  assign ahead_a = written_seq_a[NEAR_BITS-1:0] - next_seq[NEAR_BITS-1:0];
  assign ahead_b = written_seq_b[NEAR_BITS-1:0] - next_seq[NEAR_BITS-1:0];

  always_comb begin
    lead_step = lead;
    if (written_a && lead_t'(ahead_a) > lead_step) begin
      lead_step = lead_t'(ahead_a);
    end
    if (written_b && lead_t'(ahead_b) > lead_step) begin
      lead_step = lead_t'(ahead_b);
    end
    if ((commit || lose) && lead_step != lead_t'(-1)) begin
      lead_step = lead_step - lead_t'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      next_seq <= '0;
      next_hot <= SLOTS'(1);
      lead <= lead_t'(-1);
      history <= '0;
      flush <= 1'b0;
    end else begin
      flush <= restart_in;

      if (restart_in) begin
        synced <= 1'b0;
        lead <= lead_t'(-1);
      end else if (sync_now) begin
        synced <= 1'b1;
        next_seq <= first_seq;
        next_hot <= first_hot;
        lead <= lead_t'(0);
      end else if (pair_near) begin
        lead <= lead_t'(pair_low[NEAR_BITS-1:0]);
      end else if (synced) begin
        lead <= lead_step;
      end

      if (commit || lose) begin
        next_seq <= next_seq + 1'b1;
        next_hot <= {next_hot[SLOTS-2:0], next_hot[SLOTS-1]};
      end

      if (restart_in) begin
        history <= '0;
      end else if (commit) begin
        history <= history | next_hot;
      end else if (lose) begin
        history <= history & ~next_hot;
      end
    end
  end

  // read stream
  logic [SLOTS-1:0] keep_a;
  logic [SLOTS-1:0] keep_b;
  logic             play_ends;
  logic             record_next;
  logic             rd_first;
  logic             rd_record;

  assign rd_busy = rd_req_a || rd_req_b;
  assign play_ends = rd_busy && rd_left == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_a <= 1'b0;
      rd_req_b <= 1'b0;
      rd_left <= '0;
      rd_first <= 1'b0;
      rd_record <= 1'b0;
      record_next <= 1'b0;
    end else if (commit) begin
      rd_req_a <= !found_on_b;
      rd_req_b <= found_on_b;
      rd_left <= found_words - 1'b1;
      rd_first <= 1'b1;
      rd_record <= record_next;
      record_next <= !record_next;
    end else if (rd_left != '0) begin
      rd_left <= rd_left - 1'b1;
      rd_first <= 1'b0;
    end else begin
      rd_req_a <= 1'b0;
      rd_req_b <= 1'b0;
      rd_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !found_on_b) begin
      rd_slot_a <= next_slot;
      rd_word_a <= '0;
    end else if (rd_req_a) begin
      rd_word_a <= rd_word_a + 1'b1;
    end

    if (commit && found_on_b) begin
      rd_slot_b <= next_slot;
      rd_word_b <= '0;
    end else if (rd_req_b) begin
      rd_word_b <= rd_word_b + 1'b1;
    end
  end

  // the packet in play keeps its slot until the cycle after its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_valid <= 1'b0;
      play_on_b <= 1'b0;
      play_hot <= '0;
      play_gone <= 1'b0;
    end else if (commit) begin
      play_valid <= 1'b1;
      play_on_b <= found_on_b;
      play_hot <= next_hot;
      play_gone <= 1'b0;
    end else if (play_ends) begin
      play_valid <= 1'b0;
    end else if (play_valid && !play_present) begin
      play_gone <= 1'b1;
    end
  end

  // A path reset can clear the tag under the packet in play, and the slot may then
  // take a new packet, so neither the last read nor a restart keeps it afterwards.
  logic play_owned;
  logic slot_done;

  assign play_owned = play_valid && !play_gone && play_present;
  assign slot_done = play_ends && play_owned;
  assign keep_a = (play_owned ? play_mask_a : '0) | ((commit && !found_on_b) ? next_hot : '0);
  assign keep_b = (play_owned ? play_mask_b : '0) | ((commit && found_on_b) ? next_hot : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_a <= '0;
      free_b <= '0;
    end else begin
      free_a <= (restart_in ? ~keep_a : '0)
              | ((slot_done && !play_on_b) ? play_hot : '0)
              | (duplicate_a ? next_hot : '0);
      free_b <= (restart_in ? ~keep_b : '0)
              | ((slot_done && play_on_b) ? play_hot : '0)
              | (duplicate_b ? next_hot : '0)
              | (pair_far ? SLOTS'(1) << pair_slot : '0);
    end
  end

  // packet records, two so that a commit can overlap the return of the packet before
  line_t record_line [2];
  logic  record_two [2];
  logic  record_discard [2];

  always_ff @(posedge clk) begin
    if (commit) begin
      record_line[record_next] <= lb_query_line;
      record_two[record_next] <= lb_query_two;
      record_discard[record_next] <= discard;
    end
  end

  // read marks, delayed to meet the data from the windows; the path bit selects the data,
  // so the window's rd_valid stays off the alignment logic
  localparam int RETURN_STAGES = 4;

  logic [4:0] mark [RETURN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RETURN_STAGES; i++) begin
        mark[i] <= '0;
      end
    end else begin
      mark[0] <= {rd_busy, rd_req_b, rd_first, rd_left == '0, rd_record};
      for (int i = 1; i < RETURN_STAGES; i++) begin
        mark[i] <= mark[i-1];
      end
    end
  end

  // header strip and byte alignment, edge 3
  logic        arrive;
  logic        arrive_on_b;
  logic [63:0] word;
  logic        word_first;
  logic        word_last;
  logic        word_record;

  assign {arrive, arrive_on_b, word_first, word_last, word_record} = mark[RETURN_STAGES-1];
  assign word = arrive_on_b ? rd_data_b : rd_data_a;

  logic [2:0]  at_word;
  logic [2:0]  index;
  logic        cur_two;
  line_t       cur_line;
  logic        cur_discard;
  logic [11:0] length1;
  logic [11:0] length2;
  pixel_t      offset;
  logic [11:0] remaining;
  logic        opened;
  logic        tail_due;
  logic [47:0] prev;

  assign index = word_first ? 3'd0 : at_word;

  logic        emit_body;
  logic        emit;
  logic [11:0] remaining_after;
  logic [63:0] body;
  logic [63:0] tail;

  assign emit_body = arrive && index >= (cur_two ? 3'd4 : 3'd3) && remaining != '0;
  assign emit = emit_body || tail_due;
  assign remaining_after = remaining <= 12'd8 ? 12'd0 : remaining - 12'd8;
  assign body = cur_two ? {prev[47:0], word[63:48]} : {prev[31:0], word[63:32]};
  assign tail = cur_two ? {prev[47:0], 16'd0} : {prev[31:0], 32'd0};

  always_ff @(posedge clk) begin
    prev <= word[47:0];

    if (arrive && word_first) begin
      cur_two <= record_two[word_record];
      cur_line <= record_line[word_record];
      cur_discard <= record_discard[word_record];
    end

    if (arrive && index == 3'd1) begin
      length1 <= word[11:0];
    end

    if (arrive && index == 3'd2) begin
      offset <= word[42:32];
      length2 <= cur_two ? word[27:16] : 12'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_word <= '0;
      remaining <= '0;
      opened <= 1'b0;
      tail_due <= 1'b0;
    end else begin
      if (arrive) begin
        at_word <= (index == 3'd4) ? 3'd4 : index + 3'd1;
      end

      if (arrive && word_first) begin
        remaining <= '0;
        opened <= 1'b0;
      end else if (arrive && index == 3'd2) begin
        remaining <= length1 + (cur_two ? word[27:16] : 12'd0);
      end else if (emit) begin
        remaining <= remaining_after;
        opened <= 1'b1;
      end

      tail_due <= arrive && word_last && emit_body && remaining_after != '0;
    end
  end

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [3:0]  out_bytes;
  logic [63:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bytes <= '0;
    end else begin
      out_valid <= emit;
      out_first <= emit && !opened;
      out_last <= emit && remaining <= 12'd8;
      out_bytes <= remaining >= 12'd8 ? 4'd8 : remaining[3:0];
    end
  end

  assign play_word.valid = out_valid;
  assign play_word.first = out_first;
  assign play_word.last = out_last;
  assign play_word.bytes = out_bytes;
  assign play_word.data = out_data;

  always_ff @(posedge clk) begin
    out_data <= tail_due ? tail : body;

    if (emit && !opened) begin
      play_head.line <= cur_line;
      play_head.offset <= offset;
      play_head.length <= length1;
      play_head.two_rows <= cur_two;
      play_head.length2 <= length2;
      play_head.discard <= cur_discard;
    end
  end

  // events, registered where they depend on other units in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_duplicate_a <= 1'b0;
      ev_duplicate_b <= 1'b0;
      ev_lost <= 1'b0;
      ev_drain_word <= 1'b0;
      ev_drain_cycle <= 1'b0;
    end else begin
      ev_duplicate_a <= duplicate_a;
      ev_duplicate_b <= duplicate_b;
      ev_lost <= lose;
      ev_drain_word <= !video_reset && rd_busy;
      ev_drain_cycle <= !video_reset && (rd_busy || (found_live && found_any && room_ok));
    end
  end

  assign ev_played_a = commit && !found_on_b;
  assign ev_played_b = commit && found_on_b;
  assign ev_discontinuity = flush;

  // skew of a copy that a filter counted in DUPLICATE after its twin was taken. The other
  // window keeps the twin's tag after its slot is freed, until a new tag is written there.
  // The tag lookup and the subtraction take a cycle each, as the lookup's select fans out
  // to every tag
  logic        copy_seen_a;
  logic        copy_seen_b;
  stamp_t      written_stamp_a;
  stamp_t      written_stamp_b;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        twin_a;
  tag_t        twin_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        twin_found_a;
  logic        twin_found_b;
  logic        twin_found;
  stamp_t      copy_stamp_a;
  stamp_t      copy_stamp_b;
  logic        copy_valid;
  logic [23:0] copy_skew;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_seen_a <= 1'b0;
      copy_seen_b <= 1'b0;
      twin_found <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      copy_seen_a <= copy_a;
      copy_seen_b <= copy_b;
      twin_found <= twin_found_a || twin_found_b;
      copy_valid <= twin_found;
    end
  end

  assign twin_a = tags_a[written_seq_b[SLOT_BITS-1:0]];
  assign twin_b = tags_b[written_seq_a[SLOT_BITS-1:0]];
  assign twin_found_a = copy_seen_b && twin_a.seq == written_seq_b;
  assign twin_found_b = copy_seen_a && twin_b.seq == written_seq_a;

  always_ff @(posedge clk) begin
    written_stamp_a <= tag_a.stamp;
    written_stamp_b <= tag_b.stamp;
    copy_stamp_a <= twin_found_a ? twin_a.stamp : written_stamp_a;
    copy_stamp_b <= twin_found_a ? written_stamp_b : twin_b.stamp;
    copy_skew <= copy_stamp_b - copy_stamp_a;
  end

  // skew of a number committed with one copy found and the other tagged in the cycles after the
  // lookup (unseen_a, unseen_b), which the merge counts in DUPLICATE itself. No tag is written
  // in the commit cycle, so the lookup's first stage then holds both tags of the committed slot,
  // and their stamps are subtracted in the next cycle
  logic unseen_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unseen_pair <= 1'b0;
    end else begin
      unseen_pair <= commit && (found_a || unseen_a) && (found_b || unseen_b) && !(found_a && found_b);
    end
  end

  assign skew_valid = copy_valid || unseen_pair || (commit && found_a && found_b);
  assign skew = copy_valid ? copy_skew : unseen_pair ? stamp_diff : pair_skew;

  // a packet is read without a gap once its first read is issued
  logic read_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owed <= 1'b0;
    end else begin
      read_owed <= rd_busy && rd_left != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (read_owed) begin
        assert (rd_busy && !rd_first);
      end

      if (commit) begin
        assert (!rd_busy || rd_left == '0);
      end

      if (synced && !sync_now && written_a) begin
        assert (written_seq_a - next_seq < seq_t'(2 * SLOTS));
      end

      if (synced && !sync_now && written_b) begin
        assert (written_seq_b - next_seq < seq_t'(2 * SLOTS));
      end

      if (tag_hold) begin
        assert (!tag_wr_a && !tag_wr_b);
      end

      assert (!(rd_valid_a && rd_valid_b));
      assert (rd_valid_a == (arrive && !arrive_on_b));
      assert (rd_valid_b == (arrive && arrive_on_b));
    end
  end

  // one-bit lookup compare against the whole number
  seq_t full_seq_a;
  seq_t full_seq_b;

  always_ff @(posedge clk) begin
    full_seq_a <= pick_a.seq;
    full_seq_b <= pick_b.seq;

    if (rst_n && look_live && hit_a) begin
      assert (full_seq_a == next_seq);
    end

    if (rst_n && look_live && hit_b) begin
      assert (full_seq_b == next_seq);
    end
  end

endmodule
