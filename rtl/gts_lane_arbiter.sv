// Two event lanes loaded from the oldest channel heads.
module gts_lane_arbiter
  import gts_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // CHANNEL HEADS
  input  logic   [3:0] ch_valid,
  input  event_t [3:0] ch_head,
  output logic   [3:0] ch_take,
  input  logic   [3:0][1:0]               ch_wait_valid,   // skid entry, port register
  input  logic   [3:0][1:0][HANDLE_W-1:0] ch_wait_handle,

  // LANES
  output logic   [1:0] lane_valid,
  output event_t [1:0] lane_event,
  input  logic   [1:0] lane_grant,

  // NEXT LANE CONTENTS
  output event_t       next_first,    // head loaded by a lane that takes one
  output event_t       next_second,   // head loaded by lane 1 when both take one
  output logic   [3:0] next_first_ch, // channel of next_first, one-hot
  output logic   [3:0] next_second_ch,
  output logic   [1:0] next_load,
  output logic         next_pair
);

  // Stamps are compared by the sign of their 16-bit difference.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  // AGE ORDER
  // ahead[i][j] is set when head i goes preceding head j: older, or as old
  // with the lower channel index.
  logic [3:0][3:0] ahead;
  logic [3:0]      first;
  logic [3:0]      second;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = !older(ch_head[j].stamp, ch_head[i].stamp);
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // SAME ORDER HOLD
  // A head stays out of the lanes while a request for its order that goes
  // before it waits in another channel, at the head, in the skid entry or in
  // the port register. Without the hold a younger event could be granted
  // beside an older one that the lock table never sees.
  //
  // The entries behind a head are younger than it, so one can go before
  // head c only if its own head does. They are matched by handle alone,
  // under that head's age bit, so no stamp compare is needed. This can hold
  // c longer than needed, but only while a head that goes before c waits. A
  // port register whose channel has no head holds a request of the last
  // cycle, which goes before no head.
  logic [3:0] held;
  logic [3:0] ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      held[c] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          logic same;
          same = ch_head[d].handle == ch_head[c].handle;
          for (int k = 0; k < 2; k++) begin
            same = same | (ch_wait_valid[d][k] & (ch_wait_handle[d][k] == ch_head[c].handle));
          end
          held[c] = held[c] | (ch_valid[d] & ahead[d][c] & same);
        end
      end
    end
  end

  assign ready = ch_valid & ~held;

  // RANK
  // A head is first when no ready head goes before it and second when
  // exactly one does.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] preceding;
      logic       many;
      preceding = '0;
      many      = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          preceding[d] = ready[d] & ahead[d][c];
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          many = many | (preceding[i] & preceding[j]);
        end
      end
      first[c]  = ready[c] & !(|preceding);
      second[c] = ready[c] & (|preceding) & !many;
    end
  end

  // HEAD SELECT
  event_t first_event;
  event_t second_event;
  logic   any_head;
  logic   two_heads;

  always_comb begin
    first_event  = '0;
    second_event = '0;
    for (int c = 0; c < 4; c++) begin
      first_event  = first_event | (first[c] ? ch_head[c] : '0);
      second_event = second_event | (second[c] ? ch_head[c] : '0);
    end
  end

  assign any_head  = |first;
  assign two_heads = |second;

  // LANE LOAD
  // The oldest head goes to the lower free lane, the next one to lane 1
  // when both lanes are free.
  logic [1:0] free;
  logic [1:0] load;

  assign free    = ~lane_valid | lane_grant;
  assign load[0] = free[0] & any_head;
  assign load[1] = free[1] & (free[0] ? two_heads : any_head);
  assign ch_take = ((free[0] | free[1]) ? first : 4'b0) | ((free[0] & free[1]) ? second : 4'b0);

  assign next_first     = first_event;
  assign next_second    = second_event;
  assign next_first_ch  = first;
  assign next_second_ch = second;
  assign next_load   = load;
  assign next_pair   = free[0];

  // Plain enables rather than clock gates, because the unit has no test
  // enable to keep a gate open during shift.
  always_ff @(posedge clk) begin
    if (load[0]) begin
      lane_event[0] <= first_event;
    end
    if (load[1]) begin
      lane_event[1] <= free[0] ? second_event : first_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= load[0] | (lane_valid[0] & !free[0]);
      lane_valid[1] <= load[1] | (lane_valid[1] & !free[1]);
    end
  end

endmodule
