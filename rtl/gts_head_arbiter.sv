// Round-robin choice among the four banks that share one head-table port.
module gts_head_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] first;           // requester with the highest priority
  logic [3:0] first_mask;      // requesters at or above first
  logic [3:0] masked;
  logic [3:0] candidate;
  logic [1:0] granted_index;

  // PRIORITY FROM THE POINTER
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_mask[k] = 2'(k) >= first;
    end
  end

  assign masked    = request & first_mask;
  assign candidate = (|masked) ? masked : request;

  // LOWEST CANDIDATE
  assign grant[0] = candidate[0];
  assign grant[1] = candidate[1] & ~candidate[0];
  assign grant[2] = candidate[2] & ~(|candidate[1:0]);
  assign grant[3] = candidate[3] & ~(|candidate[2:0]);

  assign granted_index[0] = grant[1] | grant[3];
  assign granted_index[1] = grant[2] | grant[3];

  // POINTER MOVES PAST THE WINNER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (|request) begin
      first <= granted_index + 2'd1;
    end
  end

endmodule
