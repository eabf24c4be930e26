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
@@ -493,19 +530,22 @@
       snap_history <= history_q;
       snap_holds <= tag_seq_q == seq[31:SLOT_BITS];
       snap_run <= seq == run_last + 32'd1;
+      snap_stale <= frame_known && frame_lead[31];
     end
   end
 
   logic decide_out;
   logic decide_restart;
   logic decide_write;
+  logic decide_stale;
   logic decide_defer;
   logic restart_settled;
 
   assign decide_out = snap_synced && !in_range && !behind;
   assign run_next = (run_count != 3'd0 && snap_run) ? (run_count == 3'(RESTART_RUN) ? run_count : run_count + 3'd1) : 3'd1;
   assign decide_restart = decide_out && run_next == 3'(RESTART_RUN) && !other_active_q;
-  assign decide_write = !pt_bad && !ssrc_bad && snap_free && (!snap_synced || in_range || decide_restart);
+  assign decide_stale = snap_synced && snap_stale && !decide_restart;
+  assign decide_write = !pt_bad && !ssrc_bad && !decide_stale && snap_free && (!snap_synced || in_range || decide_restart);
 
   // A restarting packet whose slot is held writes nothing until its restart has
   // freed the windows, and is then judged again, so that only the slot of a packet
@@ -520,6 +560,7 @@
       class_overwrite <= 1'b0;
       class_out <= 1'b0;
       class_range <= 1'b0;
+      class_stale <= 1'b0;
       restart_armed <= 1'b0;
       writing <= 1'b0;
       write_deferred <= 1'b0;
@@ -529,15 +570,17 @@
       class_overwrite <= 1'b0;
       class_out <= 1'b0;
       class_range <= 1'b0;
+      class_stale <= 1'b0;
       restart_armed <= 1'b0;
       writing <= 1'b0;
       write_deferred <= 1'b0;
     end else if (state == DECIDE) begin
-      class_accept <= snap_free && (!snap_synced || in_range || decide_restart);
-      class_duplicate <= !snap_free && snap_holds && (!snap_synced || in_range) || snap_synced && behind && snap_history;
-      class_overwrite <= !snap_free && (decide_restart || !snap_holds && (!snap_synced || in_range));
+      class_accept <= !decide_stale && snap_free && (!snap_synced || in_range || decide_restart);
+      class_duplicate <= !decide_stale && (!snap_free && snap_holds && (!snap_synced || in_range) || snap_synced && behind && snap_history);
+      class_overwrite <= !decide_stale && !snap_free && (decide_restart || !snap_holds && (!snap_synced || in_range));
       class_out <= decide_out;
       class_range <= !snap_synced || in_range || behind;
+      class_stale <= decide_stale;
       restart_armed <= decide_restart;
       writing <= decide_write;
       write_deferred <= decide_defer;
@@ -631,6 +674,7 @@
   logic       final_overwrite;
   logic       final_duplicate;
   logic       final_late;
+  logic       final_stale;
   logic       final_accept;
   logic       final_range;
   logic [14:0] bytes_held;
@@ -658,6 +702,7 @@
       final_overwrite <= 1'b0;
       final_duplicate <= 1'b0;
       final_late <= 1'b0;
+      final_stale <= 1'b0;
       final_accept <= 1'b0;
       final_range <= 1'b0;
     end else if (!path_rst_n) begin
@@ -668,6 +713,7 @@
       final_overwrite <= 1'b0;
       final_duplicate <= 1'b0;
       final_late <= 1'b0;
+      final_stale <= 1'b0;
       final_accept <= 1'b0;
       final_range <= 1'b0;
     end else if (state == CLOSE && close_ready) begin
@@ -677,7 +723,8 @@
       final_oversize <= header_good && !size_bad && oversize;
       final_overwrite <= header_good && !size_bad && !oversize && class_overwrite;
       final_duplicate <= header_good && !size_bad && !oversize && class_duplicate;
-      final_late <= header_good && !size_bad && !oversize && !class_accept && !class_overwrite && !class_duplicate;
+      final_late <= header_good && !size_bad && !oversize && !class_accept && !class_overwrite && !class_duplicate && !class_stale;
+      final_stale <= header_good && !size_bad && !oversize && class_stale;
       final_accept <= header_good && !size_bad && !oversize && class_accept;
       final_range <= header_good && !size_bad && !oversize && class_range;
     end
@@ -727,6 +774,7 @@
       ev_overwrite <= 1'b0;
       ev_duplicate <= 1'b0;
       ev_late <= 1'b0;
+      ev_stale <= 1'b0;
     end else if (!path_rst_n) begin
       tag_ready <= 1'b0;
       packet_done <= 1'b0;
@@ -738,6 +786,7 @@
       ev_overwrite <= 1'b0;
       ev_duplicate <= 1'b0;
       ev_late <= 1'b0;
+      ev_stale <= 1'b0;
     end else begin
       tag_ready <= finish && final_accept && !drop_now && keep;
       packet_done <= report;
@@ -749,6 +798,7 @@
       ev_overwrite <= report && final_overwrite;
       ev_duplicate <= report && (final_duplicate || (final_accept && !drop_now && !keep && copy_played));
       ev_late <= report && (final_late || (final_accept && !drop_now && !keep && !copy_played));
+      ev_stale <= report && final_stale;
     end
   end
 
@@ -912,6 +962,12 @@
 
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
