// Cycle count of one bank's list engine by operation and phase, bound into gts_bank_link.
module gts_link_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] phase,
  input logic       op_ending,
  input logic       start_place,
  input logic       head_linked,
  input logic       start_drain,
  input logic       start_session,
  input logic       drain_cascade,
  input logic       same_list,
  input logic       op_skip,
  input logic [2:0] op_count,
  input logic       op_shift,
  input logic       head_settled,
  input logic       head_dead,
  input logic       entry_pending,
  input logic       walker_hold,
  input logic [1:0] walker_hold_q,
  input logic       head_req_valid,
  input logic       head_gnt,
  input logic       drain_active,
  input logic       drain_empty,
  input logic       pop_valid,
  input logic       pop_take,
  input logic       link_ce
);

  // Kinds: 0 insert, 1 linked and kept, 2 moved, 3 expire pop, 4 cascade pop, 5 session pop.
  longint phase_cycles[6][32];
  longint operations[6];
  longint grant_waits[6];
  longint link_accesses[6];
  longint waits[6];           // queued work not started: shift, settle, pending, hold, other, drain
  longint cycles;
  longint idle_cycles;
  longint pop_waits;          // popped nodes waiting for the state port
  int     kind;
  logic   active;

  initial begin
    for (int k = 0; k < 6; k++) begin
      operations[k]    = 0;
      grant_waits[k]   = 0;
      link_accesses[k] = 0;
      waits[k]         = 0;
      for (int p = 0; p < 32; p++) begin
        phase_cycles[k][p] = 0;
      end
    end
    cycles      = 0;
    idle_cycles = 0;
    pop_waits   = 0;
    kind        = 0;
    active      = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (pop_valid && !pop_take) begin
        pop_waits++;
      end

      // OPERATION IN PROGRESS
      if (phase == 5'd1) begin
        kind = same_list ? 1 : 2;
      end
      if (phase != 5'd0 && !op_ending) begin
        phase_cycles[kind][phase]++;
        if (head_req_valid && !head_gnt) begin
          grant_waits[kind]++;
        end
        if (link_ce) begin
          link_accesses[kind]++;
        end
      end
      if (active && (phase == 5'd0 || op_ending || (phase == 5'd1 && same_list))) begin
        operations[kind]++;
        active = 1'b0;
      end

      // STARTS
      // A start in the last cycle of the operation before ends that one.
      if (active && (start_place || start_drain || start_session)) begin
        operations[kind]++;
        active = 1'b0;
      end
      if (start_place) begin
        kind   = head_linked ? 1 : 0;
        active = 1'b1;
      end else if (start_drain) begin
        kind   = drain_cascade ? 4 : 3;
        active = 1'b1;
      end else if (start_session) begin
        kind   = 5;
        active = 1'b1;
      end

      // WAITS BEFORE A START
      if (phase == 5'd0 && !start_place && !start_drain && !start_session && !op_skip) begin
        if (op_count != 3'd0) begin
          if (op_shift) begin
            waits[0]++;
          end else if (!head_settled) begin
            waits[1]++;
          end else if (head_dead || entry_pending) begin
            waits[2]++;
          end else if (walker_hold || walker_hold_q != 2'b00) begin
            waits[3]++;
          end else begin
            waits[4]++;
          end
        end else if (drain_active && !drain_empty) begin
          waits[5]++;
        end else begin
          idle_cycles++;
        end
      end
    end
  end

  final begin
    $display("PROBE %m cycles %0d idle %0d pop_wait %0d", cycles, idle_cycles, pop_waits);
    $display("PROBE %m waits shift %0d settle %0d pending %0d hold %0d other %0d drain %0d",
             waits[0], waits[1], waits[2], waits[3], waits[4], waits[5]);
    for (int k = 0; k < 6; k++) begin
      string counts;
      counts = "";
      for (int p = 1; p < 20; p++) begin
        counts = {counts, $sformatf(" %0d", phase_cycles[k][p])};
      end
      $display("PROBE %m kind %0d operations %0d grant_wait %0d link %0d phases%s", k, operations[k],
               grant_waits[k], link_accesses[k], counts);
    end
  end

endmodule

bind gts_bank_link gts_link_probe u_link_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .phase          (phase),
  .op_ending      (phase_insert_end || pop_push),
  .start_place    (start_place),
  .head_linked    (op_head.linked),
  .start_drain    (start_drain),
  .start_session  (start_session),
  .drain_cascade  (drain_cascade),
  .same_list      (same_list),
  .op_skip        (op_skip),
  .op_count       (op_count),
  .op_shift       (op_shift),
  .head_settled   (head_settled),
  .head_dead      (op_head.dead),
  .entry_pending  (fifo_pending),
  .walker_hold    (walker_hold),
  .walker_hold_q  (walker_hold_q),
  .head_req_valid (head_req_valid),
  .head_gnt       (head_gnt),
  .drain_active   (drain_active),
  .drain_empty    (drain_empty),
  .pop_valid      (pop_valid),
  .pop_take       (pop_take),
  .link_ce        (link_ce)
);
