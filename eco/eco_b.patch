diff -ruN a/model/gts_ref_model.sv b/model/gts_ref_model.sv
--- a/model/gts_ref_model.sv
+++ b/model/gts_ref_model.sv
@@ -133,6 +133,10 @@
     longint    expired;
     longint    session_expired;
 
+    // AUCTION HOLD
+    longint    hold_from;           // first cycle of a hold that is surely in effect, NO_DEADLINE without one
+    int        hold_leaks;          // session-close expiries sent during that hold
+
     // RESULTS
     longint    errors;
     longint    max_lateness;
@@ -154,6 +158,8 @@
       last_lateness = 0;
       tick_at.push_back(48'd0);
       session_count = 0;
+      hold_from = NO_DEADLINE;
+      hold_leaks = 0;
       clear_book();
     endfunction
 
@@ -521,6 +527,17 @@
       return drained == word.session_lo ? word.placed <= last : word.placed > first;
     endfunction
 
+    // A commit issued before the hold began may still leave, and the shaper
+    // holds at most one that waits for its grant.
+    function void hold_begin(longint at);
+      hold_from = at;
+      hold_leaks = 0;
+    endfunction
+
+    function void hold_end();
+      hold_from = NO_DEADLINE;
+    endfunction
+
     function void drain_finished();
       longint first;
       longint last;
@@ -633,6 +650,12 @@
         which = close_of(tick);
         close_cycle = closes[which].cycle;
         drained = closes[which].index;
+        if (hold_from != NO_DEADLINE && at >= hold_from) begin
+          hold_leaks++;
+          if (hold_leaks > 1)
+            fail($sformatf("session expiry of order %0d left during an auction hold, %0d since cycle %0d", h,
+                           hold_leaks, hold_from));
+        end
         if (closes[which].pinned) begin
           if (tick != closes[which].tick)
             fail($sformatf("session expiry of order %0d carries close tick 0x%0h, earlier ones 0x%0h", h, tick, closes[which].tick));
@@ -756,6 +779,7 @@
     int        late_place_cost = 8;      // list engine cycles of a placement in the order's bank
     int        late_pop_cost = 8;        // list engine and state port cycles of a pop in the order's bank
     int        late_session_pop_cost = 24; // a session pop, which starts only once the one before has finished
+    int        late_held_pop_cost = 13; // a drain's wait for a session pop dropped under the auction hold
     int        late_slot_cost = 19;      // walker cycles for each other slot drained
     int        late_period_cost = 8;     // walker cycles for each level 1 period entered
     int        late_cascade_cost = 14;   // cycles for each node cascaded in the busiest bank
@@ -792,6 +816,8 @@
 
     longint     blocked_total = 0;
     longint     session_blocked_total = 0;
+    longint     held_drain_total = 0;
+    longint     held_drain_sum[$];
     longint     sent_total = 0;
     longint     slot_change_total = 0;
     longint     bank_sent_total[BANKS] = '{default: 0};
@@ -838,6 +864,7 @@
           slot_change_sum.push_back(0);
           blocked_sum.push_back(0);
           session_blocked_sum.push_back(0);
+          held_drain_sum.push_back(0);
           for (int b = 0; b < BANKS; b++) begin
             bank_sent_sum[b].push_back(0);
             bank_event_sum[b].push_back(0);
@@ -849,6 +876,7 @@
       slot_change_sum.push_back(slot_change_total);
       blocked_sum.push_back(blocked_total);
       session_blocked_sum.push_back(session_blocked_total);
+      held_drain_sum.push_back(held_drain_total);
       for (int b = 0; b < BANKS; b++) begin
         bank_sent_sum[b].push_back(bank_sent_total[b]);
         bank_event_sum[b].push_back(bank_event_total[b]);
@@ -864,6 +892,8 @@
         blocked_total++;
       if (blocked || session_blocked)
         session_blocked_total++;
+      if (hold_from != NO_DEADLINE && drain_open)
+        held_drain_total++;
     endfunction
 
     function longint summed(ref longint sums[$], input longint from, input longint upto);
@@ -1041,6 +1071,8 @@
         foreach (slot_most[key])
           drained += slot_most[key];
         work += late_pop_cost * drained;
+        if (summed(held_drain_sum, start, at) > 0)
+          work += late_held_pop_cost * (slot_most.size() + 1);
       end
 
       first_slot = start < floor_at.size() ? floor_at[start] : walker_floor;
diff -ruN a/rtl/bletilla_gts.sv b/rtl/bletilla_gts.sv
--- a/rtl/bletilla_gts.sv
+++ b/rtl/bletilla_gts.sv
@@ -156,6 +156,7 @@
 
   // CONFIGURATION AND STATUS
   logic        cfg_run;
+  logic        cfg_auction_hold;
   logic [4:0]  cfg_slot_shift;
   logic [15:0] cfg_token_rate;
   logic [7:0]  cfg_token_depth;
@@ -172,6 +173,7 @@
 
   logic        apb_cfg_write;
   logic        apb_run;
+  logic        apb_auction_hold;
   logic [4:0]  apb_slot_shift;
   logic [15:0] apb_token_rate;
   logic [7:0]  apb_token_depth;
@@ -198,6 +200,7 @@
     .pslverr          (apb_pslverr),
     .cfg_write        (apb_cfg_write),
     .run              (apb_run),
+    .auction_hold     (apb_auction_hold),
     .slot_shift       (apb_slot_shift),
     .token_rate       (apb_token_rate),
     .token_depth      (apb_token_depth),
@@ -219,6 +222,7 @@
     .rst_n              (control_rst_n),
     .p_cfg_write        (apb_cfg_write),
     .p_run              (apb_run),
+    .p_auction_hold     (apb_auction_hold),
     .p_slot_shift       (apb_slot_shift),
     .p_token_rate       (apb_token_rate),
     .p_token_depth      (apb_token_depth),
@@ -232,6 +236,7 @@
     .p_time_error       (apb_time_error),
     .p_credit_excess    (apb_credit_excess),
     .c_run              (cfg_run),
+    .c_auction_hold     (cfg_auction_hold),
     .c_slot_shift       (cfg_slot_shift),
     .c_token_rate       (cfg_token_rate),
     .c_token_depth      (cfg_token_depth),
@@ -513,6 +518,7 @@
   logic [BANKS-1:0]              insert_busy;
   logic [TICK_W-1:0]             walker_slot;
   logic [2:0]                    mkt_state;
+  logic                          session_hold;
 
   gts_wheel u_wheel (
     .clk               (clk),
@@ -592,6 +598,7 @@
       .close_stamp       (close_stamp),
       .sess_placing      (sess_placing[b]),
       .walker_hold       (walker_hold),
+      .sess_hold         (session_hold),
       .wheel_run         (cfg_run & core_ready),
       .insert_busy       (insert_busy[b]),
       .walker_slot       (walker_slot),
@@ -649,10 +656,12 @@
     .clk           (clk),
     .rst_n         (control_rst_n),
     .run           (cfg_run & core_ready),
+    .auction_hold  (cfg_auction_hold),
     .token_rate    (cfg_token_rate),
     .token_depth   (cfg_token_depth),
     .me_mkt_state  (me_mkt_state),
     .mkt_state     (mkt_state),
+    .session_hold  (session_hold),
     .stamp_now     (stamp_now),
     .q_head_valid  (q_head_valid),
     .q_head        (q_head),
diff -ruN a/rtl/gts_apb_regs.sv b/rtl/gts_apb_regs.sv
--- a/rtl/gts_apb_regs.sv
+++ b/rtl/gts_apb_regs.sv
@@ -12,6 +12,7 @@
   output logic        pslverr,
   output logic        cfg_write,
   output logic        run,
+  output logic        auction_hold,
   output logic [4:0]  slot_shift,
   output logic [15:0] token_rate,
   output logic [7:0]  token_depth,
@@ -79,7 +80,7 @@
     read_value    = '0;
     address_error = 1'b0;
     case (paddr)
-      ADDR_CTRL:        read_value = {31'd0, run};
+      ADDR_CTRL:        read_value = {30'd0, auction_hold, run};
       ADDR_SLOT_SHIFT:  read_value = {27'd0, slot_shift};
       ADDR_TOKEN_RATE:  read_value = {16'd0, token_rate};
       ADDR_TOKEN_DEPTH: read_value = {24'd0, token_depth};
@@ -117,11 +118,12 @@
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       run         <= 1'b0;
+      auction_hold <= 1'b0;
       token_rate  <= 16'h0080;
       token_depth <= 8'd16;
     end else if (write_access && !shift_refused) begin
       case (paddr)
-        ADDR_CTRL:        run         <= pwdata[0];
+        ADDR_CTRL:        {auction_hold, run} <= pwdata[1:0];
         ADDR_TOKEN_RATE:  token_rate  <= pwdata[15:0];
         ADDR_TOKEN_DEPTH: token_depth <= pwdata[7:0];
         default:          ;
diff -ruN a/rtl/gts_bank.sv b/rtl/gts_bank.sv
--- a/rtl/gts_bank.sv
+++ b/rtl/gts_bank.sv
@@ -40,6 +40,7 @@
   input  logic [STAMP_W-1:0]      close_stamp,
   output logic                    sess_placing,
   input  logic                    walker_hold,
+  input  logic                    sess_hold,
   input  logic                    wheel_run,
   output logic                    insert_busy,
   input  logic [TICK_W-1:0]       walker_slot,
@@ -224,6 +225,7 @@
     .sess_drain_active (sess_drain_active),
     .sess_drain_epoch  (sess_drain_epoch),
     .walker_hold       (walker_hold),
+    .sess_hold         (sess_hold),
     .wheel_run         (wheel_run),
     .insert_busy       (insert_busy),
     .sess_placing      (sess_placing),
diff -ruN a/rtl/gts_bank_link.sv b/rtl/gts_bank_link.sv
--- a/rtl/gts_bank_link.sv
+++ b/rtl/gts_bank_link.sv
@@ -48,6 +48,7 @@
   input  logic                    sess_drain_active,
   input  logic                    sess_drain_epoch,
   input  logic                    walker_hold,
+  input  logic                    sess_hold,
   input  logic                    wheel_run,
   output logic                    insert_busy,
   output logic                    sess_placing,   // a placement onto the draining session list, or a pop, is queued or running
@@ -445,16 +446,19 @@
   (* keep *) logic run_copy;
   (* keep *) logic sess_active;
   (* keep *) logic sess_epoch;
+  (* keep *) logic sess_held;     // copy of the auction hold on the session queue
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run_copy    <= 1'b0;
       sess_active <= 1'b0;
       sess_epoch  <= 1'b0;
+      sess_held   <= 1'b0;
     end else begin
       run_copy    <= wheel_run;
       sess_active <= sess_drain_active;
       sess_epoch  <= sess_drain_epoch;
+      sess_held   <= sess_hold;
     end
   end
 
@@ -500,6 +504,7 @@
   logic drain_high;
   logic due_high;
   logic sess_high;
+  (* keep *) logic sess_blocked;   // session queue at its high mark or held
   logic pop_after;      // a pop may start with placements queued
   logic place_last;     // the last operation started was a placement
   logic start_read;     // a linked placement that reads its word
@@ -562,6 +567,10 @@
   // pops are open, because their placements again may be what must run
   // before either can finish. No claim is made during a pop, because
   // place_last is clear then.
+  // The session drain makes no claim while an auction hold keeps the session
+  // queue full, and then starts only with no placement queued. Its pops
+  // would each wait ten cycles for a reservation and be dropped, after
+  // every placement of the bank.
   // A pop whose queue is at its high mark makes no claim and starts only
   // with no placement queued. It would wait there for its reservation while
   // holding the engine, and the queued placements their list credits.
@@ -579,8 +588,12 @@
   assign drain_high    = queue_high[0] && !drain_cascade;
   assign due_high      = queue_high[0];
   assign sess_high     = queue_high[1];
+  // sess_blocked is kept, so that synthesis cannot fold the hold into the
+  // claim and start terms. The hold then meets the frozen logic only at the
+  // high-mark flop, where a single gate applies it.
+  assign sess_blocked  = sess_high || sess_held;
   assign pop_claim     = place_last && ((pop_room && ((drain_wanted && !drain_high) || (due_wanted && !due_high)))
-                                        || (sess_wanted && !sess_high));
+                                        || (sess_wanted && !sess_blocked));
   assign pop_after     = (op_count == 3'd0) || place_last;
   assign place_ready   = !op_shift && head_settled && (op_count != 3'd0) && !op_head.dead && !fifo_pending
                          && (walker_hold_q == 3'b000) && !pop_claim;
@@ -594,7 +607,7 @@
   assign start_place   = start_linked || start_insert;
   assign start_drain   = free_start && head_idle && (pop_after && !(drain_high && op_count != 3'd0)) && drain_wanted && pop_room;
   assign start_due     = free_start && head_idle && (pop_after && !(due_high && op_count != 3'd0)) && due_wanted && pop_room;
-  assign start_session = free_start && head_idle && (pop_after && !(sess_high && op_count != 3'd0)) && sess_wanted;
+  assign start_session = free_start && head_idle && (pop_after && !(sess_blocked && op_count != 3'd0)) && sess_wanted;
   assign start_pop     = start_drain || start_session || start_due;
   assign op_dequeue    = op_skip || start_place;
   assign close_capture = start_session;
@@ -667,11 +680,15 @@
   // meets the withdrawal is then seen in rsv_have, and the pop goes on. A due
   // pop is also dropped when a walker drain waits, so that the walker, whose
   // cascades need no reservation, is never held by a due pop for longer.
+  // Under an auction hold a session pop is dropped when a walker drain or a
+  // due pop waits, because the hold keeps the session queue full for as long
+  // as it lasts.
   logic pop_withdraw;
   logic withdrawn;
 
   assign pop_withdraw = (phase == L_POP_RESERVE) && (&rsv_wait) && !pop_ready
-                        && ((op_count != 3'd0) || (pop_from_due && drain_active));
+                        && ((op_count != 3'd0) || (pop_from_due && drain_active)
+                            || (pop_from_session && sess_held && (drain_active || due_wanted)));
   assign pop_abandon  = (phase == L_POP_RESERVE) && withdrawn && !pop_ready;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/gts_config_sync.sv b/rtl/gts_config_sync.sv
--- a/rtl/gts_config_sync.sv
+++ b/rtl/gts_config_sync.sv
@@ -8,6 +8,7 @@
   // PCLK SIDE
   input  logic        p_cfg_write,
   input  logic        p_run,
+  input  logic        p_auction_hold,
   input  logic [4:0]  p_slot_shift,
   input  logic [15:0] p_token_rate,
   input  logic [7:0]  p_token_depth,
@@ -23,6 +24,7 @@
 
   // CLK SIDE
   output logic        c_run,
+  output logic        c_auction_hold,
   output logic [4:0]  c_slot_shift,
   output logic [15:0] c_token_rate,
   output logic [7:0]  c_token_depth,
@@ -37,7 +39,7 @@
   input  logic        c_credit_excess
 );
 
-  localparam int CFG_W    = 1 + 5 + 16 + 8;
+  localparam int CFG_W    = 1 + 1 + 5 + 16 + 8;
   localparam int STATUS_W = 32 + 32 + 32 + 6 + 4;
 
   // CONFIGURATION, PCLK SIDE
@@ -112,7 +114,7 @@
   // sent, with the slot width that the book was placed at.
   always_ff @(posedge pclk) begin
     if (prst_n && cfg_start) begin
-      cfg_hold <= {p_run, p_slot_shift, p_token_rate, p_token_depth};
+      cfg_hold <= {p_auction_hold, p_run, p_slot_shift, p_token_rate, p_token_depth};
     end
   end
 
@@ -144,11 +146,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       c_run         <= 1'b0;
+      c_auction_hold <= 1'b0;
       c_slot_shift  <= 5'd10;
       c_token_rate  <= 16'h0080;
       c_token_depth <= 8'd16;
     end else if (cfg_capture) begin
-      {c_run, c_slot_shift, c_token_rate, c_token_depth} <= cfg_hold;
+      {c_auction_hold, c_run, c_slot_shift, c_token_rate, c_token_depth} <= cfg_hold;
     end
   end
 
diff -ruN a/rtl/gts_shaper.sv b/rtl/gts_shaper.sv
--- a/rtl/gts_shaper.sv
+++ b/rtl/gts_shaper.sv
@@ -5,10 +5,12 @@
   input  logic                clk,
   input  logic                rst_n,
   input  logic                run,
+  input  logic                auction_hold,
   input  logic [15:0]         token_rate,
   input  logic [7:0]          token_depth,
   input  logic [2:0]          me_mkt_state,
   output logic [2:0]          mkt_state,
+  output logic                session_hold,   // session queue held by AUCTION_HOLD
   input  logic [STAMP_W-1:0]  stamp_now,
   input  logic [1:0]          q_head_valid,
   input  commit_t [1:0]       q_head,
@@ -36,15 +38,13 @@
   // HEAD STATUS
   logic [1:0] head_live;
   logic [1:0] head_dead;
-  logic       session_hold;
 
   assign head_live[0] = q_head_valid[0] && q_head[0].live;
   assign head_live[1] = q_head_valid[1] && q_head[1].live;
   assign head_dead[0] = q_head_valid[0] && !q_head[0].live;
   assign head_dead[1] = q_head_valid[1] && !q_head[1].live;
 
-  // Session queue hold, tied low in this revision.
-  assign session_hold = 1'b0;
+  assign session_hold = auction_hold && (mkt_state == MKT_AUCTION);
 
   // ISSUE
   logic [15:0] bucket;
diff -ruN a/tb/bletilla_gts_tb.sv b/tb/bletilla_gts_tb.sv
--- a/tb/bletilla_gts_tb.sv
+++ b/tb/bletilla_gts_tb.sv
@@ -186,6 +186,7 @@
   bit          record_messages = 1'b0;
   longint      msg_cycles[$];
   int          msg_handles[$];
+  int          session_msg_handles[$];
   bit [47:0]   msg_ticks[$];
   bit [95:0]   msg_words[$];
 
@@ -529,6 +530,8 @@
     last_msg_cycle = cycle;
     if (!data[49])
       last_time_msg_cycle = cycle;
+    else
+      session_msg_handles.push_back(int'(data[63:53]));
     if (record_messages) begin
       msg_cycles.push_back(cycle);
       msg_handles.push_back(int'(data[63:53]));
@@ -2036,6 +2039,473 @@
     $display("FIGURE cascade_lateness_max %0d", model.max_lateness);
   endtask
 
+  // AUCTION HOLD
+  // The model counts a hold from a few cycles after the port change or the
+  // configuration transfer that starts it.
+  function void hold_begin();
+    model.hold_begin(cycle + 6);
+  endfunction
+
+  // A handle of the bank that was never armed, so that no stale node of it
+  // waits on a wheel list to be placed again.
+  function int take_fresh_handle(int bank);
+    for (int i = 0; i < ORDERS / BANKS; i++) begin
+      int h;
+      h = i * BANKS + bank;
+      if (gen_used[h] == 0 && model.pending[h].size() == 0 && busy_until[h] < cycle) begin
+        busy_until[h] = cycle + 400;
+        return h;
+      end
+    end
+    error($sformatf("no fresh handle in bank %0d", bank));
+    return bank;
+  endfunction
+
+  // Session orders of one bank, one arm every ten cycles, which is slower
+  // than an insert. In a burst an arm that finds no list credit can be
+  // overtaken by later arms of the bank, and it then joins the list last, or
+  // after the close and in the next session.
+  task automatic arm_session_bank(int bank, int count, bit fresh, ref int armed[$]);
+    armed.delete();
+    for (int i = 0; i < count; i++) begin
+      armed.push_back(fresh ? take_fresh_handle(bank) : take_handle(bank));
+      arm(CH_PRS0, armed[i], 1'b1, now_tick + 48'd50000);
+      wait_cycles(10);
+    end
+    wait_idle();
+    wait_cycles(32);
+  endtask
+
+  function int live_sessions();
+    int count;
+    count = 0;
+    for (int h = 0; h < ORDERS; h++)
+      if (model.is_live(h) && model.current[h].session)
+        count++;
+    return count;
+  endfunction
+
+  task automatic finish_drain(string name, int limit);
+    bit [31:0] status;
+    for (int waited = 0; waited < limit; waited += 64) begin
+      apb_read(REG_STATUS, status);
+      if (!status[1])
+        break;
+      wait_cycles(48);
+    end
+    if (status[1])
+      error($sformatf("%s: the session drain did not finish", name));
+    wait_cycles(64);
+    model.drain_finished();
+    wait_owed(1'b1, 4000);
+  endtask
+
+  // A list is entered and left at its head, so one bank drains its session
+  // list in the reverse order of the arms, and a hold must keep that order.
+  function void check_drain_order(string name, int armed[$], int first);
+    int count;
+    count = session_msg_handles.size() - first;
+    if (count != armed.size()) begin
+      error($sformatf("%s: %0d session expiries for %0d session orders", name, count, armed.size()));
+      return;
+    end
+    for (int i = 0; i < count; i++) begin
+      if (session_msg_handles[first + i] != armed[count - 1 - i]) begin
+        error($sformatf("%s: session expiry %0d is order %0d, expected %0d", name, i, session_msg_handles[first + i],
+                        armed[count - 1 - i]));
+        return;
+      end
+    end
+  endfunction
+
+  // Time orders in every bank but one, due a little after the given tick.
+  function void arm_time_around(int skip_bank, int count, bit [47:0] due);
+    for (int i = 0; i < count; i++) begin
+      int bank;
+      bank = i % (BANKS - 1);
+      if (bank >= skip_bank)
+        bank++;
+      arm(CH_PRS1, take_handle(bank), 1'b0, due + 48'(i % 8));
+    end
+  endfunction
+
+  task automatic auction_hold_cases();
+    int        armed[$];
+    int        first;
+    longint    count_before;
+    bit [31:0] status;
+
+    run_time('0, 0);
+    credit_mode = CREDIT_SLOW;
+    credit_every = 6;
+    if (live_sessions() != 0)
+      error($sformatf("%0d session orders armed before the auction cases", live_sessions()));
+
+    // auction entered and left in the middle of a drain, AUCTION_HOLD set
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    arm_session_bank(3, 48, 1'b1, armed);
+    arm_time_around(3, 16, now_tick + 48'd200);
+    wait_idle();
+    wait_cycles(40);
+    first = session_msg_handles.size();
+    market = MKT_CLOSED;
+    wait_cycles(60);
+    market = MKT_AUCTION;
+    hold_begin();
+    count_before = session_msg_handles.size();
+    now_tick = now_tick + 48'd400;
+    wait_cycles(800);
+    if (model.owed(now_tick, 1'b0) != 0)
+      error($sformatf("auction hold: %0d time orders due and not sent during the hold", model.owed(now_tick, 1'b0)));
+    if (session_msg_handles.size() - first == 0 || session_msg_handles.size() - first > armed.size() - 32)
+      error($sformatf("auction hold: %0d session expiries before the hold, the case needs some and a full queue",
+                      session_msg_handles.size() - first));
+    apb_read(REG_STATUS, status);
+    if (!status[1])
+      error("auction hold: STATUS shows no session drain while expiries are held");
+    $display("session: %0d session expiries before the auction hold, %0d during it", count_before - first,
+             session_msg_handles.size() - count_before);
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("auction hold", 8000);
+    check_drain_order("auction hold", armed, first);
+
+    // time orders of the held bank, AUCTION_HOLD set
+    // The session queue is full before the time count moves, so a session
+    // pop of the bank waits for its reservation while time orders of the
+    // same bank fall due. Those on a wheel slot must leave, and so must the
+    // later ones of the other banks, which the walker reaches after them.
+    // Arms with a tick already past go to the bank's due list and must leave
+    // too.
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    arm_session_bank(7, 48, 1'b1, armed);
+    for (int i = 0; i < 4; i++)
+      arm(CH_PRS1, take_handle(7), 1'b0, now_tick + 48'd200 + 48'(i * 40));
+    arm_time_around(7, 16, now_tick + 48'd300);
+    wait_idle();
+    wait_cycles(40);
+    first = session_msg_handles.size();
+    market = MKT_CLOSED;
+    wait_cycles(60);
+    market = MKT_AUCTION;
+    hold_begin();
+    count_before = session_msg_handles.size();
+    wait_cycles(240);
+    if (session_msg_handles.size() - first > armed.size() - 32)
+      error($sformatf("held bank: %0d session expiries before the hold, the case needs a full queue",
+                      session_msg_handles.size() - first));
+    now_tick = now_tick + 48'd400;
+    wait_cycles(100);
+    for (int i = 0; i < 4; i++)
+      arm(CH_PRS1, take_handle(7), 1'b0, now_tick - 48'd100);
+    wait_cycles(700);
+    if (model.owed(now_tick, 1'b0) != 0)
+      error($sformatf("held bank: %0d time orders due and not sent during the hold", model.owed(now_tick, 1'b0)));
+    $display("session: %0d session expiries before the hold on the held bank", count_before - first);
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("held bank", 8000);
+    check_drain_order("held bank", armed, first);
+
+    // AUCTION_HOLD clear when the auction starts, then set and cleared during it
+    // The core takes the cleared bit before the count below starts, so the
+    // credits in hand go first. Enough orders are armed that the queue is
+    // still full when the count starts.
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+    arm_session_bank(5, 64, 1'b1, armed);
+    first = session_msg_handles.size();
+    market = MKT_CLOSED;
+    wait_cycles(40);
+    market = MKT_AUCTION;
+    count_before = session_msg_handles.size();
+    wait_cycles(120);
+    if (session_msg_handles.size() - count_before < 8)
+      error($sformatf("auction with AUCTION_HOLD clear: %0d session expiries in 120 cycles",
+                      session_msg_handles.size() - count_before));
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    hold_begin();
+    wait_cycles(400);
+    model.hold_end();
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+    count_before = session_msg_handles.size();
+    wait_cycles(120);
+    if (session_msg_handles.size() - count_before < 8)
+      error($sformatf("AUCTION_HOLD cleared in auction: %0d session expiries in 120 cycles",
+                      session_msg_handles.size() - count_before));
+    market = MKT_OPEN;
+    finish_drain("hold set and cleared in auction", 8000);
+    check_drain_order("hold set and cleared in auction", armed, first);
+
+    // halt and auction in turn, AUCTION_HOLD set
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    arm_session_bank(6, 40, 1'b1, armed);
+    arm_time_around(6, 12, now_tick + 48'd200);
+    arm_time_around(6, 12, now_tick + 48'd800);
+    wait_idle();
+    wait_cycles(40);
+    first = session_msg_handles.size();
+    market = MKT_CLOSED;
+    wait_cycles(40);
+    market = MKT_AUCTION;
+    hold_begin();
+    now_tick = now_tick + 48'd400;
+    wait_cycles(300);
+    if (model.owed(now_tick, 1'b0) != 0)
+      error($sformatf("auction before halt: %0d due time orders not sent", model.owed(now_tick, 1'b0)));
+    market = MKT_HALT;
+    wait_cycles(8);
+    count_before = msg_count;
+    now_tick = now_tick + 48'd600;
+    wait_cycles(300);
+    if (msg_count != count_before)
+      error($sformatf("halt after auction: %0d expiries sent during the halt", msg_count - count_before));
+    market = MKT_AUCTION;
+    wait_cycles(300);
+    if (model.owed(now_tick, 1'b0) != 0)
+      error($sformatf("auction after halt: %0d due time orders not sent", model.owed(now_tick, 1'b0)));
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("halt and auction", 8000);
+    check_drain_order("halt and auction", armed, first);
+    $display("session: sequence numbers ran on to %0d through the auction holds", rx_seq);
+
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+  endtask
+
+  // TEST: HOLD_ARMS
+  // Time arms into a bank whose session drain is held by an auction hold,
+  // with the session queue full. They must be placed at close to the rate
+  // of the same burst with no drain, which it first measures.
+  task automatic arm_burst(int bank, int count, output longint cycles);
+    longint start;
+    start = cycle;
+    for (int k = 0; k < count; k++)
+      arm(k % 2, take_handle(bank), 1'b0, now_tick + 48'd3000 + 48'(k * 7));
+    wait_idle(8000);
+    cycles = cycle - start;
+  endtask
+
+  task automatic test_hold_arms();
+    int        armed[$];
+    longint    open_cycles;
+    longint    held_cycles;
+    bit [31:0] status;
+
+    configure(1'b1, 4, 16'hFFFF, 255);
+    set_time(48'd4000);
+    wait_cycles(200);
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    arm_session_bank(2, 64, 1'b0, armed);
+    arm_burst(2, 80, open_cycles);
+    wait_cycles(32);
+
+    market = MKT_CLOSED;
+    wait_cycles(2);
+    market = MKT_AUCTION;
+    hold_begin();
+    wait_cycles(300);
+    apb_read(REG_STATUS, status);
+    if (!status[1] || live_sessions() <= QDEPTH)
+      error($sformatf("hold_arms: %0d session orders held and drain %0d, the case needs a drain beyond a full queue",
+                      live_sessions(), status[1]));
+    arm_burst(2, 80, held_cycles);
+    $display("hold_arms: 80 arms into bank 2 took %0d cycles with no drain, %0d during the hold", open_cycles,
+             held_cycles);
+    if (held_cycles > 2 * open_cycles)
+      error($sformatf("hold_arms: arms into the held bank took %0d cycles, limit %0d", held_cycles, 2 * open_cycles));
+
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("hold_arms", 8000);
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
+  endtask
+
+  // TEST: HOLD_START
+  // Session-close expiries of every bank leave one every two cycles when
+  // the market moves from closed to auction with AUCTION_HOLD set, once at
+  // each of four offsets from a message. The hold applies from the cycle
+  // after the port first reads auction. At most two session-close expiries
+  // may leave from that cycle on, and from its fourth cycle on only the
+  // commit that waited for its grant when the hold began. No event meets
+  // the drained orders, so that commit is granted in the hold's first cycle
+  // and leaves in its fourth, and nothing may leave after that (design
+  // review, R3V-6).
+  localparam int HOLD_START_ORDERS = 5;   // session orders in each bank
+
+  task automatic test_hold_start();
+    int     edge_leaks;
+    int     waited;
+    configure(1'b1, 10, 16'hFFFF, 255);
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    set_time(48'd1000);
+    wait_cycles(32);
+    run_time(48'd1, 1);
+    edge_leaks = 0;
+    waited = 0;
+
+    for (int offset = 0; offset < 4; offset++) begin
+      int     leading;
+      int     early;
+      int     fourth;
+      int     late;
+      int     seen;
+      longint auction_cycle;
+      for (int k = 0; k < HOLD_START_ORDERS * BANKS; k++)
+        arm(k % 2, take_handle(k % BANKS), 1'b1, now_tick + 48'd50000);
+      wait_idle();
+      wait_cycles(32);
+
+      // close, then auction once the expiries leave at their pace
+      record_start();
+      market = MKT_CLOSED;
+      seen = 0;
+      for (int waited = 0; waited < 400 && seen < 8; waited++) begin
+        wait_cycles(1);
+        seen = 0;
+        foreach (msg_words[i])
+          seen += int'(msg_words[i][49]);
+      end
+      wait_cycles(offset);
+      market = MKT_AUCTION;
+      auction_cycle = cycle + 1;
+      hold_begin();
+      wait_cycles(40);
+
+      // session expiries by cycle of the hold, which begins in auction_cycle + 1
+      leading = 0;
+      early = 0;
+      fourth = 0;
+      late = 0;
+      foreach (msg_words[i]) begin
+        if (!msg_words[i][49])
+          continue;
+        if (msg_cycles[i] >= auction_cycle - 3 && msg_cycles[i] <= auction_cycle)
+          leading++;
+        else if (msg_cycles[i] > auction_cycle && msg_cycles[i] <= auction_cycle + 3)
+          early++;
+        else if (msg_cycles[i] == auction_cycle + 4)
+          fourth++;
+        else if (msg_cycles[i] > auction_cycle + 4)
+          late++;
+      end
+      record_messages = 1'b0;
+      $display("hold_start: auction read from cycle %0d, %0d session expiries in the 4 cycles before the hold, %0d in its first 3 cycles, %0d in its fourth and %0d later",
+               auction_cycle, leading, early, fourth, late);
+      if (seen < 8 || leading == 0)
+        error($sformatf("hold_start: the session expiries did not leave at their pace before the hold (%0d seen)", seen));
+      if (early + fourth + late > 2)
+        error($sformatf("hold_start: %0d session expiries left after the hold began, at most 2 may", early + fourth + late));
+      if (late > 0)
+        error($sformatf("hold_start: %0d session expiries left after the fourth cycle of the hold, with no event to hold a commit at the lock",
+                        late));
+      edge_leaks += early;
+      waited += fourth;
+
+      model.hold_end();
+      market = MKT_OPEN;
+      finish_drain("hold_start", 8000);
+    end
+    if (edge_leaks == 0 || waited == 0)
+      error($sformatf("hold_start: %0d expiries in the first three cycles and %0d in the fourth over the holds, the case needs both",
+                      edge_leaks, waited));
+
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
+  endtask
+
+  // TEST: HELD_WALKER
+  // Dead nodes of bank 2 lie in 32 consecutive 32-tick slots, and eight
+  // time orders of other banks are due in the slot after them. Bank 2 then
+  // holds 40 session orders when the market closes and moves to auction
+  // with AUCTION_HOLD set, so the session queue fills and the bank's session
+  // pop waits for a reservation that cannot come. The count then steps past
+  // all the slots and stands still, so the walker drains them back to back
+  // and each drain of a dead node waits for that pop to be dropped. Every
+  // time expiry must meet the lateness bound, whose ECO B term charges 13
+  // cycles for each slot drained and for the order's own pop (design
+  // review, R3V-7).
+  localparam int HELD_WALKER_BANK  = 2;
+  localparam int HELD_WALKER_SLOTS = 32;
+
+  task automatic test_held_walker();
+    int        dead[$];
+    bit [47:0] first_tick;
+    bit [47:0] last_tick;
+    longint    checked_before;
+    longint    excess_before;
+    longint    excess;
+    bit [31:0] status;
+
+    configure(1'b1, 5, 16'hFFFF, 255);
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    set_time(48'd4000);
+    wait_cycles(200);
+
+    // dead nodes and due orders, with the count standing still
+    first_tick = slot_end(now_tick, 5) + 48'd64;
+    for (int i = 0; i < HELD_WALKER_SLOTS; i++) begin
+      dead.push_back(take_handle(HELD_WALKER_BANK));
+      arm(i % 2, dead[i], 1'b0, first_tick + 48'(i * 32 + 5));
+    end
+    last_tick = first_tick + 48'(HELD_WALKER_SLOTS * 32);
+    for (int i = 0; i < 8; i++)
+      arm(CH_PRS1, take_handle((HELD_WALKER_BANK + 1 + i % (BANKS - 1)) % BANKS), 1'b0, last_tick + 48'(i + 9));
+    wait_idle();
+    wait_cycles(16);
+    foreach (dead[i])
+      cancel(i % 2, dead[i]);
+    wait_idle();
+
+    // the held session drain of the same bank
+    for (int k = 0; k < 40; k++)
+      arm(k % 2, take_handle(HELD_WALKER_BANK), 1'b1, now_tick + 48'd50000);
+    wait_idle();
+    wait_cycles(32);
+    market = MKT_CLOSED;
+    wait_cycles(2);
+    market = MKT_AUCTION;
+    hold_begin();
+    wait_cycles(200);
+    apb_read(REG_STATUS, status);
+    if (!status[1] || live_sessions() <= QDEPTH)
+      error($sformatf("held_walker: %0d session orders held and drain %0d, the case needs a drain beyond a full queue",
+                      live_sessions(), status[1]));
+
+    // the walker crosses the slots during the hold
+    checked_before = model.late_checked;
+    excess_before = model.late_excess_max;
+    model.late_excess_max = -1000000;
+    now_tick = last_tick + 48'd64;
+    wait_owed(1'b0, 4000);
+    excess = model.late_excess_max;
+    $display("held_walker: %0d time expiries across %0d slots of dead nodes in the held bank, largest excess over the terms %0d cycles (bound %0d)",
+             model.late_checked - checked_before, HELD_WALKER_SLOTS, excess, model.late_constant);
+    if (model.late_checked - checked_before < 8)
+      error($sformatf("held_walker: only %0d time expiries during the hold", model.late_checked - checked_before));
+    if (excess_before > model.late_excess_max)
+      model.late_excess_max = excess_before;
+
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("held_walker", 8000);
+    apb_write(REG_CTRL, CTRL_RUN);
+    pclk_cycles(8);
+    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
+  endtask
+
   // TEST: SESSION
   task automatic test_session();
     int        sessions[$];
@@ -2207,6 +2677,7 @@
       model.drain_finished();
       wait_owed(1'b1, 8000);
     end
+    auction_hold_cases();
     credit_mode = CREDIT_PROMPT;
     finish_run(now_tick + 48'd4096, 48'd4, 1'b1);
 
@@ -2739,12 +3210,72 @@
     check_counters();
 
     transfer_reset_sweep();
+    core_reset_in_hold();
     finish_run(now_tick + 48'd256, 48'd8, 1'b1);
 
     credit_excess_case();
     head_port_reset_case();
   endtask
 
+  // rst_n alone while session-close expiries are held. They are lost with
+  // the queues, and the reload brings AUCTION_HOLD back, so the next close
+  // drain is held again while the market still reads auction.
+  task automatic core_reset_in_hold();
+    int        armed[$];
+    int        offered[2];
+    longint    count_before;
+
+    apb_write(REG_TOKEN_RATE, 32'hFFFF);
+    apb_write(REG_TOKEN_DEPTH, 32'd255);
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    credit_mode = CREDIT_PROMPT;
+    arm_session_bank(2, 40, 1'b0, armed);
+    market = MKT_CLOSED;
+    wait_cycles(2);
+    market = MKT_AUCTION;
+    hold_begin();
+    wait_cycles(300);
+    if (live_sessions() < 8)
+      error($sformatf("rst_n in a hold: only %0d session orders held before the reset", live_sessions()));
+
+    credit_mode = CREDIT_HOLD;
+    pulse_core_reset(0.37 + 0.05 * rng.below(10), 2);
+    wait (!rst_n);
+    offered[0] = take_handle(4);
+    offered[1] = take_handle(4);
+    arm(CH_PRS0, offered[0], 1'b1, now_tick + 48'd50000);
+    arm(CH_PRS1, offered[1], 1'b1, now_tick + 48'd50000);
+    fill(take_handle(1), 1'b0);
+    trigger(take_handle(1), 1'b0);
+    wait (pulse_done);
+    wait_ready();
+    wait_idle();
+    for (int ch = 0; ch < 4; ch++)
+      if (last_accept[ch] != first_ready[ch])
+        error($sformatf("rst_n in a hold: channel %0d accepted in cycle %0d, ready in cycle %0d", ch, last_accept[ch],
+                        first_ready[ch]));
+    apb_expect(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD, "CTRL after rst_n in a hold");
+    credit_mode = CREDIT_PROMPT;
+
+    // a close and a new auction with the reloaded bit
+    model.hold_end();
+    arm_session_bank(4, 20, 1'b0, armed);
+    market = MKT_CLOSED;
+    wait_cycles(2);
+    market = MKT_AUCTION;
+    hold_begin();
+    count_before = session_msg_handles.size();
+    wait_cycles(300);
+    if (live_sessions() < 16)
+      error($sformatf("rst_n in a hold: %0d of 22 session orders left after the reload, AUCTION_HOLD was lost",
+                      22 - live_sessions()));
+    model.hold_end();
+    market = MKT_OPEN;
+    finish_drain("rst_n in a hold", 8000);
+    $display("reset_core: %0d session expiries after rst_n in a hold", session_msg_handles.size() - count_before);
+  endtask
+
   // TEST: RESET_APB
   task automatic test_reset_apb();
     int        book[$];
@@ -2844,12 +3375,57 @@
       auto_all(1'b1);
     end
 
+    apb_reset_in_hold();
     apb_write(REG_TOKEN_RATE, 32'hFFFF);
     apb_write(REG_TOKEN_DEPTH, 32'd255);
     pclk_cycles(8);
     finish_run(now_tick + (48'd1 << 20) + 48'd16384, 48'd256, 1'b1);
   endtask
 
+  // presetn alone while session-close expiries are held. CTRL returns to 0 in
+  // the core too, so nothing leaves until RUN is written, and RUN alone then
+  // lets the held expiries go while the market still reads auction.
+  task automatic apb_reset_in_hold();
+    int        armed[$];
+    bit [31:0] data;
+    bit        failed;
+    longint    count_before;
+
+    auto_all(1'b0);
+    wait_idle();
+    apb_write(REG_TOKEN_RATE, 32'hFFFF);
+    apb_write(REG_TOKEN_DEPTH, 32'd255);
+    apb_write(REG_CTRL, CTRL_RUN | CTRL_AUCTION_HOLD);
+    pclk_cycles(8);
+    credit_mode = CREDIT_PROMPT;
+    arm_session_bank(1, 24, 1'b0, armed);
+    market = MKT_CLOSED;
+    wait_cycles(2);
+    market = MKT_AUCTION;
+    hold_begin();
+    wait_cycles(300);
+    if (live_sessions() < 8)
+      error($sformatf("presetn in a hold: only %0d session orders held before the reset", live_sessions()));
+
+    pulse_apb_reset(1.1 + 0.5 * rng.below(16), 2);
+    wait (!presetn);
+    wait (presetn);
+    apb_access(1'b0, REG_CTRL, '0, data, failed);
+    if (data != 0 || failed)
+      error($sformatf("first access after presetn in a hold reads CTRL 0x%0h (pslverr %0d)", data, failed));
+    count_before = msg_count;
+    wait_cycles(300);
+    if (msg_count != count_before)
+      error($sformatf("presetn in a hold: %0d expiries with RUN clear", msg_count - count_before));
+
+    model.hold_end();
+    count_before = session_msg_handles.size();
+    apb_write(REG_CTRL, CTRL_RUN);
+    finish_drain("presetn in a hold", 8000);
+    $display("reset_apb: %0d held session expiries left after RUN alone", session_msg_handles.size() - count_before);
+    market = MKT_OPEN;
+  endtask
+
   // TEST: RESET_BOTH
   task automatic test_reset_both();
     bit [31:0] value;
@@ -3140,7 +3716,7 @@
     apb_write(REG_SLOT_SHIFT, 32'hFFFF_FFFB);
     apb_write(REG_TOKEN_RATE, 32'hFFFF_FFFF);
     apb_write(REG_TOKEN_DEPTH, 32'hFFFF_FFFF);
-    apb_expect(REG_CTRL, 32'h1, "CTRL written with ones");
+    apb_expect(REG_CTRL, 32'h3, "CTRL written with ones");
     apb_expect(REG_SLOT_SHIFT, 32'h1B, "SLOT_SHIFT written with 27 and ones above the field");
     apb_expect(REG_TOKEN_RATE, 32'hFFFF, "TOKEN_RATE written with ones");
     apb_expect(REG_TOKEN_DEPTH, 32'hFF, "TOKEN_DEPTH written with ones");
@@ -5441,12 +6017,24 @@
   // session orders are owed shows at the ports that placements are queued,
   // and the case fails unless that happens. The close probe also counts the
   // cycles in which the drain wants a pop with placements queued.
-  localparam int STREAM_BANK     = 6;
+  // Each bank has a copy of the auction hold in its drain's high mark, and
+  // the mutant check inverts that of bank 5 alone, so the stream also runs
+  // on bank 5. That pass begins with a fresh start, because the case sets
+  // the time back.
+  localparam int STREAM_BANKS[2] = '{6, 5};
   localparam int STREAM_ORDERS   = 8;
   localparam int STREAM_COMMANDS = 600;
   localparam int STREAM_AHEAD    = 24;   // commands sent before the close
 
   task automatic test_session_stream();
+    foreach (STREAM_BANKS[pass]) begin
+      if (pass > 0)
+        fresh_start({rng.next(), rng.next()});
+      session_stream_bank(STREAM_BANKS[pass]);
+    end
+  endtask
+
+  task automatic session_stream_bank(int bank);
     int      armed[2][$];
     int      orders[$];
     int      sent;
@@ -5465,7 +6053,7 @@
     set_time((48'd1 << 18) + 48'd16384);
     wait_cycles(200);
     for (int k = 0; k < STREAM_ORDERS; k++) begin
-      orders.push_back(take_handle(STREAM_BANK));
+      orders.push_back(take_handle(bank));
       arm(k % 2, orders[$], 1'b1, now_tick + 48'd50000);
     end
     wait_idle();
@@ -5496,7 +6084,7 @@
           modify(ch, h, 1'b0, now_tick + 48'd3000 + 48'(rng.below(4000)));
           armed[ch].push_back(h);
         end else begin
-          armed[ch].push_back(take_handle(STREAM_BANK));
+          armed[ch].push_back(take_handle(bank));
           arm(ch, armed[ch][$], 1'b0, now_tick + 48'd3000 + 48'(rng.below(4000)));
         end
         sent++;
@@ -5528,7 +6116,7 @@
           held += (offered_cycles[ch] - offered_before[ch]) - (accepted_count[ch] - accepted_before[ch]);
       if (close_cycle >= 0 && cycle > close_cycle + 8000) begin
         error($sformatf("session_stream: %0d session orders of bank %0d still owed 8000 cycles after the close", owed,
-                        STREAM_BANK));
+                        bank));
         break;
       end
     end
@@ -5536,7 +6124,7 @@
     wait_idle();
 
     $display("session_stream: %0d commands to bank %0d, %0d session orders expired, worst %0d cycles after the close against its bound of %0d, least margin %0d",
-             sent, STREAM_BANK, STREAM_ORDERS - owed, worst, worst_bound, margin);
+             sent, bank, STREAM_ORDERS - owed, worst, worst_bound, margin);
     $display("session_stream: the channels were held back on the bank's commands in %0d cycles while its session orders were owed",
              held);
     if (held == 0)
@@ -6061,6 +6649,9 @@
     '{"session",    "rearm_close",    0},
     '{"session",    "pop_across_closes", 0},
     '{"session",    "held_close",     0},
+    '{"session",    "hold_arms",      0},
+    '{"session",    "hold_start",     0},
+    '{"session",    "held_walker",    0},
     '{"reset_apb",  "reset_apb_width", 0},
     '{"reset_core", "reset_edge",     0},
     '{"race",       "equal_mark",     0},
@@ -6343,6 +6934,24 @@
     end
 
   always @(case_go)
+    if (case_wanted == "hold_arms") begin
+      test_hold_arms();
+      -> case_end;
+    end
+
+  always @(case_go)
+    if (case_wanted == "hold_start") begin
+      test_hold_start();
+      -> case_end;
+    end
+
+  always @(case_go)
+    if (case_wanted == "held_walker") begin
+      test_held_walker();
+      -> case_end;
+    end
+
+  always @(case_go)
     if (case_wanted == "equal_mark") begin
       test_equal_mark();
       -> case_end;
@@ -6486,6 +7095,9 @@
     "rearm_close",
     "pop_across_closes",
     "held_close",
+    "hold_arms",
+    "hold_start",
+    "held_walker",
     "drain_end_pop",
     "held_close_tick",
     "equal_mark",
diff -ruN a/tb/gts_bench_pkg.sv b/tb/gts_bench_pkg.sv
--- a/tb/gts_bench_pkg.sv
+++ b/tb/gts_bench_pkg.sv
@@ -12,6 +12,10 @@
   localparam bit [11:0] REG_LATE_FILLS  = 12'h01C;
   localparam bit [11:0] REG_LOCK_PEAK   = 12'h020;
 
+  // CTRL FIELDS
+  localparam bit [31:0] CTRL_RUN          = 32'h1;
+  localparam bit [31:0] CTRL_AUCTION_HOLD = 32'h2;
+
   // RESET VALUES
   localparam bit [31:0] RESET_SLOT_SHIFT  = 32'd10;
   localparam bit [31:0] RESET_TOKEN_RATE  = 32'h0080;
