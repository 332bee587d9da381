// Session closes and the session drain's pops, bound into gts_wheel and gts_bank_link.
module gts_close_probe
  import gts_pkg::*;
  import gts_bench_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               close_seen,
  input  logic               drain_active,
  input  logic               drain_epoch,
  input  logic               current_epoch,
  input  logic               window,
  input  logic [TICK_W-1:0]  now_tick,
  input  logic [STAMP_W-1:0] stamp_now,
  input  logic [TICK_W-1:0]  close_tick,
  input  logic [STAMP_W-1:0] close_stamp
);

  bit                 held;        // a close seen while a drain runs
  bit                 checking;    // the close took effect in the cycle before
  bit                 held_close;
  bit [TICK_W-1:0]    want_tick;
  bit [STAMP_W-1:0]   want_stamp;
  bit                 want_epoch;
  bit                 window_before;

  initial begin
    probe_closes = 0;
    probe_held_closes = 0;
    probe_close_errors = 0;
    held = 1'b0;
    checking = 1'b0;
  end

  function void fault(string message);
    probe_close_errors++;
    $display("PROBE ERROR %0t: %s", $time, message);
  endfunction

  // Each sample holds the values of the cycle that this edge ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
      checking = 1'b0;
    end else begin
      if (checking) begin
        string kind;
        checking = 1'b0;
        kind = held_close ? "held" : "port";
        if (close_tick != want_tick)
          fault($sformatf("%s close tick 0x%0h, the tick of its first closed cycle is 0x%0h",
                          kind, close_tick, want_tick));
        if (close_stamp != want_stamp)
          fault($sformatf("%s close stamp %0d, expected %0d", kind, close_stamp,
                          want_stamp));
        if (!drain_active || drain_epoch != want_epoch || current_epoch == want_epoch)
          fault($sformatf("%s close: drain %0d of epoch %0d with current epoch %0d, expected a drain of epoch %0d",
                          kind, drain_active, drain_epoch, current_epoch, want_epoch));
        if (window_before || !window)
          fault($sformatf("%s close: window %0d in the cycle of the close and %0d after it, expected 0 and 1",
                          kind, window_before, window));
      end

      // A close takes effect in the first cycle with no drain, as if the
      // port had first read closed in the cycle before.
      if ((close_seen || held) && !drain_active) begin
        checking = 1'b1;
        held_close = held;
        want_tick = now_tick;
        want_stamp = stamp_now;
        want_epoch = current_epoch;
        window_before = window;
        probe_closes++;
        if (held) begin
          probe_held_closes++;
          probe_held_tick = now_tick;
          $display("PROBE held close takes effect at %0t with tick 0x%0h", $time, now_tick);
        end
        held = 1'b0;
      end else if (close_seen) begin
        held = 1'b1;
      end
    end
  end

endmodule

module gts_drain_end_pop_probe
  import gts_pkg::*;
  import gts_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start_session,
  input  logic drain_active,
  input  logic idle,
  input  logic found_empty,
  input  logic reserve
);

  bit  following;
  bit  empty_seen;
  bit  reserve_seen;

  initial begin
    probe_late_pops = 0;
    probe_late_reserves = 0;
    probe_late_nonempty = 0;
    following = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      following = 1'b0;
    end else begin
      if (following) begin
        empty_seen |= found_empty;
        reserve_seen |= reserve;
        if (idle) begin
          string list_text;
          string reserve_text;
          following = 1'b0;
          list_text = empty_seen ? "empty" : "nonempty";
          reserve_text = reserve_seen ? "asked for" : "did not ask for";
          if (!empty_seen)
            probe_late_nonempty++;
          if (reserve_seen)
            probe_late_reserves++;
          $display("PROBE %m: session pop after the drain end at %0t found the list %s and %s a reservation", $time,
                   list_text, reserve_text);
        end
      end

      // The wheel's drain flag is low, so the drain ended in the cycle before.
      if (start_session && !drain_active) begin
        following = 1'b1;
        empty_seen = 1'b0;
        reserve_seen = 1'b0;
        probe_late_pops++;
      end
    end
  end

endmodule

module gts_session_claim_probe
  import gts_bench_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sess_wanted,
  input  logic [2:0] op_count
);

  initial probe_claim_waits = 0;

  always @(posedge clk)
    if (rst_n && sess_wanted && (op_count != 3'd0))
      probe_claim_waits++;

endmodule

bind gts_wheel gts_close_probe u_close_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .close_seen    ((mkt_before != MKT_CLOSED) && (mkt_state == MKT_CLOSED)),
  .drain_active  (sess_drain_active),
  .drain_epoch   (sess_drain_epoch),
  .current_epoch (cur_epoch),
  .window        (close_window),
  .now_tick      (now_tick),
  .stamp_now     (stamp_now),
  .close_tick    (close_tick),
  .close_stamp   (close_stamp)
);

bind gts_bank_link gts_drain_end_pop_probe u_drain_end_pop_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .start_session (start_session),
  .drain_active  (sess_drain_active),
  .idle          (phase == L_IDLE),
  .found_empty   ((phase == L_POP_HEAD_DATA) && !head_in[WORD_W]),
  .reserve       (rsv_req[1])
);

bind gts_bank_link gts_session_claim_probe u_session_claim_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .sess_wanted (sess_wanted),
  .op_count    (op_count)
);
