// Lists that hold the nodes of modifies kept without a placement, bound into gts_bank.
package gts_keep_probe_pkg;

  longint period_keeps = 0;    // time orders kept in a later period
  longint session_keeps = 0;   // session orders kept in their epoch
  longint errors = 0;

endpackage

module gts_keep_probe
  import gts_pkg::*;
  import gts_keep_probe_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              kept,          // a modify taken without a placement, in its write cycle
  input logic              slot_same,
  input logic              session,       // the order was a session order
  input logic              epoch,         // its epoch
  input logic [WORD_W-1:0] word,
  input logic [31:0]       link_word      // the node's link word in the macro
);

  longint     cycle = 0;
  link_word_t node;

  assign node = link_word[26:0];

  // A node kept in a later period must lie on a level 1 or level 2 list, and
  // a session node on the session list of its epoch, never on the due list.
  always @(posedge clk) begin
    if (rst_n && kept && session) begin
      session_keeps++;
      if (node.list != {LVL_SESSION, 7'd0, epoch}) begin
        errors++;
        $display("ERROR: %m cycle %0d: session word %0d kept on list 0x%0h", cycle, word, node.list);
      end
    end else if (rst_n && kept && !slot_same) begin
      period_keeps++;
      if (node.list[LIST_W-1:LIST_W-2] != LVL_1 && node.list[LIST_W-1:LIST_W-2] != LVL_2) begin
        errors++;
        $display("ERROR: %m cycle %0d: word %0d kept in a later period on list 0x%0h", cycle, word, node.list);
      end
    end
    cycle++;
  end

endmodule

module gts_keep_report;

  import gts_keep_probe_pkg::*;

  final begin
    $display("KEEP_PROBE: %0d period keeps and %0d session keeps checked, %0d errors", period_keeps, session_keeps,
             errors);
  end

endmodule

bind gts_bank gts_keep_probe u_keep_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .kept      (u_state_pipe.place_refused && u_state_pipe.modify_keeps && u_state_pipe.event_accept),
  .slot_same (u_state_pipe.slot_same),
  .session   (u_state_pipe.state_rdata.session),
  .epoch     (u_state_pipe.state_rdata.epoch),
  .word      (u_state_pipe.event_head.word),
  .link_word (u_link.g_256x32.u_macro.mem[u_state_pipe.event_head.word])
);

bind bletilla_gts gts_keep_report u_keep_report ();
