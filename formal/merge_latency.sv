module merge_latency
  import oc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_free,

  input  logic             tag_wr_a,
  input  tag_t             tag_a,
  input  logic             tag_wr_b,
  input  tag_t             tag_b,
  input  logic [SLOTS-1:0] aged_free_a,
  input  logic [SLOTS-1:0] aged_free_b,
  input  logic             path_reset_a,
  input  logic             path_reset_b,
  input  logic [63:0]      rd_data_a,
  input  logic [63:0]      rd_data_b,
  input  logic             restart_a,
  input  logic             restart_b,
  input  logic             copy_a,
  input  logic             copy_b,
  input  logic             video_reset,
  input  logic             lb_room
);

  // reset in the first cycle, then free
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && reset_free;

  always_comb begin
    if (started) begin
      assume (rst_n);
    end
  end

  // windows: tags and the read latency, as the specification gives them
  tag_t             tags_a [SLOTS];
  tag_t             tags_b [SLOTS];
  logic [SLOTS-1:0] held_a;
  logic [SLOTS-1:0] held_b;
  logic [SLOTS-1:0] free_a;
  logic [SLOTS-1:0] free_b;
  logic [3:0]       read_delay_a = 4'd0;
  logic [3:0]       read_delay_b = 4'd0;
  logic             rd_req_a;
  logic             rd_req_b;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || path_reset_a) begin
        held_a[s] <= 1'b0;
      end else if (tag_wr_a && tag_a.seq[SLOT_BITS-1:0] == SLOT_BITS'(s)) begin
        held_a[s] <= 1'b1;
        tags_a[s] <= tag_a;
      end else if (free_a[s]) begin
        held_a[s] <= 1'b0;
      end

      if (!rst_n || path_reset_b) begin
        held_b[s] <= 1'b0;
      end else if (tag_wr_b && tag_b.seq[SLOT_BITS-1:0] == SLOT_BITS'(s)) begin
        held_b[s] <= 1'b1;
        tags_b[s] <= tag_b;
      end else if (free_b[s]) begin
        held_b[s] <= 1'b0;
      end
    end

    read_delay_a <= rst_n ? {read_delay_a[2:0], rd_req_a} : 4'd0;
    read_delay_b <= rst_n ? {read_delay_b[2:0], rd_req_b} : 4'd0;
  end

  tag_t tags_seen_a [SLOTS];
  tag_t tags_seen_b [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tags_seen_a[s] = tags_a[s];
      tags_seen_a[s].valid = held_a[s];
      tags_seen_b[s] = tags_b[s];
      tags_seen_b[s].valid = held_b[s];
    end
  end

  // A filter judges a slot free at least four cycles before it writes the tag of
  // a packet of four or more words, and a path reset lasts eight receive clocks.
  logic [2:0] empty_for_a [SLOTS] = '{default: 3'd7};
  logic [2:0] empty_for_b [SLOTS] = '{default: 3'd7};
  logic [3:0] since_reset_a = 4'd15;
  logic [3:0] since_reset_b = 4'd15;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      empty_for_a[s] <= held_a[s] ? 3'd0 : (empty_for_a[s] == 3'd7 ? 3'd7 : empty_for_a[s] + 3'd1);
      empty_for_b[s] <= held_b[s] ? 3'd0 : (empty_for_b[s] == 3'd7 ? 3'd7 : empty_for_b[s] + 3'd1);
    end
    since_reset_a <= path_reset_a ? 4'd0 : (since_reset_a == 4'd15 ? 4'd15 : since_reset_a + 4'd1);
    since_reset_b <= path_reset_b ? 4'd0 : (since_reset_b == 4'd15 ? 4'd15 : since_reset_b + 4'd1);
  end

  // filters: a tag goes into a free slot, in range of NEXT_SEQ once synchronized,
  // and never in the cycle of a flush or a hold; packets are 4 to SLOT_WORDS words long
  seq_t  next_seq;
  logic  synced;
  logic  flush;
  logic  tag_hold;

  always_comb begin
    if (tag_wr_a) begin
      assume (empty_for_a[tag_a.seq[SLOT_BITS-1:0]] >= 3'd4);
      assume (since_reset_a >= 4'd8);
      assume (!held_a[tag_a.seq[SLOT_BITS-1:0]]);
      assume (tag_a.valid);
      assume (tag_a.words >= (WORD_BITS+1)'(4) && tag_a.words <= (WORD_BITS+1)'(SLOT_WORDS));
      assume (!flush);
      assume (!tag_hold);
      assume (!path_reset_a);
      if (synced) begin
        assume (tag_a.seq - next_seq < seq_t'(2 * SLOTS));
      end
    end

    if (tag_wr_b) begin
      assume (empty_for_b[tag_b.seq[SLOT_BITS-1:0]] >= 3'd4);
      assume (since_reset_b >= 4'd8);
      assume (!held_b[tag_b.seq[SLOT_BITS-1:0]]);
      assume (tag_b.valid);
      assume (tag_b.words >= (WORD_BITS+1)'(4) && tag_b.words <= (WORD_BITS+1)'(SLOT_WORDS));
      assume (!flush);
      assume (!tag_hold);
      assume (!path_reset_b);
      if (synced) begin
        assume (tag_b.seq - next_seq < seq_t'(2 * SLOTS));
      end
    end
  end

  // merge
  logic [SLOT_BITS-1:0] rd_slot_a;
  logic [SLOT_BITS-1:0] rd_slot_b;
  logic [WORD_BITS-1:0] rd_word_a;
  logic [WORD_BITS-1:0] rd_word_b;
  logic [SLOTS-1:0]     history;
  stamp_t               now;
  line_t                lb_query_line;
  logic                 lb_query_two;
  logic                 lb_alloc;
  play_head_t           play_head;
  play_word_t           play_word;
  logic                 ev_lost;
  logic                 ev_discontinuity;
  logic                 ev_played_a;
  logic                 ev_played_b;
  logic                 ev_duplicate_a;
  logic                 ev_duplicate_b;
  logic                 ev_drain_cycle;
  logic                 ev_drain_word;
  logic [23:0]          skew;
  logic                 skew_valid;

  oc_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .tags_a           (tags_seen_a),
    .aged_a           (aged_free_a & held_a),
    .slot_free_a      (~held_a),
    .tag_wr_a         (tag_wr_a),
    .tag_a            (tag_a),
    .rd_req_a         (rd_req_a),
    .rd_slot_a        (rd_slot_a),
    .rd_word_a        (rd_word_a),
    .free_a           (free_a),
    .rd_valid_a       (read_delay_a[3]),
    .rd_data_a        (rd_data_a),
    .tags_b           (tags_seen_b),
    .aged_b           (aged_free_b & held_b),
    .slot_free_b      (~held_b),
    .tag_wr_b         (tag_wr_b),
    .tag_b            (tag_b),
    .rd_req_b         (rd_req_b),
    .rd_slot_b        (rd_slot_b),
    .rd_word_b        (rd_word_b),
    .free_b           (free_b),
    .rd_valid_b       (read_delay_b[3]),
    .rd_data_b        (rd_data_b),
    .restart_a        (restart_a),
    .restart_b        (restart_b),
    .copy_a           (copy_a),
    .copy_b           (copy_b),
    .flush            (flush),
    .next_seq         (next_seq),
    .synced           (synced),
    .history          (history),
    .now              (now),
    .tag_hold         (tag_hold),
    .video_reset      (video_reset),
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

  // arrivals at the merge, one and two cycles back
  logic arrived;
  logic arrived_last;
  logic arrived_last_before;

  always_ff @(posedge clk) begin
    arrived <= rst_n && (read_delay_a[3] || read_delay_b[3]);
    arrived_last <= rst_n && (read_delay_a[3] || read_delay_b[3]) && u_merge.word_last;
    arrived_last_before <= arrived_last;
  end

  // a payload word leaves at edge 3 of the window word that completes it, and the
  // tail of a packet one cycle later
  always_ff @(posedge clk) begin
    if (started && rst_n && play_word.valid) begin
      assert (arrived || arrived_last_before);
    end
  end

  // the slot being read stays held until its last read, unless its path was reset
  // after the decision to play it. The next decision can fall on the last read of
  // the packet before, so the flag of the decided packet moves to the read at the commit.
  logic reset_decided_a;
  logic reset_decided_b;
  logic reset_read_a;
  logic reset_read_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_decided_a <= 1'b0;
      reset_read_a <= 1'b0;
    end else if (path_reset_a) begin
      reset_decided_a <= 1'b1;
      reset_read_a <= 1'b1;
    end else begin
      if (u_merge.go && !u_merge.found_on_b) begin
        reset_decided_a <= 1'b0;
      end
      if (u_merge.commit && !u_merge.found_on_b) begin
        reset_read_a <= reset_decided_a;
      end
    end

    if (!rst_n) begin
      reset_decided_b <= 1'b0;
      reset_read_b <= 1'b0;
    end else if (path_reset_b) begin
      reset_decided_b <= 1'b1;
      reset_read_b <= 1'b1;
    end else begin
      if (u_merge.go && u_merge.found_on_b) begin
        reset_decided_b <= 1'b0;
      end
      if (u_merge.commit && u_merge.found_on_b) begin
        reset_read_b <= reset_decided_b;
      end
    end

    if (started && rst_n && rd_req_a && !reset_read_a) begin
      assert (held_a[rd_slot_a]);
    end

    if (started && rst_n && rd_req_b && !reset_read_b) begin
      assert (held_b[rd_slot_b]);
    end
  end

  // a commit plays a copy of NEXT_SEQ, and no number is lost while a window holds it
  logic [SLOT_BITS-1:0] next_slot;
  tag_t                 at_next_a;
  tag_t                 at_next_b;

  assign next_slot = next_seq[SLOT_BITS-1:0];
  assign at_next_a = tags_a[next_slot];
  assign at_next_b = tags_b[next_slot];

  logic reset_before_a;
  logic reset_before_b;

  always_ff @(posedge clk) begin
    reset_before_a <= path_reset_a;
    reset_before_b <= path_reset_b;
  end

  always_ff @(posedge clk) begin
    if (started && rst_n && ev_played_a && !reset_before_a) begin
      assert (held_a[next_slot] && at_next_a.seq == next_seq);
    end

    if (started && rst_n && ev_played_b && !reset_before_b) begin
      assert (held_b[next_slot] && at_next_b.seq == next_seq);
    end

    if (started && rst_n && u_merge.lose) begin
      assert (!(held_a[next_slot] && at_next_a.seq == next_seq && !free_a[next_slot] && !u_merge.play_mask_a[next_slot]));
      assert (!(held_b[next_slot] && at_next_b.seq == next_seq && !free_b[next_slot] && !u_merge.play_mask_b[next_slot]));
      assert (!(tag_wr_a && tag_a.seq == next_seq));
      assert (!(tag_wr_b && tag_b.seq == next_seq));
    end
  end

  // reachability of the cases above
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      cover (play_word.valid && play_word.last && !play_word.first);
      cover (u_merge.tail_due);
      cover (u_merge.lose_pending && !u_merge.lose);
      cover (u_merge.lose);
      cover (u_merge.commit && (u_merge.unseen_a || u_merge.unseen_b));
      cover (skew_valid);
      cover (ev_discontinuity && u_merge.play_valid);
    end
  end

endmodule
