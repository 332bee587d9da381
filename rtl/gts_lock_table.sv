// Order lock table that serializes events and commits on each handle.
module gts_lock_table
  import gts_pkg::*;
#(
  parameter int LOCK_DEPTH   = 32,
  parameter int COMMIT_DEPTH = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,

  // EVENT LANES
  input  logic   [1:0]                    lane_valid,
  input  event_t [1:0]                    lane_event,
  output logic   [1:0]                    lane_grant,
  input  event_t                          next_first,
  input  event_t                          next_second,
  input  logic   [3:0]                    next_first_ch,
  input  logic   [3:0]                    next_second_ch,
  input  logic   [1:0]                    next_load,
  input  logic                            next_pair,

  // CHANNEL HEADS
  input  logic   [3:0]                    ch_valid,
  input  event_t [3:0]                    ch_head,
  input  logic   [3:0][1:0]               ch_wait_valid,   // skid entry, port register
  input  logic   [3:0][1:0][HANDLE_W-1:0] ch_wait_handle,

  // COMMIT LANE
  input  logic                            cm_valid,
  input  commit_t                         cm,
  output logic                            cm_grant,

  // GRANTS TO THE CROSSBAR
  output logic   [1:0]                    gr_valid,
  output event_t [1:0]                    gr_event,
  output logic   [1:0][ENTRY_W-1:0]       gr_entry,

  // CONFIRMS
  output logic                            cf_valid,
  output logic   [ENTRY_W-1:0]            cf_entry,
  output logic   [HANDLE_W-1:0]           cf_handle,
  output logic                            msg_valid,
  output expiry_t                         msg,

  // RELEASES AND CREDITS
  input  logic   [BANKS-1:0]              rel_valid,
  input  logic   [BANKS-1:0][ENTRY_W-1:0] rel_entry,
  input  logic   [BANKS-1:0]              ev_credit_ret,
  input  logic   [BANKS-1:0]              link_credit_ret,

  // STATUS
  output logic   [5:0]                    peak
);

  localparam int EVENTS  = LOCK_DEPTH;
  localparam int COMMITS = COMMIT_DEPTH;

  // Stamps are compared by the sign of their 16-bit difference.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  // ENTRIES
  logic [EVENTS-1:0]                 ev_valid;
  logic [EVENTS-1:0][HANDLE_W-1:0]   ev_handle;
  logic [COMMITS-1:0]                cm_entry_valid;
  expiry_t [COMMITS-1:0]             cm_entry;

  // Allocation candidates, found one cycle ahead.
  logic [EVENTS-1:0]                 ev_first;
  logic [EVENTS-1:0]                 ev_second;
  logic                              ev_first_ok;
  logic                              ev_second_ok;
  logic [COMMITS-1:0]                cm_first;
  logic                              cm_first_ok;

  // Bank credits as thermometer codes, bit i set while more than i credits are left.
  logic [BANKS-1:0][1:0]             ev_credit;
  logic [BANKS-1:0][3:0]             list_credit;

  // REQUESTS
  // Index 0 and 1 are the event lanes, index 2 is the commit lane.
  logic [2:0]                        req_valid;
  logic [2:0][HANDLE_W-1:0]          req_handle;
  logic [2:0][STAMP_W-1:0]           req_stamp;

  assign req_valid[0]  = lane_valid[0];
  assign req_valid[1]  = lane_valid[1];
  assign req_valid[2]  = cm_valid;
  assign req_handle[0] = lane_event[0].handle;
  assign req_handle[1] = lane_event[1].handle;
  assign req_handle[2] = cm.handle;
  assign req_stamp[0]  = lane_event[0].stamp;
  assign req_stamp[1]  = lane_event[1].stamp;
  assign req_stamp[2]  = cm.stamp;

  // LOOKUP
  logic [2:0][EVENTS-1:0]            ev_hit;
  logic [2:0][COMMITS-1:0]           cm_hit;
  logic [2:0]                        hit;

  // The lanes' hits on event and commit entries come from registers (LANE
  // HITS below); the commit lane compares here.
  logic [1:0][EVENTS-1:0]            lane_hit;
  logic [1:0][COMMITS-1:0]           lane_commit_hit;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (r < 2) begin
          ev_hit[r][e] = lane_hit[r][e];
        end else begin
          ev_hit[r][e] = ev_valid[e] & (ev_handle[e] == req_handle[r]);
        end
      end
      for (int e = 0; e < COMMITS; e++) begin
        if (r < 2) begin
          cm_hit[r][e] = lane_commit_hit[r][e];
        end else begin
          cm_hit[r][e] = cm_entry_valid[e] & (cm_entry[e].handle == req_handle[r]);
        end
      end
      hit[r] = (|ev_hit[r]) | (|cm_hit[r]);
    end
  end

  // LANE PAIR
  // What the grant needs of the two lane events alone is registered with the
  // lanes, from the events that they will hold: a new head where a lane
  // loads one, else its own. Lane 0 loads the first head, and lane 1 the
  // second head while lane 0 is free (next_pair), else the first. The loads
  // come from this cycle's grants, so each case is prepared first and the
  // loads only select one. This keeps the bank decode, the handle and bank
  // compares and the stamp compare off the grant path.
  function automatic logic [BANKS-1:0] bank_bit(input event_t e);
    return BANKS'(1) << e.handle[2:0];
  endfunction

  function automatic logic needs_list(input event_t e);
    return (e.op == OP_ARM) | (e.op == OP_MODIFY);
  endfunction

  function automatic logic [1:0] channel_of(input logic [3:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Arrival order of two events: the older first, and among equal stamps
  // the lower channel.
  function automatic logic goes_before(
    input logic [STAMP_W-1:0] a_stamp,
    input logic [1:0]         a_channel,
    input logic [STAMP_W-1:0] b_stamp,
    input logic [1:0]         b_channel
  );
    logic [STAMP_W-1:0] difference;
    difference = a_stamp - b_stamp;
    return difference[STAMP_W-1] | ((difference == '0) & (a_channel < b_channel));
  endfunction

  logic [1:0][BANKS-1:0]             lane_bank;     // one-hot bank of each lane
  logic [1:0]                        lane_need;     // arm or modify, needs a list credit
  logic                              same_lanes;    // both lanes hold one handle
  logic                              same_bank;     // both lanes hold one bank
  logic                              lane1_before_lane0;
  logic [1:0][1:0]                   lane_channel;  // channel of each lane's event

  always_ff @(posedge clk) begin
    if (next_load[0]) begin
      lane_bank[0]    <= bank_bit(next_first);
      lane_need[0]    <= needs_list(next_first);
      lane_channel[0] <= channel_of(next_first_ch);
    end
    if (next_load[1]) begin
      lane_bank[1]    <= next_pair ? bank_bit(next_second) : bank_bit(next_first);
      lane_need[1]    <= next_pair ? needs_list(next_second) : needs_list(next_first);
      lane_channel[1] <= next_pair ? channel_of(next_second_ch) : channel_of(next_first_ch);
    end
  end

  // The stamp order against each lane is found for every channel head,
  // beside the arbiter's rank, and the head's one-hot channel then selects
  // it. Taken after the head select, the subtraction followed the whole
  // rank and missed setup at SS after placement.
  logic [3:0] lane1_before_head;   // lane 1's event goes before channel head c
  logic [3:0] head_before_lane0;   // channel head c goes before lane 0's event

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane1_before_head[c] = goes_before(lane_event[1].stamp, lane_channel[1], ch_head[c].stamp, 2'(c));
      head_before_lane0[c] = goes_before(ch_head[c].stamp, 2'(c), lane_event[0].stamp, lane_channel[0]);
    end
  end

  always_ff @(posedge clk) begin
    case (next_load)
      2'b01: begin
        same_lanes         <= next_first.handle == lane_event[1].handle;
        same_bank          <= next_first.handle[2:0] == lane_event[1].handle[2:0];
        lane1_before_lane0 <= |(next_first_ch & lane1_before_head);
      end
      2'b10: begin
        if (next_pair) begin
          same_lanes         <= lane_event[0].handle == next_second.handle;
          same_bank          <= lane_event[0].handle[2:0] == next_second.handle[2:0];
          lane1_before_lane0 <= |(next_second_ch & head_before_lane0);
        end else begin
          same_lanes         <= lane_event[0].handle == next_first.handle;
          same_bank          <= lane_event[0].handle[2:0] == next_first.handle[2:0];
          lane1_before_lane0 <= |(next_first_ch & head_before_lane0);
        end
      end
      // The first head goes before the second.
      2'b11: begin
        same_lanes         <= !next_pair || (next_first.handle == next_second.handle);
        same_bank          <= !next_pair || (next_first.handle[2:0] == next_second.handle[2:0]);
        lane1_before_lane0 <= 1'b0;
      end
      default: begin
        same_lanes         <= same_lanes;
        same_bank          <= same_bank;
        lane1_before_lane0 <= lane1_before_lane0;
      end
    endcase
  end

  // ARRIVAL ORDER
  logic                              same_lane0_commit;
  logic                              same_lane1_commit;
  logic                              commit_before_lane0;
  logic                              commit_before_lane1;
  logic [3:0]                        head_not_after;
  logic [3:0]                        head_before;
  logic [3:0][1:0]                   wait_before;
  logic [2:0]                        blocked;

  assign same_lane0_commit   = req_handle[0] == req_handle[2];
  assign same_lane1_commit   = req_handle[1] == req_handle[2];
  assign commit_before_lane0 = older(req_stamp[2], req_stamp[0]);
  assign commit_before_lane1 = older(req_stamp[2], req_stamp[1]);

  // The lanes need no compare with the channels, because the lane arbiter
  // holds a head back while a request of its order that goes before it
  // still waits in a channel. The commit compares with every waiting
  // request, since one accepted before the commit's issue may sit behind its
  // head. A request wins a tie with the commit, as a lane would.
  //
  // An entry behind a head is younger than the head, so it is matched by
  // handle under its head's age bit. A port register whose channel has no
  // head holds the last cycle's request, which is never older than a commit
  // at the lock. A fill with the commit's stamp in a port register therefore
  // does not hold the commit, which ECO A's contention relies on.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_not_after[c] = !older(req_stamp[2], ch_head[c].stamp);
      head_before[c]    = ch_valid[c] & (ch_head[c].handle == req_handle[2]) & head_not_after[c];
      for (int k = 0; k < 2; k++) begin
        wait_before[c][k] = ch_wait_valid[c][k] & (ch_wait_handle[c][k] == req_handle[2])
                          & ch_valid[c] & head_not_after[c];
      end
    end
  end

  assign blocked[0] = (lane_valid[1] & same_lanes & lane1_before_lane0)
                    | (cm_valid & same_lane0_commit & commit_before_lane0);
  assign blocked[1] = (lane_valid[0] & same_lanes & !lane1_before_lane0)
                    | (cm_valid & same_lane1_commit & commit_before_lane1);
  assign blocked[2] = (lane_valid[0] & same_lane0_commit & !commit_before_lane0)
                    | (lane_valid[1] & same_lane1_commit & !commit_before_lane1)
                    | (|head_before)
                    | (|wait_before);

  // RESOURCES
  logic [BANKS-1:0]                  ev_credit_one;     // at least one event credit left
  logic [BANKS-1:0]                  ev_credit_two;
  logic [BANKS-1:0]                  list_credit_one;
  logic [BANKS-1:0]                  list_credit_two;
  logic                              lane1_entry_ok;
  logic                              fits0;
  logic                              fits1_alone;
  logic                              fits1_pair;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ev_credit_one[b]   = ev_credit[b][0];
      ev_credit_two[b]   = ev_credit[b][1];
      list_credit_one[b] = list_credit[b][0];
      list_credit_two[b] = list_credit[b][1];
    end
  end

  // Lane 0 always takes the first candidate and lane 1 the second, so the
  // entry index does not wait for the grants. Lane 1 falls back to the first
  // candidate only while lane 0 is empty. Lane 1 takes a second credit only
  // when lane 0 is granted too.
  assign lane1_entry_ok = ev_second_ok | (ev_first_ok & !lane_valid[0]);

  assign fits0       = ev_first_ok
                     & (|(lane_bank[0] & ev_credit_one))
                     & (!lane_need[0] | (|(lane_bank[0] & list_credit_one)));
  assign fits1_alone = lane1_entry_ok
                     & (|(lane_bank[1] & ev_credit_one))
                     & (!lane_need[1] | (|(lane_bank[1] & list_credit_one)));
  assign fits1_pair  = ev_second_ok
                     & (|(lane_bank[1] & (same_bank ? ev_credit_two : ev_credit_one)))
                     & (!lane_need[1] | (|(lane_bank[1] & ((same_bank & lane_need[0]) ? list_credit_two : list_credit_one))));

  // GRANTS
  // Lane 0 gives way when lane 1 holds an older event of the same bank that
  // could go alone but not beside it. Lane 0 would otherwise take every
  // returned credit of that bank, and a steady stream through lane 0 could
  // hold the older event back without end.
  logic [2:0]                        clear;
  logic                              yield0;
  logic                              grant0;
  logic                              grant1;
  logic                              commit_alloc;

  assign clear  = req_valid & ~hit & ~blocked;
  assign yield0 = clear[1] & same_bank & lane1_before_lane0 & fits1_alone & !fits1_pair;
  assign grant0 = clear[0] & fits0 & !yield0;
  assign grant1 = clear[1] & (grant0 ? fits1_pair : fits1_alone);

  assign cm_grant     = clear[2] & (!cm.live | cm_first_ok);
  assign commit_alloc = clear[2] & cm.live & cm_first_ok;

  assign lane_grant = {grant1, grant0};
  assign gr_valid   = {grant1, grant0};
  assign gr_event   = lane_event;

  // ENTRY INDICES
  logic [ENTRY_W-1:0]                first_index;
  logic [ENTRY_W-1:0]                second_index;

  always_comb begin
    first_index  = '0;
    second_index = '0;
    for (int e = 0; e < EVENTS; e++) begin
      first_index  = first_index | (ev_first[e] ? ENTRY_W'(e) : '0);
      second_index = second_index | (ev_second[e] ? ENTRY_W'(e) : '0);
    end
  end

  assign gr_entry[0] = first_index;
  assign gr_entry[1] = ev_second_ok ? second_index : first_index;

  // RELEASES
  logic [EVENTS-1:0]                 ev_release;
  logic [COMMITS-1:0]                cm_release;
  logic [BANKS-1:0]                  release_is_event;

  always_comb begin
    ev_release = '0;
    cm_release = '0;
    for (int b = 0; b < BANKS; b++) begin
      release_is_event[b] = rel_valid[b] & (rel_entry[b] < ENTRY_W'(EVENTS));
      for (int e = 0; e < EVENTS; e++) begin
        ev_release[e] = ev_release[e] | (rel_valid[b] & (rel_entry[b] == ENTRY_W'(e)));
      end
      for (int e = 0; e < COMMITS; e++) begin
        cm_release[e] = cm_release[e] | (rel_valid[b] & (rel_entry[b] == ENTRY_W'(EVENTS + e)));
      end
    end
  end

  // EVENT ENTRY UPDATE
  logic [EVENTS-1:0]                 lane1_slot;
  logic [EVENTS-1:0]                 alloc0;
  logic [EVENTS-1:0]                 alloc1;
  logic [HANDLE_W-1:0]               first_handle;

  assign lane1_slot   = ev_second_ok ? ev_second : ev_first;
  assign alloc0       = grant0 ? ev_first : '0;
  assign alloc1       = grant1 ? lane1_slot : '0;
  assign first_handle = lane_valid[0] ? req_handle[0] : req_handle[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= (ev_valid & ~ev_release) | alloc0 | alloc1;
    end
  end

  // LANE HITS
  // Each lane's hits on the event entries are found one cycle ahead, against
  // the entries as this cycle's releases and grants leave them, for the event
  // that the lane will hold: a new head when it loads one, else its own. This
  // keeps the 24-way compare off the grant path. An entry granted now holds
  // the handle of the lane that took it.
  function automatic logic [EVENTS-1:0] entry_match(
    input logic [EVENTS-1:0]   kept,
    input logic [HANDLE_W-1:0] handle
  );
    logic [EVENTS-1:0] match;
    for (int e = 0; e < EVENTS; e++) begin
      match[e] = (kept[e] & (ev_handle[e] == handle))
               | (alloc0[e] & (req_handle[0] == handle))
               | (alloc1[e] & (req_handle[1] == handle));
    end
    return match;
  endfunction

  logic [EVENTS-1:0]                 entry_kept;
  logic [EVENTS-1:0]                 hit_first;
  logic [EVENTS-1:0]                 hit_second;
  logic [1:0][EVENTS-1:0]            hit_held;

  // Each channel head is compared, so that the compares run beside the lane
  // arbiter's age order, which then only picks the first and second heads'
  // results.
  logic [3:0][EVENTS-1:0]            hit_channel;

  assign entry_kept = ev_valid & ~ev_release;

  always_comb begin
    hit_first  = '0;
    hit_second = '0;
    for (int c = 0; c < 4; c++) begin
      hit_channel[c] = entry_match(entry_kept, ch_head[c].handle);
      hit_first      = hit_first | (hit_channel[c] & {EVENTS{next_first_ch[c]}});
      hit_second     = hit_second | (hit_channel[c] & {EVENTS{next_second_ch[c]}});
    end
  end

  assign hit_held[0] = (lane_hit[0] & ~ev_release) | alloc0 | (alloc1 & {EVENTS{same_lanes}});
  assign hit_held[1] = (lane_hit[1] & ~ev_release) | alloc1 | (alloc0 & {EVENTS{same_lanes}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hit <= '0;
    end else begin
      lane_hit[0] <= next_load[0] ? hit_first : hit_held[0];
      lane_hit[1] <= next_load[1] ? (next_pair ? hit_second : hit_first) : hit_held[1];
    end
  end

  // The hits on the commit entries are found the same way, against the
  // entries as this cycle's releases and commit grant leave them. An entry
  // that the commit lane takes now holds the commit's handle. A kept entry's
  // handle does not change, because only the free candidate is loaded.
  function automatic logic [COMMITS-1:0] commit_match(
    input logic [COMMITS-1:0]  kept,
    input logic [HANDLE_W-1:0] handle
  );
    logic [COMMITS-1:0] match;
    for (int e = 0; e < COMMITS; e++) begin
      match[e] = (kept[e] & (cm_entry[e].handle == handle))
               | (commit_alloc & cm_first[e] & (cm.handle == handle));
    end
    return match;
  endfunction

  logic [COMMITS-1:0]                commit_kept;
  logic [COMMITS-1:0]                commit_first;
  logic [COMMITS-1:0]                commit_second;
  logic [1:0][COMMITS-1:0]           commit_held;

  logic [3:0][COMMITS-1:0]           commit_channel;

  assign commit_kept = cm_entry_valid & ~cm_release;

  always_comb begin
    commit_first  = '0;
    commit_second = '0;
    for (int c = 0; c < 4; c++) begin
      commit_channel[c] = commit_match(commit_kept, ch_head[c].handle);
      commit_first      = commit_first | (commit_channel[c] & {COMMITS{next_first_ch[c]}});
      commit_second     = commit_second | (commit_channel[c] & {COMMITS{next_second_ch[c]}});
    end
  end

  assign commit_held[0] = (lane_commit_hit[0] & ~cm_release) | (cm_first & {COMMITS{commit_alloc & same_lane0_commit}});
  assign commit_held[1] = (lane_commit_hit[1] & ~cm_release) | (cm_first & {COMMITS{commit_alloc & same_lane1_commit}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_commit_hit <= '0;
    end else begin
      lane_commit_hit[0] <= next_load[0] ? commit_first : commit_held[0];
      lane_commit_hit[1] <= next_load[1] ? (next_pair ? commit_second : commit_first) : commit_held[1];
    end
  end

  // Candidates are free entries, so their handles are written every cycle
  // and the grant only sets the valid bit.
  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (ev_first[e]) begin
        ev_handle[e] <= first_handle;
      end else if (ev_second[e]) begin
        ev_handle[e] <= req_handle[1];
      end
    end
  end

  // FREE EVENT ENTRIES
  // The search runs on entries that will be free next cycle and are not
  // candidates now, so it does not wait for this cycle's grants.
  logic [EVENTS-1:0]                 spare;
  logic [EVENTS-1:0]                 spare_below;
  logic [EVENTS-1:0]                 spare_above;
  logic [EVENTS-1:0]                 spare_low;
  logic [EVENTS-1:0]                 spare_high;
  logic                              spare_any;
  logic                              spare_two;

  assign spare = (~ev_valid | ev_release) & ~ev_first & ~ev_second;

  // Log-depth prefix and suffix OR
  always_comb begin
    spare_below = spare;
    spare_above = spare;
    for (int span = 1; span < EVENTS; span = span * 2) begin
      for (int e = EVENTS - 1; e >= span; e--) begin
        spare_below[e] = spare_below[e] | spare_below[e - span];
      end
      for (int e = 0; e < EVENTS - span; e++) begin
        spare_above[e] = spare_above[e] | spare_above[e + span];
      end
    end
  end

  always_comb begin
    spare_two = 1'b0;
    for (int e = 0; e < EVENTS; e++) begin
      if (e == 0) begin
        spare_low[e] = spare[e];
      end else begin
        spare_low[e] = spare[e] & !spare_below[e - 1];
        spare_two    = spare_two | (spare[e] & spare_below[e - 1]);
      end
      if (e == EVENTS - 1) begin
        spare_high[e] = spare[e];
      end else begin
        spare_high[e] = spare[e] & !spare_above[e + 1];
      end
    end
  end

  assign spare_any = spare_below[EVENTS-1];

  // NEXT CANDIDATES
  // Each lane's candidate is replaced only when it is taken or empty. The
  // spare search already leaves out both candidates, so the grants only pick
  // between the old candidate and a spare one.
  logic                              take_first;
  logic                              take_second;
  logic                              renew_first;
  logic                              renew_second;

  assign take_first   = grant0 | (grant1 & !ev_second_ok);
  assign take_second  = grant1 & ev_second_ok;
  assign renew_first  = take_first | !ev_first_ok;
  assign renew_second = take_second | !ev_second_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_first     <= EVENTS'(1);
      ev_first_ok  <= 1'b1;
    end else if (renew_first) begin
      ev_first     <= spare_low;
      ev_first_ok  <= spare_any;
    end
  end

  // A lone spare entry goes to the first candidate when both are renewed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_second    <= EVENTS'(2);
      ev_second_ok <= 1'b1;
    end else if (renew_second) begin
      ev_second    <= spare_high;
      ev_second_ok <= renew_first ? spare_two : spare_any;
    end
  end

  // BANK CREDIT UPDATE
  // The outcome of each grant combination is prepared first, and the grants
  // only pick one of them.
  logic [BANKS-1:0]                  take0_event;
  logic [BANKS-1:0]                  take1_event;
  logic [BANKS-1:0]                  take0_list;
  logic [BANKS-1:0]                  take1_list;
  logic [BANKS-1:0][1:0]             ev_credit_back;
  logic [BANKS-1:0][3:0]             list_credit_back;
  logic [BANKS-1:0][1:0]             ev_credit_less1;
  logic [BANKS-1:0][3:0]             list_credit_less1;
  logic [BANKS-1:0][3:0]             list_credit_less2;
  logic [BANKS-1:0][1:0]             ev_credit_next;
  logic [BANKS-1:0][3:0]             list_credit_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] ev_lane0;
      logic [1:0] ev_lane1;
      logic [1:0] ev_both;
      logic [3:0] list_lane0;
      logic [3:0] list_lane1;
      logic [3:0] list_both;

      take0_event[b] = lane_bank[0][b];
      take1_event[b] = lane_bank[1][b];
      take0_list[b]  = take0_event[b] & lane_need[0];
      take1_list[b]  = take1_event[b] & lane_need[1];

      ev_credit_back[b]    = ev_credit_ret[b] ? {ev_credit[b][0], 1'b1} : ev_credit[b];
      list_credit_back[b]  = link_credit_ret[b] ? {list_credit[b][2:0], 1'b1} : list_credit[b];
      ev_credit_less1[b]   = {1'b0, ev_credit_back[b][1]};
      list_credit_less1[b] = {1'b0, list_credit_back[b][3:1]};
      list_credit_less2[b] = {2'b00, list_credit_back[b][3:2]};

      ev_lane0 = take0_event[b] ? ev_credit_less1[b] : ev_credit_back[b];
      ev_lane1 = take1_event[b] ? ev_credit_less1[b] : ev_credit_back[b];
      if (take0_event[b] & take1_event[b]) begin
        ev_both = 2'b00;
      end else begin
        ev_both = (take0_event[b] | take1_event[b]) ? ev_credit_less1[b] : ev_credit_back[b];
      end

      list_lane0 = take0_list[b] ? list_credit_less1[b] : list_credit_back[b];
      list_lane1 = take1_list[b] ? list_credit_less1[b] : list_credit_back[b];
      if (take0_list[b] & take1_list[b]) begin
        list_both = list_credit_less2[b];
      end else begin
        list_both = (take0_list[b] | take1_list[b]) ? list_credit_less1[b] : list_credit_back[b];
      end

      unique case ({grant1, grant0})
        2'b01: begin
          ev_credit_next[b]   = ev_lane0;
          list_credit_next[b] = list_lane0;
        end
        2'b10: begin
          ev_credit_next[b]   = ev_lane1;
          list_credit_next[b] = list_lane1;
        end
        2'b11: begin
          ev_credit_next[b]   = ev_both;
          list_credit_next[b] = list_both;
        end
        default: begin
          ev_credit_next[b]   = ev_credit_back[b];
          list_credit_next[b] = list_credit_back[b];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_credit   <= '1;
      list_credit <= '1;
    end else begin
      ev_credit   <= ev_credit_next;
      list_credit <= list_credit_next;
    end
  end

  // COMMIT ENTRIES
  logic [COMMITS-1:0]                cm_spare;
  logic [COMMITS-1:0]                cm_spare_low;
  logic                              cm_spare_any;
  logic [COMMITS-1:0]                cm_entry_clock;
  expiry_t                           cm_word;

  assign cm_word = '{session: cm.qid, handle: cm.handle, gen: cm.gen, tick: cm.tick, trig: cm.trig};

  // The candidate entry is free, so it is loaded whenever a commit waits.
  // This keeps the grant off the clock gate enable.
  for (genvar e = 0; e < COMMITS; e++) begin : g_commit_entry
    expiry_t word;

    gts_clock_gate u_gate (
      .clk     (clk),
      .enable  (cm_valid & cm_first[e]),
      .test_en (test_en),
      .gclk    (cm_entry_clock[e])
    );

    always_ff @(posedge cm_entry_clock[e]) begin
      word <= cm_word;
    end

    assign cm_entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_entry_valid <= '0;
    end else begin
      cm_entry_valid <= (cm_entry_valid & ~cm_release) | (commit_alloc ? cm_first : '0);
    end
  end

  assign cm_spare = (~cm_entry_valid | cm_release) & ~cm_first;

  always_comb begin
    for (int e = 0; e < COMMITS; e++) begin
      cm_spare_low[e] = cm_spare[e];
      for (int f = 0; f < e; f++) begin
        cm_spare_low[e] = cm_spare_low[e] & !cm_spare[f];
      end
    end
  end

  assign cm_spare_any = |cm_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_first    <= COMMITS'(1);
      cm_first_ok <= 1'b1;
    end else if (commit_alloc | !cm_first_ok) begin
      cm_first    <= cm_spare_low;
      cm_first_ok <= cm_spare_any;
    end
  end

  // CONFIRM
  // The message is read back from the commit entry one cycle after the grant
  // rather than carried along with the request.
  logic                              confirm_pending;
  logic [COMMITS-1:0]                confirm_slot;
  expiry_t                           confirm_word;
  logic [ENTRY_W-1:0]                confirm_index;
  logic                              confirm_clock;
  logic                              confirm_valid;
  expiry_t                           confirm_msg;
  logic [ENTRY_W-1:0]                confirm_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_pending <= 1'b0;
    end else begin
      confirm_pending <= commit_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_alloc) begin
      confirm_slot <= cm_first;
    end
  end

  always_comb begin
    confirm_word  = '0;
    confirm_index = '0;
    for (int e = 0; e < COMMITS; e++) begin
      confirm_word  = confirm_word | (confirm_slot[e] ? cm_entry[e] : '0);
      confirm_index = confirm_index | (confirm_slot[e] ? ENTRY_W'(EVENTS + e) : '0);
    end
  end

  gts_clock_gate u_confirm_gate (
    .clk     (clk),
    .enable  (confirm_pending),
    .test_en (test_en),
    .gclk    (confirm_clock)
  );

  always_ff @(posedge confirm_clock) begin
    confirm_msg   <= confirm_word;
    confirm_entry <= confirm_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_valid <= 1'b0;
    end else begin
      confirm_valid <= confirm_pending;
    end
  end

  assign cf_valid  = confirm_valid;
  assign cf_entry  = confirm_entry;
  assign cf_handle = confirm_msg.handle;
  assign msg_valid = confirm_valid;
  assign msg       = confirm_msg;

  // OCCUPANCY
  // Counted one cycle late to keep the adders off the grant path.
  logic [1:0]                        granted;
  logic [3:0]                        released;
  logic [5:0]                        occupancy;
  logic [5:0]                        peak_count;
  logic [3:0]                        release_count;

  always_comb begin
    release_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      release_count = release_count + 4'(release_is_event[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted    <= '0;
      released   <= '0;
      occupancy  <= '0;
      peak_count <= '0;
    end else begin
      granted   <= 2'(grant0) + 2'(grant1);
      released  <= release_count;
      occupancy <= occupancy + 6'(granted) - 6'(released);
      if (occupancy > peak_count) begin
        peak_count <= occupancy;
      end
    end
  end

  assign peak = peak_count;

endmodule
