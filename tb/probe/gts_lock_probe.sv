// Count of the reasons why an event lane of the lock table is not granted, bound into gts_lock_table.
module gts_lock_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] req_valid,
  input logic [2:0] hit,
  input logic [2:0] blocked,
  input logic [1:0] event_room,    // a free entry and an event credit of the lane's bank
  input logic [1:0] list_room,     // a list credit of the lane's bank, or none needed
  input logic [1:0] grant
);

  // Reasons: 0 empty, 1 granted, 2 lock hit, 3 order, 4 entry or event credit, 5 list credit, 6 pair.
  longint reasons[2][7];
  longint cycles;

  initial begin
    cycles = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int r = 0; r < 7; r++) begin
        reasons[lane][r] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      for (int lane = 0; lane < 2; lane++) begin
        if (!req_valid[lane]) begin
          reasons[lane][0]++;
        end else if (grant[lane]) begin
          reasons[lane][1]++;
        end else if (hit[lane]) begin
          reasons[lane][2]++;
        end else if (blocked[lane]) begin
          reasons[lane][3]++;
        end else if (!event_room[lane]) begin
          reasons[lane][4]++;
        end else if (!list_room[lane]) begin
          reasons[lane][5]++;
        end else begin
          reasons[lane][6]++;
        end
      end
    end
  end

  final begin
    for (int lane = 0; lane < 2; lane++) begin
      $display("PROBE %m lane %0d cycles %0d empty %0d granted %0d hit %0d order %0d event_credit %0d list_credit %0d pair %0d",
               lane, cycles, reasons[lane][0], reasons[lane][1], reasons[lane][2], reasons[lane][3],
               reasons[lane][4], reasons[lane][5], reasons[lane][6]);
    end
  end

endmodule

bind gts_lock_table gts_lock_probe u_lock_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_valid  (req_valid),
  .hit        (hit),
  .blocked    (blocked),
  .event_room ({lane1_entry_ok & (|(lane_bank[1] & ev_credit_one)), ev_first_ok & (|(lane_bank[0] & ev_credit_one))}),
  .list_room  ({!lane_need[1] | (|(lane_bank[1] & list_credit_one)), !lane_need[0] | (|(lane_bank[0] & list_credit_one))}),
  .grant      ({grant1, grant0})
);
