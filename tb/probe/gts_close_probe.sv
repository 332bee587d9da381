// Session pops at a drain end, bound into gts_bank_link.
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

bind gts_bank_link gts_drain_end_pop_probe u_drain_end_pop_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .start_session (start_session),
  .drain_active  (sess_drain_active),
  .idle          (phase == L_IDLE),
  .found_empty   ((phase == L_POP_HEAD_DATA) && !head_in[WORD_W]),
  .reserve       (rsv_req[1])
);
