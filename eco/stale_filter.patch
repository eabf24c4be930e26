--- a/rtl/oc_core.sv
+++ b/rtl/oc_core.sv
@@ -227,6 +227,13 @@
   logic             ev_drain_cycle;
   logic             ev_drain_word;
 
+  // frame being assembled, from the merge to both filters
+  logic             frame_load;
+  logic [31:0]      frame_timestamp;
+  logic             frame_clear;
+  logic             ev_stale_a;
+  logic             ev_stale_b;
+
   // video
   line_t            lb_query_line;
   logic             lb_query_two;
@@ -298,6 +305,9 @@
   oc_rx_filter u_filter_a (
     .clk             (core_clk),
     .tag_hold        (tag_hold),
+    .frame_load      (frame_load),
+    .frame_timestamp (frame_timestamp),
+    .frame_clear     (frame_clear),
     .rst_n           (core_rst_n),
     .path_rst_n      (rxa_core_rst_n),
     .in_valid        (fifo_valid_a),
@@ -333,6 +343,7 @@
     .ev_overwrite    (filter_events_a[5]),
     .ev_duplicate    (filter_events_a[6]),
     .ev_late         (filter_events_a[7]),
+    .ev_stale        (ev_stale_a),
     .ev_overflow     (overflow_a)
   );
 
@@ -395,6 +406,9 @@
   oc_rx_filter u_filter_b (
     .clk             (core_clk),
     .tag_hold        (tag_hold),
+    .frame_load      (frame_load),
+    .frame_timestamp (frame_timestamp),
+    .frame_clear     (frame_clear),
     .rst_n           (core_rst_n),
     .path_rst_n      (rxb_core_rst_n),
     .in_valid        (fifo_valid_b),
@@ -430,6 +444,7 @@
     .ev_overwrite    (filter_events_b[5]),
     .ev_duplicate    (filter_events_b[6]),
     .ev_late         (filter_events_b[7]),
+    .ev_stale        (ev_stale_b),
     .ev_overflow     (overflow_b)
   );
 
@@ -502,6 +517,9 @@
     .lb_room          (lb_room),
     .play_head        (play_head),
     .play_word        (play_word),
+    .frame_load       (frame_load),
+    .frame_timestamp  (frame_timestamp),
+    .frame_clear      (frame_clear),
     .ev_lost          (ev_lost),
     .ev_discontinuity (ev_discontinuity),
     .ev_played_a      (ev_played_a),
@@ -632,6 +650,28 @@
     end
   end
 
+  // frame register after a restart
+  // A packet committed up to the cycle of restart_in loads its frame by the
+  // sixth cycle after. A load in the first cycle after is emptied again in the
+  // next, and from the second on frame_clear must meet it. The merge alone
+  // does not ensure this, because it rests on the filters writing no tag
+  // before the fifth cycle after restart_in.
+  logic [4:0] flush_history;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      flush_history <= '0;
+    end else begin
+      flush_history <= {flush_history[3:0], flush};
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst_n && frame_load && flush_history != '0) begin
+      assert (frame_clear);
+    end
+  end
+
   // spi and registers
   // chip select is held active in test mode, to keep the framing flops out of
   // reset and in their chains while they shift
@@ -696,6 +736,8 @@
     .filter_events_b    (filter_events_b),
     .overflow_a         (overflow_a),
     .overflow_b         (overflow_b),
+    .ev_stale_a         (ev_stale_a),
+    .ev_stale_b         (ev_stale_b),
     .ev_played_a        (ev_played_a),
     .ev_played_b        (ev_played_b),
     .ev_duplicate_a     (ev_duplicate_a),
--- a/rtl/oc_merge.sv
+++ b/rtl/oc_merge.sv
@@ -57,6 +57,10 @@
   output play_head_t           play_head,
   output play_word_t           play_word,
 
+  output logic                 frame_load,
+  output logic [31:0]          frame_timestamp,
+  output logic                 frame_clear,
+
   output logic                 ev_lost,
   output logic                 ev_discontinuity,
   output logic                 ev_played_a,
@@ -719,6 +723,23 @@
     end
   end
 
+  // frame of the packet delivered last, for the filters' stale check. prev holds the
+  // first word in the cycle of the load, and the timestamp is in its bytes 4 to 7.
+  // A packet committed before a restart loads at most six cycles after restart_in,
+  // and frame_clear stays 1 until at least the seventh, since the new stream's first
+  // tag comes later, so the old frame is emptied again
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_load <= 1'b0;
+      frame_clear <= 1'b1;
+    end else begin
+      frame_load <= arrive && word_first && !record_discard[word_record];
+      frame_clear <= !synced || video_reset;
+    end
+  end
+
+  assign frame_timestamp = prev[31:0];
+
   // events, registered where they depend on other units in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/oc_regs.sv
+++ b/rtl/oc_regs.sv
@@ -43,6 +43,10 @@
   input  logic [DROP_BITS-1:0] overflow_a,
   input  logic [DROP_BITS-1:0] overflow_b,
 
+  // stale packets, counted at 0x1A and 0x2A
+  input  logic        ev_stale_a,
+  input  logic        ev_stale_b,
+
   input  logic        ev_played_a,
   input  logic        ev_played_b,
   input  logic        ev_duplicate_a,
@@ -79,7 +83,7 @@
   localparam logic [6:0] ADDR_DRAIN_WORDS = 7'h0C;
   localparam logic [6:0] ADDR_DRAIN_CYCLES = 7'h0D;
 
-  localparam int COUNTERS = 29;
+  localparam int COUNTERS = 31;
   localparam int OVERWRITE_A = 5;
   localparam int DUPLICATE_A = 6;
   localparam int OVERWRITE_B = 14;
@@ -94,13 +98,16 @@
   localparam int DRAIN_CYCLES = 26;
   localparam int OVERFLOW_A = 27;
   localparam int OVERFLOW_B = 28;
+  localparam int STALE_A = 29;
+  localparam int STALE_B = 30;
 
   localparam logic [6:0] COUNTER_ADDRESS [COUNTERS] = '{
     7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18,
     7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h28,
     7'h30, 7'h31, 7'h32, 7'h33, 7'h34, 7'h35, 7'h36,
     ADDR_DRAIN_WORDS, ADDR_DRAIN_CYCLES,
-    7'h19, 7'h29
+    7'h19, 7'h29,
+    7'h1A, 7'h2A
   };
 
   logic                wr_sync;
@@ -131,7 +138,7 @@
   logic [6:0]          read_address_q;
   logic [COUNTERS-1:0] read_hit;
   logic [31:0]         counter [COUNTERS];
-  logic [31:0]         counter_value;
+  logic [31:0]         stale_value;
 
   logic [6:0]          control;
   logic [6:0]          irq_enable;
@@ -250,6 +257,8 @@
     count_first[DRAIN_CYCLES] = ev_drain_cycle;
     count_first[OVERFLOW_A] = overflow_a != '0;
     count_first[OVERFLOW_B] = overflow_b != '0;
+    count_first[STALE_A] = ev_stale_a;
+    count_first[STALE_B] = ev_stale_b;
     count_second[DUPLICATE_A] = ev_duplicate_a;
     count_second[DUPLICATE_B] = ev_duplicate_b;
   end
@@ -288,7 +297,7 @@
 
     // The sums come from the counter alone, and the gate opens only for an
     // event or a clear, so the counter needs no path that holds its value.
-    if (i >= OVERFLOW_A) begin : g_amount
+    if (i == OVERFLOW_A || i == OVERFLOW_B) begin : g_amount
       assign next = value + 32'(overflow_due[i - OVERFLOW_A]);
     end else begin : g_step
       logic [31:0] plus_one;
@@ -478,13 +487,31 @@
     endcase
   end
 
+  // The read value of the registers and of the counters before STALE_A passes
+  // a synthesis boundary, and the two stale counters are ORed in after it, so
+  // that the read logic that the chip already has stays and the change adds
+  // only the stale counters' terms.
+  logic [31:0] read_value_base;
+  logic [31:0] read_value_kept;
+  logic [31:0] counter_value_base;
+
   always_comb begin
-    counter_value = '0;
-    for (int i = 0; i < COUNTERS; i++) begin
-      counter_value = counter_value | (counter[i] & {32{read_hit[i]}});
+    counter_value_base = '0;
+    for (int i = 0; i < STALE_A; i++) begin
+      counter_value_base = counter_value_base | (counter[i] & {32{read_hit[i]}});
     end
   end
 
+  assign read_value_base = register_value | counter_value_base;
+
+  oc_eco_cut #(
+    .WIDTH (32)
+  ) u_read_cut (
+    .in  (read_value_base),
+    .out (read_value_kept)
+  );
+  assign stale_value = (counter[STALE_A] & {32{read_hit[STALE_A]}}) | (counter[STALE_B] & {32{read_hit[STALE_B]}});
+
   oc_clock_gate u_rd_data_gate (
     .clk         (clk),
     .enable      (read),
@@ -496,7 +523,7 @@
     if (!rst_n) begin
       rd_data_q <= '0;
     end else begin
-      rd_data_q <= register_value | counter_value;
+      rd_data_q <= read_value_kept | stale_value;
     end
   end
 
--- a/rtl/oc_rx_filter.sv
+++ b/rtl/oc_rx_filter.sv
@@ -21,6 +21,10 @@
   input  stamp_t               now,
   input  logic                 tag_hold,
 
+  input  logic                 frame_load,
+  input  logic [31:0]          frame_timestamp,
+  input  logic                 frame_clear,
+
   input  logic                 other_active,
   output logic                 active,
   output logic                 restart,
@@ -49,6 +53,7 @@
   output logic                 ev_overwrite,
   output logic                 ev_duplicate,
   output logic                 ev_late,
+  output logic                 ev_stale,
   output logic [DROP_BITS-1:0] ev_overflow
 );
 
@@ -459,6 +464,36 @@
     end
   end
 
+  // timestamp of the frame being assembled, as the merge plays it
+  logic [31:0] frame;
+  logic        frame_known;
+
+  // only the sign of the difference is read
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [31:0] frame_lead;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_known <= 1'b0;
+    end else if (!path_rst_n) begin
+      frame_known <= 1'b0;
+    end else if (frame_clear) begin
+      frame_known <= 1'b0;
+    end else if (frame_load) begin
+      frame_known <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (frame_load) begin
+      frame <= frame_timestamp;
+    end
+  end
+
+  // the packet's timestamp precedes the frame when the difference is negative as a signed number
+  assign frame_lead = held_word0[31:0] - frame;
+
   // classification
   seq_t                     distance;
   logic                     in_range;
@@ -468,11 +503,13 @@
   logic                     snap_history;
   logic                     snap_holds;
   logic                     snap_run;
+  logic                     snap_stale;
   logic                     class_accept;
   logic                     class_duplicate;
   logic                     class_overwrite;
   logic                     class_out;
   logic                     class_range;
+  logic                     class_stale;
   logic                     restart_armed;
   logic [2:0]               run_count;
   logic [2:0]               run_next;
@@ -493,19 +530,20 @@
       snap_history <= history_q;
       snap_holds <= tag_seq_q == seq[31:SLOT_BITS];
       snap_run <= seq == run_last + 32'd1;
+      snap_stale <= frame_known && frame_lead[31];
     end
   end
 
   logic decide_out;
   logic decide_restart;
-  logic decide_write;
+  logic decide_stale;
   logic decide_defer;
   logic restart_settled;
 
   assign decide_out = snap_synced && !in_range && !behind;
   assign run_next = (run_count != 3'd0 && snap_run) ? (run_count == 3'(RESTART_RUN) ? run_count : run_count + 3'd1) : 3'd1;
   assign decide_restart = decide_out && run_next == 3'(RESTART_RUN) && !other_active_q;
-  assign decide_write = !pt_bad && !ssrc_bad && snap_free && (!snap_synced || in_range || decide_restart);
+  assign decide_stale = snap_synced && snap_stale && !decide_restart;
 
   // A restarting packet whose slot is held writes nothing until its restart has
   // freed the windows, and is then judged again, so that only the slot of a packet
@@ -513,40 +551,85 @@
   // waits for their checks.
   assign decide_defer = !pt_bad && !ssrc_bad && !snap_free && decide_restart;
 
+  // A stale copy is decided as if it were not stale, and the stale check then
+  // clears the decision. The next values without the check pass a synthesis
+  // boundary (oc_eco_cut), so that the logic that the chip already has stays
+  // and the check adds only its own gates.
+  logic       decide_drop;
+  logic       decide_write_base;
+  logic       class_accept_base;
+  logic       class_duplicate_base;
+  logic       class_overwrite_base;
+  logic       writing_base;
+  logic [3:0] decision_kept;
+
+  assign decide_drop = state == DECIDE && decide_stale;
+  assign decide_write_base = !pt_bad && !ssrc_bad && snap_free && (!snap_synced || in_range || decide_restart);
+
+  always_comb begin
+    class_accept_base = class_accept;
+    class_duplicate_base = class_duplicate;
+    class_overwrite_base = class_overwrite;
+    writing_base = writing;
+    if (state == DECIDE) begin
+      class_accept_base = snap_free && (!snap_synced || in_range || decide_restart);
+      class_duplicate_base = !snap_free && snap_holds && (!snap_synced || in_range) || snap_synced && behind && snap_history;
+      class_overwrite_base = !snap_free && (decide_restart || !snap_holds && (!snap_synced || in_range));
+      writing_base = decide_write_base;
+    end else if (state == RESTART_WAIT && restart_settled) begin
+      class_accept_base = free_q;
+      class_overwrite_base = !free_q;
+      writing_base = free_q;
+    end else if (state == IDLE) begin
+      writing_base = 1'b0;
+    end
+  end
+
+  oc_eco_cut #(
+    .WIDTH (4)
+  ) u_decision_cut (
+    .in  ({writing_base, class_overwrite_base, class_duplicate_base, class_accept_base}),
+    .out (decision_kept)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       class_accept <= 1'b0;
       class_duplicate <= 1'b0;
       class_overwrite <= 1'b0;
-      class_out <= 1'b0;
-      class_range <= 1'b0;
-      restart_armed <= 1'b0;
       writing <= 1'b0;
-      write_deferred <= 1'b0;
     end else if (!path_rst_n) begin
       class_accept <= 1'b0;
       class_duplicate <= 1'b0;
       class_overwrite <= 1'b0;
+      writing <= 1'b0;
+    end else begin
+      class_accept <= decision_kept[0] && !decide_drop;
+      class_duplicate <= decision_kept[1] && !decide_drop;
+      class_overwrite <= decision_kept[2] && !decide_drop;
+      writing <= decision_kept[3] && !decide_drop;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       class_out <= 1'b0;
       class_range <= 1'b0;
+      class_stale <= 1'b0;
+      restart_armed <= 1'b0;
+      write_deferred <= 1'b0;
+    end else if (!path_rst_n) begin
+      class_out <= 1'b0;
+      class_range <= 1'b0;
+      class_stale <= 1'b0;
       restart_armed <= 1'b0;
-      writing <= 1'b0;
       write_deferred <= 1'b0;
     end else if (state == DECIDE) begin
-      class_accept <= snap_free && (!snap_synced || in_range || decide_restart);
-      class_duplicate <= !snap_free && snap_holds && (!snap_synced || in_range) || snap_synced && behind && snap_history;
-      class_overwrite <= !snap_free && (decide_restart || !snap_holds && (!snap_synced || in_range));
       class_out <= decide_out;
       class_range <= !snap_synced || in_range || behind;
+      class_stale <= decide_stale;
       restart_armed <= decide_restart;
-      writing <= decide_write;
       write_deferred <= decide_defer;
-    end else if (state == RESTART_WAIT && restart_settled) begin
-      class_accept <= free_q;
-      class_overwrite <= !free_q;
-      writing <= free_q;
-    end else if (state == IDLE) begin
-      writing <= 1'b0;
     end
   end
 
@@ -631,6 +714,7 @@
   logic       final_overwrite;
   logic       final_duplicate;
   logic       final_late;
+  logic       final_stale;
   logic       final_accept;
   logic       final_range;
   logic [14:0] bytes_held;
@@ -649,6 +733,30 @@
     end
   end
 
+  // late as if no copy were stale, through a synthesis boundary, and cleared
+  // after for a stale copy, as in the decision above
+  logic final_late_base;
+  logic final_late_kept;
+
+  assign final_late_base = (state == CLOSE && close_ready)
+      ? header_good && !size_bad && !oversize && !class_accept && !class_overwrite && !class_duplicate
+      : final_late;
+
+  oc_eco_cut u_late_cut (
+    .in  (final_late_base),
+    .out (final_late_kept)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      final_late <= 1'b0;
+    end else if (!path_rst_n) begin
+      final_late <= 1'b0;
+    end else begin
+      final_late <= final_late_kept && !(state == CLOSE && close_ready && class_stale);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       final_pt <= 1'b0;
@@ -657,7 +765,7 @@
       final_oversize <= 1'b0;
       final_overwrite <= 1'b0;
       final_duplicate <= 1'b0;
-      final_late <= 1'b0;
+      final_stale <= 1'b0;
       final_accept <= 1'b0;
       final_range <= 1'b0;
     end else if (!path_rst_n) begin
@@ -667,7 +775,7 @@
       final_oversize <= 1'b0;
       final_overwrite <= 1'b0;
       final_duplicate <= 1'b0;
-      final_late <= 1'b0;
+      final_stale <= 1'b0;
       final_accept <= 1'b0;
       final_range <= 1'b0;
     end else if (state == CLOSE && close_ready) begin
@@ -677,7 +785,7 @@
       final_oversize <= header_good && !size_bad && oversize;
       final_overwrite <= header_good && !size_bad && !oversize && class_overwrite;
       final_duplicate <= header_good && !size_bad && !oversize && class_duplicate;
-      final_late <= header_good && !size_bad && !oversize && !class_accept && !class_overwrite && !class_duplicate;
+      final_stale <= header_good && !size_bad && !oversize && class_stale;
       final_accept <= header_good && !size_bad && !oversize && class_accept;
       final_range <= header_good && !size_bad && !oversize && class_range;
     end
@@ -727,6 +835,7 @@
       ev_overwrite <= 1'b0;
       ev_duplicate <= 1'b0;
       ev_late <= 1'b0;
+      ev_stale <= 1'b0;
     end else if (!path_rst_n) begin
       tag_ready <= 1'b0;
       packet_done <= 1'b0;
@@ -738,6 +847,7 @@
       ev_overwrite <= 1'b0;
       ev_duplicate <= 1'b0;
       ev_late <= 1'b0;
+      ev_stale <= 1'b0;
     end else begin
       tag_ready <= finish && final_accept && !drop_now && keep;
       packet_done <= report;
@@ -749,6 +859,7 @@
       ev_overwrite <= report && final_overwrite;
       ev_duplicate <= report && (final_duplicate || (final_accept && !drop_now && !keep && copy_played));
       ev_late <= report && (final_late || (final_accept && !drop_now && !keep && !copy_played));
+      ev_stale <= report && final_stale;
     end
   end
 
@@ -786,98 +897,111 @@
   assign tag.two_rows = two_rows;
 
   // sequencing
+  // The next state as if no copy were stale passes a synthesis boundary, and a
+  // stale copy then goes to BODY, as in the decision above.
   state_t state_next;
+  state_t state_next_base;
+  logic [$bits(state_t)-1:0] state_next_kept;
 
   always_comb begin
-    state_next = state;
+    state_next_base = state;
     case (state)
       IDLE: begin
         if (pop_word0 && word_last) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end else if (pop_word0) begin
-          state_next = HEADER;
+          state_next_base = HEADER;
         end
       end
       HEADER: begin
         if (truncated) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end else if (take && word_last) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end else if (take) begin
-          state_next = SNAPSHOT;
+          state_next_base = SNAPSHOT;
         end
       end
       SNAPSHOT: begin
-        state_next = DECIDE;
+        state_next_base = DECIDE;
       end
       DECIDE: begin
-        if (decide_write) begin
-          state_next = WRITE_WORD0;
+        if (decide_write_base) begin
+          state_next_base = WRITE_WORD0;
         end else begin
-          state_next = BODY;
+          state_next_base = BODY;
         end
       end
       RESTART_WAIT: begin
         if (restart_settled && free_q) begin
-          state_next = WRITE_WORD0;
+          state_next_base = WRITE_WORD0;
         end else if (restart_settled) begin
-          state_next = word3_last ? CLOSE : BODY;
+          state_next_base = word3_last ? CLOSE : BODY;
         end
       end
       WRITE_WORD0: begin
         if (!write_enable || !spare_valid) begin
-          state_next = WRITE_WORD1;
+          state_next_base = WRITE_WORD1;
         end
       end
       WRITE_WORD1: begin
         if (!write_enable || !spare_valid) begin
-          state_next = write_deferred ? WRITE_WORD2 : BODY;
+          state_next_base = write_deferred ? WRITE_WORD2 : BODY;
         end
       end
       WRITE_WORD2: begin
         if (!spare_valid || !write_enable) begin
-          state_next = WRITE_WORD3;
+          state_next_base = WRITE_WORD3;
         end
       end
       WRITE_WORD3: begin
         if (!spare_valid || !write_enable) begin
-          state_next = word3_last ? CLOSE : BODY;
+          state_next_base = word3_last ? CLOSE : BODY;
         end
       end
       BODY: begin
         if (pop_word3 && write_deferred) begin
-          state_next = RESTART_WAIT;
+          state_next_base = RESTART_WAIT;
         end else if (truncated || (take && word_last)) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end
       end
       CLOSE: begin
         if (close_ready) begin
-          state_next = FINISH;
+          state_next_base = FINISH;
         end
       end
       FINISH: begin
         if (recheck) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end else if (final_accept && !drop_now && keep) begin
-          state_next = TAG;
+          state_next_base = TAG;
         end else begin
-          state_next = IDLE;
+          state_next_base = IDLE;
         end
       end
       TAG: begin
         if (withheld) begin
-          state_next = CLOSE;
+          state_next_base = CLOSE;
         end else begin
-          state_next = IDLE;
+          state_next_base = IDLE;
         end
       end
       default: begin
-        state_next = IDLE;
+        state_next_base = IDLE;
       end
     endcase
   end
 
+  oc_eco_cut #(
+    .WIDTH ($bits(state_t))
+  ) u_state_cut (
+    .in  (state_next_base),
+    .out (state_next_kept)
+  );
+
+  assign state_next = decide_drop ? BODY : state_t'(state_next_kept);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -912,6 +1036,12 @@
 
       if (tag_wr) begin
         assert (word_count >= COUNT_BITS'(4) && word_count <= COUNT_BITS'(SLOT_WORDS));
+        assert (!class_stale);
+      end
+
+      // a new sequence starts with the frame register empty
+      if (synced && !synced_q) begin
+        assert (!frame_known);
       end
 
       if (wr_req) begin
--- a/tb/oystercatcher_tb.sv
+++ b/tb/oystercatcher_tb.sv
@@ -116,7 +116,7 @@
     real period_ns;
     string file_name;
     if (!$value$plusargs("test=%s", test_name)) return "no +test given";
-    file_name = {"tests/cases/", test_name, ".hex"};
+    file_name = {"build/eco/tests/cases/", test_name, ".hex"};
     for (int i = 0; i < PROGRAM_WORDS; i++) begin
       program_words[i] = '0;
     end
@@ -449,6 +449,8 @@
     names[8'h36] = "LINES_DISCARDED";
     counters = '{"PACKETS", "PT_ERRORS", "SSRC_ERRORS", "HEADER_ERRORS", "OVERSIZE",
                  "OVERWRITE", "DUPLICATE", "LATE", "PLAYED", "OVERFLOW"};
+    if (address == 8'h1A) return "STALE_A";
+    if (address == 8'h2A) return "STALE_B";
     if (address >= 8'h10 && address <= 8'h19) return {counters[address - 8'h10], "_A"};
     if (address >= 8'h20 && address <= 8'h29) return {counters[address - 8'h20], "_B"};
     if (names.exists(address)) return names[address];
@@ -517,8 +519,8 @@
   logic [31:0] counter_held [int];
 
   function automatic bit is_counter(int address);
-    return (address >= 8'h0C && address <= 8'h0D) || (address >= 8'h10 && address <= 8'h19) ||
-           (address >= 8'h20 && address <= 8'h29) || (address >= 8'h30 && address <= 8'h36);
+    return (address >= 8'h0C && address <= 8'h0D) || (address >= 8'h10 && address <= 8'h1A) ||
+           (address >= 8'h20 && address <= 8'h2A) || (address >= 8'h30 && address <= 8'h36);
   endfunction
 
   task automatic forget_count(int address);
@@ -1189,6 +1191,8 @@
     .filter_events_b    ('0),
     .overflow_a         ('0),
     .overflow_b         ('0),
+    .ev_stale_a         (1'b0),
+    .ev_stale_b         (1'b0),
     .ev_played_a        (1'b0),
     .ev_played_b        (1'b0),
     .ev_duplicate_a     (1'b0),
--- /dev/null
+++ b/rtl/oc_eco_cut.sv
@@ -0,0 +1,15 @@
+// A boundary that synthesis keeps, since every module keeps its hierarchy:
+// the logic on each side is optimized on its own. The stale-packet change puts
+// one after each frozen next value that it alters, so that synthesis builds the
+// change after a net that the frozen chip already has, rather than merging the
+// two into new logic.
+module oc_eco_cut #(
+  parameter int WIDTH = 1
+) (
+  input  logic [WIDTH-1:0] in,
+  output logic [WIDTH-1:0] out
+);
+
+  assign out = in;
+
+endmodule
