diff -ruN a/model/gts_ref_model.sv b/model/gts_ref_model.sv
--- a/model/gts_ref_model.sv
+++ b/model/gts_ref_model.sv
@@ -130,6 +130,7 @@
     longint    rejected_below;
     longint    rejected_above;
     longint    late_fills;
+    longint    late_below;
     longint    expired;
     longint    session_expired;
 
@@ -193,6 +194,7 @@
       rejected_below = 0;
       rejected_above = 0;
       late_fills = 0;
+      late_below = 0;
       expired = 0;
       session_expired = 0;
     endfunction
@@ -260,6 +262,15 @@
         while (pending[h].size() > 0 && pending[h][0].deadline < at) begin
           outcome_t outcome;
           outcome = apply(base[h], pending[h][0]);
+          // A full fill that dropped a commit is granted ahead of a partial
+          // fill or mark that waited beside it, which then finds the order
+          // filled. Without the commit the order is unknown here.
+          if (pending[h].size() > 1 && yields(pending[h][0]) && !outcome.rejected
+              && pending[h][1].op == OP_FILL && pending[h][1].full && pending[h][1].gen == pending[h][0].gen
+              && pending[h][1].accepted - pending[h][0].accepted <= bound) begin
+            rejected_above++;
+            late_below += outcome.late;
+          end
           if (trace && outcome.rejected)
             $display("TRACE %0d model rejects %s of order %0d accepted in cycle %0d", at,
                      op_name(pending[h][0].op, pending[h][0].full), h, pending[h][0].accepted);
@@ -573,6 +584,40 @@
       return high;
     endfunction
 
+    // A full fill of the commit's generation, matched at or before its tick and
+    // accepted at least four cycles before the message, reached a lane by the
+    // confirm and dropped the commit.
+    function bit drops_commit(command_t command, bit [2:0] gen, bit [47:0] tick, longint at);
+      return command.op == OP_FILL && command.full && command.gen == gen
+             && !tick_later(command.value, tick) && command.accepted <= at - 4;
+    endfunction
+
+    // Partial fills and marks do not hold a full fill back at the confirm.
+    function bit yields(command_t command);
+      return (command.op == OP_FILL || command.op == OP_TRIGGER) && !command.full;
+    endfunction
+
+    // An older partial fill and an older mark of the order can take both
+    // lanes, and the full fill then waits at its channel head past the
+    // window, so either may win.
+    function bit overtakes(int h, int first, bit [2:0] gen, bit [47:0] tick, longint at);
+      bit fill_ahead;
+      bit mark_ahead;
+      fill_ahead = 0;
+      mark_ahead = 0;
+      for (int q = first; q < pending[h].size(); q++) begin
+        if (drops_commit(pending[h][q], gen, tick, at))
+          return !(fill_ahead && mark_ahead);
+        if (!yields(pending[h][q]))
+          return 0;
+        if (pending[h][q].op == OP_FILL)
+          fill_ahead = 1;
+        else
+          mark_ahead = 1;
+      end
+      return 0;
+    endfunction
+
     function string describe(int h);
       string text;
       text = $sformatf("order %0d is %s gen %0d %s tick 0x%0h", h, state_name(base[h].state), base[h].gen,
@@ -695,6 +740,8 @@
             fits = 0;
           if (pending[h][p].accepted < issued_after)
             fits = 0;
+          if (strict && overtakes(h, p, gen, tick, at))
+            fits = 0;
         end
         if (fits) begin
           int total;
diff -ruN a/rtl/bletilla_gts.sv b/rtl/bletilla_gts.sv
--- a/rtl/bletilla_gts.sv
+++ b/rtl/bletilla_gts.sv
@@ -162,6 +162,7 @@
   logic        cfg_loaded;
 
   logic [31:0] stat_expired;
+  logic [31:0] stat_expired_sent;
   logic [31:0] stat_rejected;
   logic [31:0] stat_late_fills;
   logic [5:0]  stat_lock_peak;
@@ -236,7 +237,7 @@
     .c_token_rate       (cfg_token_rate),
     .c_token_depth      (cfg_token_depth),
     .c_loaded           (cfg_loaded),
-    .c_expired          (stat_expired),
+    .c_expired          (stat_expired_sent),
     .c_rejected         (stat_rejected),
     .c_late_fills       (stat_late_fills),
     .c_lock_peak        (stat_lock_peak),
@@ -407,6 +408,7 @@
   logic                            cm_valid;
   commit_t                         cm;
   logic                            cm_grant;
+  logic                            cm_dropped;
   logic   [1:0]                    gr_valid;
   event_t [1:0]                    gr_event;
   logic   [1:0][ENTRY_W-1:0]       gr_entry;
@@ -414,6 +416,7 @@
   logic   [ENTRY_W-1:0]            cf_entry;
   logic   [HANDLE_W-1:0]           cf_handle;
   logic                            msg_valid;
+  logic                            msg_drop;
   expiry_t                         msg;
   logic   [BANKS-1:0]              rel_valid;
   logic   [BANKS-1:0][ENTRY_W-1:0] rel_entry;
@@ -440,6 +443,7 @@
     .cm_valid        (cm_valid),
     .cm              (cm),
     .cm_grant        (cm_grant),
+    .cm_dropped      (cm_dropped),
     .gr_valid        (gr_valid),
     .gr_event        (gr_event),
     .gr_entry        (gr_entry),
@@ -447,6 +451,7 @@
     .cf_entry        (cf_entry),
     .cf_handle       (cf_handle),
     .msg_valid       (msg_valid),
+    .msg_drop        (msg_drop),
     .msg             (msg),
     .rel_valid       (rel_valid),
     .rel_entry       (rel_entry),
@@ -568,6 +573,7 @@
       .ev                (bk_ev[b]),
       .ev_entry          (bk_ev_entry[b]),
       .cf_valid          (bk_cf_valid[b]),
+      .cf_dropped        (cm_dropped),
       .cf_word           (bk_cf_word[b]),
       .cf_entry          (bk_cf_entry[b]),
       .rel_valid         (bk_rel_valid[b]),
@@ -663,13 +669,15 @@
     .credit_return (credit_return),
     .cm_valid      (cm_valid),
     .cm            (cm),
-    .cm_grant      (cm_grant)
+    .cm_grant      (cm_grant),
+    .cm_dropped    (cm_dropped)
   );
 
   gts_expiry_tx u_expiry_tx (
     .clk           (clk),
     .rst_n         (control_rst_n),
     .msg_valid     (msg_valid),
+    .msg_drop      (msg_drop),
     .msg           (msg),
     .credit_avail  (credit_avail),
     .credit_take   (credit_take),
@@ -678,6 +686,7 @@
     .exp_data      (exp_data),
     .exp_credit    (exp_credit),
     .expired       (stat_expired),
+    .expired_sent  (stat_expired_sent),
     .credit_excess (stat_credit_excess)
   );
 
diff -ruN a/rtl/gts_bank.sv b/rtl/gts_bank.sv
--- a/rtl/gts_bank.sv
+++ b/rtl/gts_bank.sv
@@ -12,6 +12,7 @@
   input  event_t [1:0]            ev,
   input  logic [1:0][ENTRY_W-1:0] ev_entry,
   input  logic                    cf_valid,
+  input  logic                    cf_dropped,
   input  logic [WORD_W-1:0]       cf_word,
   input  logic [ENTRY_W-1:0]      cf_entry,
   output logic                    rel_valid,
@@ -136,6 +137,7 @@
     .ev            (ev),
     .ev_entry      (ev_entry),
     .cf_valid      (cf_valid),
+    .cf_dropped    (cf_dropped),
     .cf_word       (cf_word),
     .cf_entry      (cf_entry),
     .rel_valid     (rel_valid),
diff -ruN a/rtl/gts_bank_state.sv b/rtl/gts_bank_state.sv
--- a/rtl/gts_bank_state.sv
+++ b/rtl/gts_bank_state.sv
@@ -12,6 +12,7 @@
   input  event_t [1:0]            ev,
   input  logic [1:0][ENTRY_W-1:0] ev_entry,
   input  logic                    cf_valid,
+  input  logic                    cf_dropped,   // the confirm of the last cycle was dropped
   input  logic [WORD_W-1:0]       cf_word,
   input  logic [ENTRY_W-1:0]      cf_entry,
   output logic                    rel_valid,
@@ -170,24 +171,28 @@
 
   assign cf_head = cf_fifo[cf_rd_ptr];
 
+  logic           cf_arrive;
+
+  assign cf_arrive = cf_valid && !cf_dropped;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cf_wr_ptr <= '0;
       cf_rd_ptr <= '0;
       cf_count  <= '0;
     end else begin
-      if (cf_valid) begin
+      if (cf_arrive) begin
         cf_wr_ptr <= cf_wr_ptr + 3'd1;
       end
       if (cf_take) begin
         cf_rd_ptr <= cf_rd_ptr + 3'd1;
       end
-      cf_count <= cf_count + {3'd0, cf_valid} - {3'd0, cf_take};
+      cf_count <= cf_count + {3'd0, cf_arrive} - {3'd0, cf_take};
     end
   end
 
   always_ff @(posedge clk) begin
-    if (cf_valid) begin
+    if (cf_arrive) begin
       cf_fifo[cf_wr_ptr].word  <= cf_word;
       cf_fifo[cf_wr_ptr].entry <= cf_entry;
     end
@@ -307,6 +312,8 @@
   logic        event_accept;
   logic        event_kill;
   logic        kill_op;
+  logic        fill_won;
+  logic        head_won;
 
   assign event_head   = ev_fifo[0];
   assign gen_match    = (state_rdata.gen == event_head.gen);
@@ -314,6 +321,17 @@
   assign was_expiring = (state_rdata.state == ST_EXPIRING);
   assign was_live     = was_armed || was_expiring;
   assign is_place_op  = (event_head.op == OP_ARM) || (event_head.op == OP_MODIFY);
+  assign fill_won     = event_head.session && (event_head.op == OP_FILL);
+
+  // The head waits at least one cycle in S_IDLE before its S_EVENT, so its
+  // mark is taken from a flop and the kill keeps the base logic behind it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_won <= 1'b0;
+    end else begin
+      head_won <= fill_won;
+    end
+  end
 
   // Inside a close window an early arm or modify joins the draining epoch.
   logic event_epoch;
@@ -356,8 +374,10 @@
         end
       end
       OP_FILL: begin
+        // A fill with session set dropped the order's commit, which had
+        // already left its queue entry, so the index may be reserved again.
         event_accept = gen_match && was_live;
-        kill_op      = event_head.full;
+        kill_op      = event_head.full && !head_won;
         if (gen_match && was_live && event_head.full) begin
           event_word.state = ST_FILLED;
         end
diff -ruN a/rtl/gts_expiry_tx.sv b/rtl/gts_expiry_tx.sv
--- a/rtl/gts_expiry_tx.sv
+++ b/rtl/gts_expiry_tx.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        msg_valid,
+  input  logic        msg_drop,
   input  expiry_t     msg,
   output logic        credit_avail,
   input  logic        credit_take,
@@ -13,39 +14,58 @@
   output logic [95:0] exp_data,
   input  logic        exp_credit,
   output logic [31:0] expired,
+  output logic [31:0] expired_sent,
   output logic        credit_excess
 );
 
   localparam int CREDIT_W = $clog2(EXP_CREDITS + 1);
 
   // OUTPUT REGISTER
+  // A confirm that a fill dropped is loaded as well and held off the port by
+  // a flop of the drop, so that the late drop reaches one flop only.
+  logic        exp_loaded;
+  logic        exp_drop;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      exp_valid <= 1'b0;
+      exp_loaded <= 1'b0;
+      exp_drop   <= 1'b0;
     end else begin
-      exp_valid <= msg_valid;
+      exp_loaded <= msg_valid;
+      exp_drop   <= msg_drop;
     end
   end
 
+  assign exp_valid = exp_loaded && !exp_drop;
+
   always_ff @(posedge clk) begin
     if (msg_valid) begin
-      exp_data <= {expired, msg.handle, msg.gen, msg.session, msg.trig, msg.tick};
+      exp_data <= {expired_sent, msg.handle, msg.gen, msg.session, msg.trig, msg.tick};
     end
   end
 
   // SEQUENCE NUMBER
+  // The count takes a message at its load, as the base does, and a dropped
+  // one is taken back in the cycle after. In that cycle the number of the
+  // dropped message is still in exp_data, so the messages sent are read
+  // from there and the count never steps back.
+  assign expired_sent = exp_drop ? exp_data[95:64] : expired;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       expired <= '0;
     end else if (msg_valid) begin
-      expired <= expired + 1'b1;
+      expired <= expired_sent + 1'b1;
+    end else begin
+      expired <= expired_sent;
     end
   end
 
   // CREDITS
   logic                credit_in;
   logic                credit_kept;
-  logic [CREDIT_W-1:0] credit_owed;      // messages sent and not yet returned
+  logic [CREDIT_W-1:0] credit_owed;      // messages loaded and not yet returned
+  logic [CREDIT_W-1:0] owed_sent;
   logic [CREDIT_W-1:0] credit_count;
   logic [CREDIT_W-1:0] credit_next;
 
@@ -59,13 +79,14 @@
 
   // A credit that arrives while the receiver holds no message is dropped and
   // flagged until rst_n, so the count never passes EXP_CREDITS.
-  assign credit_kept = credit_in && (credit_owed != '0);
+  assign owed_sent   = credit_owed - CREDIT_W'(exp_drop);
+  assign credit_kept = credit_in && (owed_sent != '0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit_owed <= '0;
     end else begin
-      credit_owed <= credit_owed + CREDIT_W'(msg_valid) - CREDIT_W'(credit_kept);
+      credit_owed <= owed_sent + CREDIT_W'(msg_valid) - CREDIT_W'(credit_kept);
     end
   end
 
diff -ruN a/rtl/gts_lock_table.sv b/rtl/gts_lock_table.sv
--- a/rtl/gts_lock_table.sv
+++ b/rtl/gts_lock_table.sv
@@ -30,6 +30,7 @@
   input  logic                            cm_valid,
   input  commit_t                         cm,
   output logic                            cm_grant,
+  output logic                            cm_dropped,   // credit and token of a dropped commit
 
   // GRANTS TO THE CROSSBAR
   output logic   [1:0]                    gr_valid,
@@ -41,6 +42,7 @@
   output logic   [ENTRY_W-1:0]            cf_entry,
   output logic   [HANDLE_W-1:0]           cf_handle,
   output logic                            msg_valid,
+  output logic                            msg_drop,     // the confirm in this cycle is dropped
   output expiry_t                         msg,
 
   // RELEASES AND CREDITS
@@ -166,6 +168,12 @@
   logic                              same_bank;     // both lanes hold one bank
   logic                              lane1_before_lane0;
   logic [1:0][1:0]                   lane_channel;  // channel of each lane's event
+  logic                              fill_lane;     // lane of an ECO A fill against the confirm
+  logic                              dropped;       // a fill dropped the last cycle's confirm
+  logic                              drop_lane;     // lane of that winning fill
+  // Kept as one net, so that the ECO flow finds the drop in the netlist
+  // and gates the base confirm with it.
+  (* keep *) logic                   fill_wins;
 
   always_ff @(posedge clk) begin
     if (next_load[0]) begin
@@ -224,6 +232,14 @@
         lane1_before_lane0 <= lane1_before_lane0;
       end
     endcase
+
+    // A winning fill goes before the partial fill or mark of its order in
+    // the other lane, which then waits for it as for any older request. The
+    // drop comes late in the confirm cycle, so its flops set the bit one
+    // cycle later, while the commit entry still holds both lanes.
+    if (dropped && same_lanes) begin
+      lane1_before_lane0 <= drop_lane;
+    end
   end
 
   // ARRIVAL ORDER
@@ -318,17 +334,30 @@
   logic                              grant1;
   logic                              commit_alloc;
 
+  logic [1:0]                        won_lane;
+  logic [COMMITS-1:0]                drop_slot;     // commit entry of the drop
+  logic [COMMITS-1:0]                drop_release;
+
   assign clear  = req_valid & ~hit & ~blocked;
   assign yield0 = clear[1] & same_bank & lane1_before_lane0 & fits1_alone & !fits1_pair;
   assign grant0 = clear[0] & fits0 & !yield0;
   assign grant1 = clear[1] & (grant0 ? fits1_pair : fits1_alone);
 
-  assign cm_grant     = clear[2] & (!cm.live | cm_first_ok);
-  assign commit_alloc = clear[2] & cm.live & cm_first_ok;
+  // The dropped commit returns its credit in this cycle, so no other commit
+  // may be granted and return one too.
+  assign cm_grant     = clear[2] & !dropped & (!cm.live | cm_first_ok);
+  assign commit_alloc = clear[2] & !dropped & cm.live & cm_first_ok;
 
   assign lane_grant = {grant1, grant0};
   assign gr_valid   = {grant1, grant0};
-  assign gr_event   = lane_event;
+
+  // A winning fill is marked by its session bit, which fills leave clear, so
+  // that the bank skips the kill of the stale queue index.
+  always_comb begin
+    gr_event            = lane_event;
+    gr_event[0].session = lane_event[0].session | won_lane[0];
+    gr_event[1].session = lane_event[1].session | won_lane[1];
+  end
 
   // ENTRY INDICES
   logic [ENTRY_W-1:0]                first_index;
@@ -479,8 +508,8 @@
     if (!rst_n) begin
       lane_commit_hit <= '0;
     end else begin
-      lane_commit_hit[0] <= next_load[0] ? commit_first : commit_held[0];
-      lane_commit_hit[1] <= next_load[1] ? (next_pair ? commit_second : commit_first) : commit_held[1];
+      lane_commit_hit[0] <= (next_load[0] ? commit_first : commit_held[0]) & ~drop_release;
+      lane_commit_hit[1] <= (next_load[1] ? (next_pair ? commit_second : commit_first) : commit_held[1]) & ~drop_release;
     end
   end
 
@@ -691,7 +720,7 @@
     if (!rst_n) begin
       cm_entry_valid <= '0;
     end else begin
-      cm_entry_valid <= (cm_entry_valid & ~cm_release) | (commit_alloc ? cm_first : '0);
+      cm_entry_valid <= (cm_entry_valid & ~cm_release & ~drop_release) | (commit_alloc ? cm_first : '0);
     end
   end
 
@@ -773,11 +802,80 @@
     end
   end
 
-  assign cf_valid  = confirm_valid;
-  assign cf_entry  = confirm_entry;
-  assign cf_handle = confirm_msg.handle;
-  assign msg_valid = confirm_valid;
-  assign msg       = confirm_msg;
+  // FILL AGAINST THE CONFIRM
+  // In the confirm cycle a full fill of the order with the entry's generation
+  // that waits in a lane, behind no older request, drops the commit if it
+  // matched at or before the tick. Each lane has its own compare, so that the
+  // lane select, which waits for the entry hits, comes after the compares.
+  logic [1:0]                        fill_hits;
+  logic [1:0]                        yielding;
+  logic [1:0]                        fill_held;
+  logic [1:0]                        fill_contends;
+  logic [1:0][TICK_W-1:0]            match_margin;
+  logic [1:0]                        tick_ok;
+
+  // Partial fills and marks never hold a full fill back. A request that goes
+  // before a lane's event can only wait in the other lane, because the lane
+  // arbiter holds back a head while such a request waits in a channel.
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      yielding[r] = lane_event[r].op[2] & !lane_event[r].full;
+    end
+  end
+
+  assign fill_held[0] = lane_valid[1] & same_lanes & !yielding[1] & lane1_before_lane0;
+  assign fill_held[1] = lane_valid[0] & same_lanes & !yielding[0] & !lane1_before_lane0;
+
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      fill_hits[r]     = lane_valid[r] & (lane_event[r].op == OP_FILL) & lane_event[r].full
+                       & (|(cm_hit[r] & confirm_slot));
+      fill_contends[r] = fill_hits[r] & (lane_event[r].gen == confirm_msg.gen) & !fill_held[r];
+    end
+  end
+
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      match_margin[r] = confirm_msg.tick - lane_event[r].tick;
+      tick_ok[r]      = !match_margin[r][TICK_W-1];
+    end
+  end
+
+  // When both lanes hold a full fill of the order, the older one decides.
+  assign fill_lane = !fill_hits[0] | (fill_hits[1] & lane1_before_lane0);
+  assign fill_wins = confirm_valid & (fill_lane ? fill_contends[1] & tick_ok[1] : fill_contends[0] & tick_ok[0]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      won_lane  <= '0;
+      dropped   <= 1'b0;
+      drop_lane <= 1'b0;
+      drop_slot <= '0;
+    end else begin
+      won_lane[0] <= (won_lane[0] & !grant0) | (fill_wins & !fill_lane);
+      won_lane[1] <= (won_lane[1] & !grant1) | (fill_wins & fill_lane);
+      dropped     <= fill_wins;
+      drop_lane   <= fill_lane;
+      drop_slot   <= fill_wins ? confirm_slot : '0;
+    end
+  end
+
+  // The bank never releases a dropped commit, so the drop frees its entry
+  // from a flop, one cycle after the confirm. Until then the entry holds the
+  // order against both lanes, so the winning fill is granted one cycle
+  // later, and then by its age alone.
+  assign drop_release = drop_slot;
+
+  // The confirm leaves as in the base, and the drop reaches the banks and
+  // the port from flops one cycle later, because the compare comes late in
+  // the confirm cycle and the confirm paths cross the block.
+  assign cm_dropped = dropped;
+  assign cf_valid   = confirm_valid;
+  assign cf_entry   = confirm_entry;
+  assign cf_handle  = confirm_msg.handle;
+  assign msg_valid  = confirm_valid;
+  assign msg_drop   = fill_wins;
+  assign msg        = confirm_msg;
 
   // OCCUPANCY
   // Counted one cycle late to keep the adders off the grant path.
diff -ruN a/rtl/gts_shaper.sv b/rtl/gts_shaper.sv
--- a/rtl/gts_shaper.sv
+++ b/rtl/gts_shaper.sv
@@ -19,7 +19,8 @@
   output logic                credit_return,
   output logic                cm_valid,
   output commit_t             cm,
-  input  logic                cm_grant
+  input  logic                cm_grant,
+  input  logic                cm_dropped
 );
 
   // MARKET STATE
@@ -104,13 +105,14 @@
   assign waiting[1]    = cm_valid && pending.qid;
   assign q_wait        = waiting;
   assign commit_done   = cm_valid && cm_grant;
-  assign credit_return = commit_done && !cm.live;
+  assign credit_return = (commit_done && !cm.live) || cm_dropped;
   assign q_pop[0]      = (head_dead[0] && !waiting[0]) || (waiting[0] && cm_grant);
   assign q_pop[1]      = (head_dead[1] && !waiting[1]) || (waiting[1] && cm_grant);
 
   // TOKEN BUCKET
   // Tokens are kept in 1/256 units. A commit takes one token at issue and
-  // gets it back when its entry turns out dead at the grant. The returned
+  // gets it back when its entry turns out dead at the grant, or when a fill
+  // drops it at its confirm. The returned
   // token is added one cycle after the grant to keep the lock lookup off the
   // bucket.
   logic token_back;
diff -ruN a/tb/bletilla_gts_tb.sv b/tb/bletilla_gts_tb.sv
--- a/tb/bletilla_gts_tb.sv
+++ b/tb/bletilla_gts_tb.sv
@@ -907,8 +907,9 @@
       error($sformatf("REJECTED reads %0d, the model counts %0d (-%0d/+%0d for races)", value, model.rejected,
                       model.rejected_below, model.rejected_above));
     apb_read(REG_LATE_FILLS, value);
-    if (value != 32'(model.late_fills))
-      error($sformatf("LATE_FILLS reads %0d, the model counts %0d", value, model.late_fills));
+    if (value < 32'(model.late_fills - model.late_below) || value > 32'(model.late_fills))
+      error($sformatf("LATE_FILLS reads %0d, the model counts %0d (-%0d for races)", value, model.late_fills,
+                      model.late_below));
     apb_read(REG_LOCK_PEAK, value);
     if (value > 32'(LOCK_DEPTH) || (total_accepted() > 0 && value == 0))
       error($sformatf("LOCK_PEAK reads %0d with %0d event entries", value, LOCK_DEPTH));
@@ -1030,6 +1031,581 @@
     wait_cycles(48);
   endtask
 
+  // ECO A: FILL AGAINST THE CONFIRM
+  // One commit of a queued order, its credit released in cycle 0, with a fill
+  // and a trigger mark of the order at cycles counted from there. Gives the
+  // cycle of the order's message, or NO_CYCLE if none left.
+  localparam int NO_CYCLE = -1000;
+  localparam int ECO_WIDE_SHIFTS[4] = '{16, 32, 40, 47};   // match time distances, as powers of two
+
+  int eco_busy[$];   // other orders of the bank, marked in the cycles just before the fill
+
+  typedef struct {
+    int        at;
+    int        channel;
+    bit [95:0] data;
+  } eco_step_t;
+
+  eco_step_t eco_steps[$];              // further commands of the case
+  int        eco_credits[$];            // further credit releases
+  int        eco_reset_at = NO_CYCLE;   // rst_n pulse
+
+  function void eco_step(int at, int channel, bit [95:0] data);
+    eco_step_t step;
+    step.at = at;
+    step.channel = channel;
+    step.data = data;
+    eco_steps.push_back(step);
+  endfunction
+
+  task automatic eco_commit(int h, int fill_at, bit full, bit [2:0] gen_offset, bit [47:0] match, int mark_at,
+                            output int left_at);
+    int     first;
+    int     last;
+    longint origin;
+    first = 0;
+    last = 0;
+    if (fill_at != NO_CYCLE) begin
+      first = fill_at < first ? fill_at : first;
+      last = fill_at > last ? fill_at : last;
+    end
+    if (mark_at != NO_CYCLE) begin
+      first = mark_at < first ? mark_at : first;
+      last = mark_at > last ? mark_at : last;
+    end
+    if (fill_at != NO_CYCLE && fill_at - eco_busy.size() < first)
+      first = fill_at - eco_busy.size();
+    foreach (eco_steps[i]) begin
+      first = eco_steps[i].at < first ? eco_steps[i].at : first;
+      last = eco_steps[i].at > last ? eco_steps[i].at : last;
+    end
+    foreach (eco_credits[i])
+      last = eco_credits[i] > last ? eco_credits[i] : last;
+    if (eco_reset_at != NO_CYCLE)
+      last = eco_reset_at > last ? eco_reset_at : last;
+    wait_cycles(1);
+    msg_cycles.delete();
+    msg_handles.delete();
+    msg_ticks.delete();
+    record_messages = 1'b1;
+    origin = cycle + 1 - first;
+    for (int at = first; at <= last; at++) begin
+      if (at == 0)
+        credit_release = 1;
+      if (at == fill_at)
+        push(CH_FILL, notice_word({1'b0, full}, gen_used[h] + gen_offset, h, match));
+      if (at == mark_at)
+        trigger(h, 1'b0);
+      if (fill_at != NO_CYCLE && at >= fill_at - eco_busy.size() && at < fill_at)
+        trigger(eco_busy[at - fill_at + eco_busy.size()], 1'b0);
+      foreach (eco_steps[i])
+        if (eco_steps[i].at == at)
+          push(eco_steps[i].channel, eco_steps[i].data);
+      foreach (eco_credits[i])
+        if (eco_credits[i] == at)
+          credit_release++;
+      if (at == eco_reset_at)
+        pulse_core_reset(0.3, 2);
+      wait_cycles(1);
+    end
+    if (eco_reset_at != NO_CYCLE) begin
+      wait (pulse_done);
+      for (int ch = 0; ch < 4; ch++) begin
+        offer_valid[ch] = 1'b0;
+        queued[ch].delete();
+      end
+      eco_reset_at = NO_CYCLE;
+      fill_at = NO_CYCLE;
+    end
+    wait_cycles(64);
+    record_messages = 1'b0;
+    left_at = NO_CYCLE;
+    foreach (msg_handles[i])
+      if (msg_handles[i] == h)
+        left_at = int'(msg_cycles[i] - origin);
+    foreach (eco_steps[i])
+      if (fill_at != NO_CYCLE && eco_steps[i].channel == CH_FILL && eco_steps[i].at > fill_at)
+        fill_at = eco_steps[i].at;
+    if (fill_at != NO_CYCLE && last_accept[CH_FILL] != origin + fill_at)
+      error($sformatf("last fill of the case of order %0d accepted in cycle %0d of its commit, not %0d", h,
+                      last_accept[CH_FILL] - origin, fill_at));
+    eco_steps.delete();
+    eco_credits.delete();
+  endtask
+
+  function bit eco_left(int h);
+    foreach (msg_handles[i])
+      if (msg_handles[i] == h)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function void eco_expect(string name, int left_at, int expected);
+    if (left_at != expected)
+      error($sformatf("ECO A %s: the expiry %s, expected %s", name,
+                      left_at == NO_CYCLE ? "did not leave" : $sformatf("left in cycle %0d", left_at),
+                      expected == NO_CYCLE ? "none" : $sformatf("cycle %0d", expected)));
+  endfunction
+
+  task automatic race_eco_a();
+    int        h;
+    int        calibration;
+    int        held_calibration;
+    int        left;
+    int        mark_at;
+    int        second;
+    int        crowd[$];
+    bit        second_left;
+    bit [47:0] tick;
+
+    credit_mode = CREDIT_HOLD;
+    use_up_credits();
+
+    // CALIBRATION
+    // A commit with no other request is granted in calibration-3 and
+    // confirmed in calibration-1. A fill accepted in calibration-4 has the
+    // commit's stamp and reaches its lane in the confirm cycle.
+    h = take_handle(1);
+    queue_bait(h);
+    eco_commit(h, NO_CYCLE, 1'b1, 3'd0, '0, NO_CYCLE, calibration);
+    $display("race: an ECO A commit leaves %0d cycles after its credit", calibration);
+    if (calibration == NO_CYCLE || calibration < 6) begin
+      error("no usable calibration of the ECO A commit");
+      return;
+    end
+
+    // LOOKUP CYCLE
+    // The fill's first lookup falls in k-2 to k+3, the commit granted in k.
+    // Up to k+1 the fill is older and wins by arrival, in k+2 by its match
+    // time, and in k+3 it comes after the confirm.
+    for (int d = -2; d <= 3; d++) begin
+      h = take_handle((d + 8) % BANKS);
+      queue_bait(h);
+      eco_commit(h, calibration - 6 + d, 1'b1, 3'd0, model.current[h].tick, NO_CYCLE, left);
+      eco_expect($sformatf("fill looked up in k%s%0d", d < 0 ? "-" : "+", d < 0 ? -d : d), left, d == 3 ? calibration : NO_CYCLE);
+      use_up_credits();
+    end
+
+    // MATCH TIME, KIND AND GENERATION, the fill looked up in k+2
+    for (int variant = 0; variant < 5; variant++) begin
+      bit        full;
+      bit [2:0]  gen_offset;
+      bit        wins;
+      h = take_handle((variant + 3) % BANKS);
+      queue_bait(h);
+      tick = model.current[h].tick;
+      full = variant != 3;
+      gen_offset = variant == 4 ? 3'd1 : 3'd0;
+      wins = variant < 2;
+      case (variant)
+        0: tick = tick - 48'd1;
+        1: tick = '0;
+        2: tick = tick + 48'd1;
+        default: tick = tick;
+      endcase
+      eco_commit(h, calibration - 4, full, gen_offset, tick, NO_CYCLE, left);
+      eco_expect($sformatf("match variant %0d", variant), left, wins ? NO_CYCLE : calibration);
+      use_up_credits();
+    end
+
+    // WIDE MATCH TIMES, the fill looked up in k+2
+    // A fill 2^K later than the tick agrees with it in the low K bits, and one
+    // 2^K - 1 earlier differs from it by -1 there, so a compare of fewer than
+    // 48 bits fails on one of each pair. The last pair lies 2^47 - 1 from the
+    // tick, where the 48-bit sign is still defined.
+    foreach (ECO_WIDE_SHIFTS[s]) begin
+      for (int later = 0; later < 2; later++) begin
+        bit [47:0] distance;
+        h = take_handle((s * 2 + later + 5) % BANKS);
+        queue_bait(h);
+        tick = model.current[h].tick;
+        distance = ECO_WIDE_SHIFTS[s] == 47 ? (48'd1 << 47) - 48'd1 : 48'd1 << ECO_WIDE_SHIFTS[s];
+        if (later)
+          tick = tick + distance;
+        else
+          tick = tick - (ECO_WIDE_SHIFTS[s] == 47 ? distance : distance - 48'd1);
+        eco_commit(h, calibration - 4, 1'b1, 3'd0, tick, NO_CYCLE, left);
+        eco_expect($sformatf("match time %s the tick by 2^%0d%s", later ? "after" : "before", ECO_WIDE_SHIFTS[s],
+                             (ECO_WIDE_SHIFTS[s] == 47 || !later) ? " - 1" : ""), left, later ? calibration : NO_CYCLE);
+        use_up_credits();
+      end
+    end
+
+    // WAITING COMMIT
+    // A trigger mark holds the order while the commit is issued, so fills
+    // younger than the commit can wait in a lane beside it. The mark's lookup
+    // comes two cycles before the commit's first one.
+    mark_at = calibration - 8;
+    h = take_handle(2);
+    queue_bait(h);
+    eco_commit(h, NO_CYCLE, 1'b1, 3'd0, '0, mark_at, held_calibration);
+    $display("race: an ECO A commit held by a mark leaves %0d cycles after its credit", held_calibration);
+    if (held_calibration == NO_CYCLE || held_calibration - 7 <= calibration - 4) begin
+      error("no usable calibration of the held ECO A commit");
+    end else begin
+      for (int d = -1; d <= 3; d++) begin
+        h = take_handle((d + 12) % BANKS);
+        queue_bait(h);
+        eco_commit(h, held_calibration - 6 + d, 1'b1, 3'd0, model.current[h].tick, mark_at, left);
+        eco_expect($sformatf("fill beside a held commit, looked up in k%s%0d", d < 0 ? "-" : "+", d < 0 ? -d : d), left,
+                   d == 3 ? held_calibration : NO_CYCLE);
+        use_up_credits();
+      end
+
+      // A fill that waits in a lane before the confirm and one that reaches
+      // its lane in k+2 are each matched one tick before and one tick after
+      // the tick. Behind a waiting fill, a partial fill of another order with
+      // the opposite outcome follows on the fill channel, so that a compare
+      // of the other lane or of the channel head fails.
+      for (int d = -1; d <= 2; d++) begin
+        for (int later = 0; later < 2; later++) begin
+          int decoy;
+          h = take_handle((d + later + 14) % BANKS);
+          decoy = take_handle((d + later + 15) % BANKS);
+          arm(CH_PRS1, decoy, 1'b0, now_tick + 48'd60000);
+          queue_bait(h);
+          tick = later ? model.current[h].tick + 48'd1 : model.current[h].tick - 48'd1;
+          if (d <= 1)
+            eco_step(held_calibration - 4, CH_FILL, notice_word(2'b00, gen_used[decoy], decoy,
+                                                                 later ? 48'd0 : tick + (48'd1 << 20)));
+          eco_commit(h, held_calibration - 6 + d, 1'b1, 3'd0, tick, mark_at, left);
+          eco_expect($sformatf("fill beside a held commit, looked up in k%s%0d, matched %s the tick", d < 0 ? "-" : "+",
+                               d < 0 ? -d : d, later ? "after" : "before"), left, later ? held_calibration : NO_CYCLE);
+          use_up_credits();
+        end
+      end
+    end
+
+    // CREDIT AND TOKEN
+    // No credit is free and the bucket holds one token that it never refills,
+    // so the second order can leave only on what the dropped commit returns.
+    h = take_handle(3);
+    second = take_handle(4);
+    queue_bait(h);
+    queue_bait(second);
+    apb_write(REG_TOKEN_DEPTH, 32'd1);
+    apb_write(REG_TOKEN_RATE, 32'h0100);
+    pclk_cycles(4);
+    apb_write(REG_TOKEN_RATE, 32'h0000);
+    pclk_cycles(8);
+    eco_commit(h, calibration - 4, 1'b1, 3'd0, '0, NO_CYCLE, left);
+    eco_expect("credit and token return", left, NO_CYCLE);
+    second_left = 1'b0;
+    foreach (msg_handles[i])
+      second_left |= msg_handles[i] == second;
+    if (!second_left)
+      error("ECO A: the order behind a dropped commit did not leave on its credit and token");
+    apb_write(REG_TOKEN_RATE, 32'hFFFF);
+    apb_write(REG_TOKEN_DEPTH, 32'd255);
+    pclk_cycles(8);
+    use_up_credits();
+
+    // REUSED QUEUE INDEX
+    // The time queue is full behind the commit, so the pop that waits for a
+    // reservation takes the dropped commit's index as soon as it is free.
+    // Marks of three other orders of the bank take its event credits just
+    // before the fill, so the fill reaches the state word only after that
+    // pop has written the index. A kill sent by the fill would then lose the
+    // pop's expiry.
+    h = take_handle(5);
+    for (int k = 0; k < 3; k++) begin
+      eco_busy.push_back(take_handle(5));
+      arm(k % 2, eco_busy[k], 1'b0, now_tick + 48'd60000);
+    end
+    queue_bait(h);
+    for (int k = 0; k < 40; k++) begin
+      crowd.push_back(take_handle(k % BANKS));
+      arm(k % 2, crowd[k], 1'b0, now_tick + (48'd1 << model.slot_shift));
+    end
+    wait_idle();
+    wait_cycles(8);
+    now_tick = now_tick + (48'd3 << model.slot_shift);
+    wait_cycles(240);
+    eco_commit(h, calibration - 4, 1'b1, 3'd0, '0, NO_CYCLE, left);
+    eco_expect("reused queue index", left, NO_CYCLE);
+    eco_busy.delete();
+
+    credit_mode = CREDIT_PROMPT;
+    wait_owed(1'b0, 2000);
+    credit_mode = CREDIT_HOLD;
+    use_up_credits();
+    race_eco_a_lanes(calibration, held_calibration);
+
+    credit_mode = CREDIT_PROMPT;
+    wait_owed(1'b0, 2000);
+  endtask
+
+  // ECO A: TWO LANES AGAINST ONE CONFIRM
+  // The commit waits behind a mark of its order (mark in calibration-8,
+  // commit granted in held-3), so that two requests of the order can wait in
+  // the lanes beside it.
+  task automatic race_eco_a_lanes(int calibration, int held);
+    int        h;
+    int        other;
+    int        left;
+    int        mark_at;
+    bit [47:0] tick;
+    bit [31:0] rejected_before;
+    bit [31:0] rejected_after;
+    bit [31:0] late_before;
+    bit [31:0] late_after;
+
+    mark_at = calibration - 8;
+    if (held == NO_CYCLE || held - 7 <= calibration - 4) begin
+      error("no usable calibration for the ECO A cases of two lanes");
+      return;
+    end
+
+    // RESET WITH A WON FILL WAITING
+    // rst_n is asserted in k+3 while the won fill waits for an event credit.
+    // The first event of lane 0 after the reset must then be granted by the
+    // base rules, so the time order armed by it still expires.
+    // The order is queued before the other orders of its bank are armed.
+    // Far arms just ahead of a due order of the same bank have kept it from
+    // being popped for more than 3,000 cycles.
+    h = take_handle(5);
+    queue_bait(h);
+    for (int k = 0; k < 3; k++) begin
+      eco_busy.push_back(take_handle(5));
+      arm(k % 2, eco_busy[k], 1'b0, now_tick + 48'd60000);
+    end
+    wait_idle();
+    wait_cycles(16);
+    eco_reset_at = calibration;
+    eco_commit(h, calibration - 4, 1'b1, 3'd0, model.current[h].tick, NO_CYCLE, left);
+    eco_busy.delete();
+    wait_ready();
+    credit_mode = CREDIT_PROMPT;
+    h = take_handle(5);
+    arm(CH_PRS0, h, 1'b0, now_tick + 48'd1);
+    wait_idle();
+    wait_cycles(8);
+    now_tick = now_tick + (48'd2 << model.slot_shift);
+    wait_owed(1'b0, 600);
+    credit_mode = CREDIT_HOLD;
+    use_up_credits();
+
+    // OLDER PARTIAL FILL OR MARK
+    // A partial fill or a mark of the order ahead of the full fill in the
+    // other lane does not hold the full fill back. The drop sets the lanes'
+    // age bit, so the full fill is granted first and the older request finds
+    // the order filled. The model takes either order of the two grants, so
+    // the counters are read here. The partial fill is matched one tick after
+    // the order's tick, so that it would count in LATE_FILLS if it went first.
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int d = 0; d <= 2; d++) begin
+        string name;
+        if (kind == 0)
+          name = $sformatf("full fill behind an older partial fill, offset %0d", d);
+        else
+          name = $sformatf("full fill behind an older mark, offset %0d", d);
+        h = take_handle((kind * 3 + d + 1) % BANKS);
+        queue_bait(h);
+        tick = model.current[h].tick;
+        if (kind == 0)
+          eco_step(held - 7 + d, CH_FILL, notice_word(2'b00, gen_used[h], h, tick + 48'd1));
+        else
+          eco_step(held - 7 + d, CH_TRIG, notice_word(2'b00, gen_used[h], h, '0));
+
+        // The counters reach APB a few pclk cycles late.
+        pclk_cycles(16);
+        apb_read(REG_REJECTED, rejected_before);
+        apb_read(REG_LATE_FILLS, late_before);
+        eco_commit(h, held - 6 + d, 1'b1, 3'd0, tick, mark_at, left);
+        pclk_cycles(16);
+        apb_read(REG_REJECTED, rejected_after);
+        apb_read(REG_LATE_FILLS, late_after);
+
+        eco_expect(name, left, NO_CYCLE);
+        $display("race: %s, REJECTED +%0d, LATE_FILLS +%0d", name, rejected_after - rejected_before,
+                 late_after - late_before);
+        if (rejected_after - rejected_before != 32'd1 || late_after != late_before)
+          error($sformatf("ECO A %s: REJECTED +%0d and LATE_FILLS +%0d, expected +1 and +0 with the full fill first",
+                          name, rejected_after - rejected_before, late_after - late_before));
+        use_up_credits();
+      end
+    end
+
+    // NEWER FILL IN LANE 0
+    // A cancel of another order waits in lane 0 behind a partial fill of that
+    // order, so the older full fill takes lane 1 and a newer fill of another
+    // generation reaches lane 0 when the cancel leaves. The older fill must
+    // win whichever lane the compare looks at.
+    for (int e = -1; e <= 2; e++) begin
+      h = take_handle((e + 9) % BANKS);
+      other = take_handle((e + 12) % BANKS);
+      arm(CH_PRS1, other, 1'b0, now_tick + 48'd60000);
+      queue_bait(h);
+      tick = model.current[h].tick;
+      eco_step(held - 13 + e, CH_FILL, notice_word(2'b00, gen_used[other], other, '0));
+      eco_step(held - 9 + e, CH_PRS1, parser_word(OP_CANCEL, other, gen_used[other], 1'b0, '0));
+      eco_step(held - 7, CH_FILL, notice_word(2'b01, gen_used[h], h, tick));
+      eco_commit(h, held - 6, 1'b1, 3'd1, tick + 48'd1, mark_at, left);
+      eco_expect($sformatf("older fill in lane 1, cancel offset %0d", e), left, NO_CYCLE);
+      use_up_credits();
+    end
+
+    // EQUAL ARRIVAL
+    // A cancel at prs0 and a full fill accepted in one cycle. The cancel is
+    // older by its channel, so the fill waits behind it and the expiry
+    // leaves, also when the fill reaches lane 0 after the cancel took lane 1.
+    for (int e = -1; e <= 2; e++) begin
+      for (int c = 0; c < 2; c++) begin
+        h = take_handle((e + c + 17) % BANKS);
+        other = take_handle((e + c + 20) % BANKS);
+        arm(CH_PRS1, other, 1'b0, now_tick + 48'd60000);
+        queue_bait(h);
+        tick = model.current[h].tick;
+        eco_step(held - 13 + e, CH_FILL, notice_word(2'b00, gen_used[other], other, '0));
+        eco_step(held - 9 + e, CH_PRS1, parser_word(OP_CANCEL, other, gen_used[other], 1'b0, '0));
+        eco_step(held - 7 + c, CH_PRS0, parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
+        eco_commit(h, held - 7 + c, 1'b1, 3'd0, tick, mark_at, left);
+        eco_expect($sformatf("fill and prs0 cancel in one cycle, offsets %0d and %0d", e, c), left, held);
+        use_up_credits();
+      end
+    end
+
+    // TWO DROPS IN A ROW
+    // Marks of two other orders take the event credits of the first fill's
+    // bank, so that fill still waits when the second commit is dropped for
+    // the fill in lane 1. Both fills must win.
+    begin
+      int first_order;
+      int second_order;
+      int pair_calibration;
+      int second_left;
+      first_order = take_handle(6);
+      second_order = take_handle(2);
+      queue_bait(first_order);
+      queue_bait(second_order);
+      eco_credits.push_back(1);
+      eco_commit(first_order, NO_CYCLE, 1'b1, 3'd0, '0, NO_CYCLE, left);
+      pair_calibration = NO_CYCLE;
+      foreach (msg_handles[i])
+        if (msg_handles[i] == second_order)
+          pair_calibration = int'(msg_cycles[i] - msg_cycles[0]) + left;
+      $display("race: a second ECO A commit leaves %0d cycles after the first credit", pair_calibration);
+      use_up_credits();
+      if (left == NO_CYCLE || pair_calibration == NO_CYCLE) begin
+        error("no usable calibration of two ECO A commits");
+      end else begin
+        first_order = take_handle(6);
+        second_order = take_handle(2);
+        for (int k = 0; k < 2; k++) begin
+          eco_busy.push_back(take_handle(6));
+          arm(k % 2, eco_busy[k], 1'b0, now_tick + 48'd60000);
+        end
+        queue_bait(first_order);
+        queue_bait(second_order);
+        eco_credits.push_back(1);
+        eco_step(pair_calibration - 4, CH_FILL, notice_word(2'b01, gen_used[second_order], second_order,
+                                                            model.current[second_order].tick));
+        eco_commit(first_order, left - 4, 1'b1, 3'd0, model.current[first_order].tick, NO_CYCLE, second_left);
+        eco_expect("first of two drops in a row", second_left, NO_CYCLE);
+        if (eco_left(second_order))
+          error("ECO A second of two drops in a row: the expiry left");
+        eco_busy.delete();
+
+        // A lost handoff leaves its lane hitting a commit entry for good,
+        // and a new arm of the order then never gets through.
+        credit_mode = CREDIT_PROMPT;
+        arm(CH_PRS0, first_order, 1'b0, now_tick);
+        arm(CH_PRS1, second_order, 1'b0, now_tick);
+        wait_idle();
+        wait_cycles(8);
+        now_tick = now_tick + (48'd2 << model.slot_shift);
+        wait_owed(1'b0, 600);
+        credit_mode = CREDIT_HOLD;
+        use_up_credits();
+      end
+    end
+
+  endtask
+
+  // TEST: LANE_HOLDS
+  // Two ECO A cases in which a full fill of the order's generation, matched
+  // at its tick and accepted inside the commit's window, still loses. The
+  // commit waits behind a mark of its order, as in the cases of two lanes.
+  // A partial fill and a mark of the order accepted one cycle ahead of the
+  // full fill take both lanes, so the full fill waits at its channel head
+  // past the window (design review, R3V-8). A cancel of the order with the
+  // previous generation, accepted one cycle ahead of the full fill or in
+  // the same cycle, holds it in the other lane (design review, R3V-9). The
+  // expiry must leave, and REJECTED must count every request of the order,
+  // which then finds it free.
+  task automatic lane_holds_step(string name, int h, int fill_at, int mark_at, int held, int requests);
+    bit [31:0] rejected_before;
+    bit [31:0] rejected_after;
+    int        left;
+    // REJECTED reaches APB a few pclk cycles late.
+    pclk_cycles(16);
+    apb_read(REG_REJECTED, rejected_before);
+    eco_commit(h, fill_at, 1'b1, 3'd0, model.current[h].tick, mark_at, left);
+    pclk_cycles(16);
+    apb_read(REG_REJECTED, rejected_after);
+    eco_expect(name, left, held);
+    $display("lane_holds: %s, the expiry %s, REJECTED %0d to %0d", name,
+             left == NO_CYCLE ? "did not leave" : $sformatf("left in cycle %0d", left), rejected_before, rejected_after);
+    if (rejected_after - rejected_before != 32'(requests))
+      error($sformatf("ECO A %s: REJECTED counts %0d, expected %0d", name, rejected_after - rejected_before, requests));
+    use_up_credits();
+  endtask
+
+  task automatic test_lane_holds();
+    int calibration;
+    int held;
+    int mark_at;
+    int h;
+
+    configure(1'b1, 4, 16'hFFFF, 255);
+    set_time(48'd1000);
+    wait_cycles(100);
+    credit_mode = CREDIT_HOLD;
+    use_up_credits();
+
+    // CALIBRATION, as in the race run
+    h = take_handle(1);
+    queue_bait(h);
+    eco_commit(h, NO_CYCLE, 1'b1, 3'd0, '0, NO_CYCLE, calibration);
+    mark_at = calibration - 8;
+    h = take_handle(2);
+    queue_bait(h);
+    eco_commit(h, NO_CYCLE, 1'b1, 3'd0, '0, mark_at, held);
+    $display("lane_holds: a commit leaves %0d cycles after its credit, %0d behind a mark", calibration, held);
+    if (calibration == NO_CYCLE || held == NO_CYCLE || held - 7 <= calibration - 4) begin
+      error("no usable calibration for the ECO A lane holds");
+      return;
+    end
+    use_up_credits();
+
+    // OLDER PARTIAL FILL AND MARK
+    for (int d = 0; d <= 2; d++) begin
+      h = take_handle((d + 3) % BANKS);
+      queue_bait(h);
+      eco_step(held - 7 + d, CH_FILL, notice_word(2'b00, gen_used[h], h, model.current[h].tick));
+      eco_step(held - 7 + d, CH_TRIG, notice_word(2'b00, gen_used[h], h, '0));
+      lane_holds_step($sformatf("full fill behind a partial fill and a mark in both lanes, offset %0d", d), h,
+                      held - 6 + d, mark_at, held, 3);
+    end
+
+    // OLDER CANCEL OF THE PREVIOUS GENERATION
+    for (int d = 0; d <= 2; d++) begin
+      for (int same = 0; same < 2; same++) begin
+        string when;
+        when = same ? "in the cycle of" : "one cycle after";
+        h = take_handle((d + same + 5) % BANKS);
+        queue_bait(h);
+        eco_step(held - 7 + d, CH_PRS0, parser_word(OP_CANCEL, h, gen_used[h] - 3'd1, 1'b0, '0));
+        lane_holds_step($sformatf("full fill accepted %s a cancel of the previous generation, offset %0d", when, d), h,
+                        held - 7 + d + (same ? 0 : 1), mark_at, held, 2);
+      end
+    end
+
+    credit_mode = CREDIT_PROMPT;
+    wait_owed(1'b0, 2000);
+    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
+  endtask
+
   // TEST: WORKLOAD
   // The mix of the plan's workload table offered at its rates, each channel
   // half a command a cycle and catching up after a stall. Every arm that is
@@ -1840,6 +2416,7 @@
       wait_owed(1'b0, 400);
     end
 
+    race_eco_a();
     finish_run(now_tick + 48'd256, 48'd16, 1'b1);
   endtask
 
@@ -6069,6 +6646,7 @@
     '{"race",       "hidden_halt",    0},
     '{"race",       "hidden_fill",    0},
     '{"race",       "partial_stream", 0},
+    '{"race",       "lane_holds",     0},
     '{"link",       "moved_slots",    0},
     '{"cascade",    "cascade_moves",  0},
     '{"link",       "head_moves",     0},
@@ -6343,6 +6921,12 @@
     end
 
   always @(case_go)
+    if (case_wanted == "lane_holds") begin
+      test_lane_holds();
+      -> case_end;
+    end
+
+  always @(case_go)
     if (case_wanted == "equal_mark") begin
       test_equal_mark();
       -> case_end;
@@ -6488,6 +7072,7 @@
     "held_close",
     "drain_end_pop",
     "held_close_tick",
+    "lane_holds",
     "equal_mark",
     "equal_fill",
     "equal_credit",
