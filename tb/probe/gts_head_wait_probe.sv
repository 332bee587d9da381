// ECO A's event head wait and fill mark, bound into the patched gts_bank_state.
package gts_head_wait_pkg;

  longint events = 0;       // cycles with ev_take high, over every bank
  longint won_fills = 0;    // those whose head is a fill that won against an expiry
  longint errors = 0;

endpackage

module gts_head_wait_probe
  import gts_head_wait_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ev_take,
  input logic start_event,
  input logic fill_won,
  input logic head_won
);

  longint cycle = 0;         // clock edges before this one, as the bench counts its cycles
  bit     started = 1'b0;    // start_event in the cycle before

  // Each sample holds the values of the cycle that this edge ends.
  always @(posedge clk) begin
    if (rst_n && ev_take) begin
      events++;
      if (fill_won)
        won_fills++;
      if (!started) begin
        errors++;
        $display("ERROR: %m cycle %0d: event taken with no start_event in the cycle before", cycle);
      end
      if (head_won != fill_won) begin
        errors++;
        $display("ERROR: %m cycle %0d: event taken with head_won %0d and fill_won %0d", cycle, head_won,
                 fill_won);
      end
    end

    started = rst_n && start_event;
    cycle++;
  end

endmodule

module gts_head_wait_report;

  import gts_head_wait_pkg::*;

  // A run in which no bank took an event has checked nothing, so it fails.
  final begin
    if (events == 0)
      $display("ERROR: head wait probe saw no event taken");
    $display("HEAD_WAIT: %0d events checked, %0d won fills, %0d errors", events, won_fills, errors);
  end

endmodule

bind gts_bank_state gts_head_wait_probe u_head_wait_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .ev_take     (ev_take),
  .start_event (start_event),
  .fill_won    (fill_won),
  .head_won    (head_won)
);

bind bletilla_gts gts_head_wait_report u_head_wait_report ();
