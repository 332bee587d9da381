// Session drain ends against insertions onto the draining list, bound into gts_wheel.
module gts_drain_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        drain_active,
  input logic        drain_epoch,
  input logic [15:0] session_bits,   // bank b, epoch e at bit 2b+e
  input logic [15:0] session_set
);

  logic [7:0] draining;
  logic [7:0] inserting;
  logic [7:0] left_behind;
  logic       race;
  logic       race_q;
  logic       drained_epoch;
  logic       drained_once;
  int         races;
  int         races_ended;
  int         late_inserts;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      draining[b]    = session_bits[2 * b + drain_epoch];
      inserting[b]   = session_set[2 * b + drain_epoch];
      left_behind[b] = session_set[2 * b + drained_epoch];
    end
  end

  // The drain end looks at the bits, which rise one cycle after the set.
  assign race = drain_active && (draining == '0) && (inserting != '0);

  initial begin
    races = 0;
    races_ended = 0;
    late_inserts = 0;
    race_q = 1'b0;
    drained_once = 1'b0;
    drained_epoch = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      race_q <= 1'b0;
      drained_once <= 1'b0;
    end else begin
      if (race_q) begin
        races++;
        if (!drain_active)
          races_ended++;
        if (drain_active)
          $display("PROBE drain race at %0d ns: insertion granted as the draining lists show empty, drain held", $time);
        else
          $display("PROBE drain race at %0d ns: insertion granted as the draining lists show empty, drain ended", $time);
      end
      if (!drain_active && drained_once && left_behind != '0) begin
        late_inserts++;
        $display("PROBE insertion onto the drained epoch %0d list after its drain ended at %0d ns", drained_epoch,
                 $time);
      end
      race_q <= race;
      if (drain_active) begin
        drained_epoch <= drain_epoch;
        drained_once <= 1'b1;
      end
    end
  end

  final
    $display("PROBE drain races %0d, drain ended in %0d of them, %0d insertions after a drain ended", races,
             races_ended, late_inserts);

endmodule

bind gts_wheel gts_drain_probe u_drain_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .drain_active (sess_drain_active),
  .drain_epoch  (sess_drain_epoch),
  .session_bits (session_bits),
  .session_set  (session_set)
);
