// Token-bucket shaper that turns expiry queue heads into commit requests.
module gts_shaper
  import gts_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic [15:0]         token_rate,
  input  logic [7:0]          token_depth,
  input  logic [2:0]          me_mkt_state,
  output logic [2:0]          mkt_state,
  input  logic [STAMP_W-1:0]  stamp_now,
  input  logic [1:0]          q_head_valid,
  input  commit_t [1:0]       q_head,
  output logic [1:0]          q_wait,         // the request holds the queue's head
  output logic [1:0]          q_pop,
  input  logic                credit_avail,
  output logic                credit_take,
  output logic                credit_return,
  output logic                cm_valid,
  output commit_t             cm,
  input  logic                cm_grant
);

  // MARKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mkt_state <= MKT_CLOSED;
    end else if (me_mkt_state > MKT_HALT) begin
      mkt_state <= MKT_OPEN;
    end else begin
      mkt_state <= me_mkt_state;
    end
  end

  // HEAD STATUS
  logic [1:0] head_live;
  logic [1:0] head_dead;
  logic       session_hold;

  assign head_live[0] = q_head_valid[0] && q_head[0].live;
  assign head_live[1] = q_head_valid[1] && q_head[1].live;
  assign head_dead[0] = q_head_valid[0] && !q_head[0].live;
  assign head_dead[1] = q_head_valid[1] && !q_head[1].live;

  // Session queue hold, tied low in this revision.
  assign session_hold = 1'b0;

  // ISSUE
  logic [15:0] bucket;
  logic        has_token;
  logic        issue_ok;
  logic [1:0]  candidate;
  logic        issue;
  logic        issue_qid;
  commit_t     issue_word;

  assign has_token    = bucket[15:8] != '0;
  assign issue_ok     = !cm_valid && run && (mkt_state != MKT_HALT) && has_token && credit_avail;
  assign candidate[0] = head_live[0];
  assign candidate[1] = head_live[1] && !session_hold;
  assign issue        = issue_ok && (candidate != '0);
  assign issue_qid    = !candidate[0];
  assign credit_take  = issue;

  always_comb begin
    issue_word       = q_head[issue_qid];
    issue_word.stamp = stamp_now;
  end

  // COMMIT REQUEST
  commit_t pending;
  logic    commit_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
    end else if (issue) begin
      cm_valid <= 1'b1;
    end else if (commit_done) begin
      cm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending <= issue_word;
    end
  end

  // The live bit is taken from the queue while the request waits, because a
  // kill can land on the entry after the request was issued.
  always_comb begin
    cm      = pending;
    cm.live = q_head[pending.qid].live;
  end

  // POPS AND RETURNS
  // A dead head is dropped at once unless it belongs to the waiting request,
  // which leaves its queue only at the grant.
  logic [1:0] waiting;

  assign waiting[0]    = cm_valid && !pending.qid;
  assign waiting[1]    = cm_valid && pending.qid;
  assign q_wait        = waiting;
  assign commit_done   = cm_valid && cm_grant;
  assign credit_return = commit_done && !cm.live;
  assign q_pop[0]      = (head_dead[0] && !waiting[0]) || (waiting[0] && cm_grant);
  assign q_pop[1]      = (head_dead[1] && !waiting[1]) || (waiting[1] && cm_grant);

  // TOKEN BUCKET
  // Tokens are kept in 1/256 units. A commit takes one token at issue and
  // gets it back when its entry turns out dead at the grant. The returned
  // token is added one cycle after the grant to keep the lock lookup off the
  // bucket.
  logic token_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_back <= 1'b0;
    end else begin
      token_back <= credit_return;
    end
  end

  // The bucket is compared with the cap less the refill, which comes from
  // configuration registers, so the compare runs beside the adder. Each limit
  // is a 19-bit signed number, and a negative limit always caps.
  logic [15:0] bucket_cap;
  logic [18:0] limit_same;
  logic [18:0] limit_more;
  logic [18:0] limit_less;
  logic        over_same;
  logic        over_more;
  logic        over_less;
  logic [15:0] bucket_fill;
  logic [15:0] bucket_more;
  logic [15:0] bucket_less;
  logic [15:0] bucket_keep;
  logic [15:0] bucket_take;

  assign bucket_cap = {token_depth, 8'h00};
  assign limit_same = {3'b000, bucket_cap} - {3'b000, token_rate};
  assign limit_more = limit_same - 19'd256;
  assign limit_less = limit_same + 19'd256;

  assign over_same = limit_same[18] | ({3'b000, bucket} > limit_same);
  assign over_more = limit_more[18] | ({3'b000, bucket} > limit_more);
  assign over_less = limit_less[18] | ({3'b000, bucket} > limit_less);

  assign bucket_fill = bucket + token_rate;
  assign bucket_more = bucket_fill + 16'd256;
  assign bucket_less = bucket_fill - 16'd256;

  always_comb begin
    if (token_back) begin
      bucket_keep = over_more ? bucket_cap : bucket_more;
      bucket_take = over_same ? bucket_cap : bucket_fill;
    end else begin
      bucket_keep = over_same ? bucket_cap : bucket_fill;
      bucket_take = over_less ? bucket_cap : bucket_less;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket <= '0;
    end else if (issue) begin
      bucket <= bucket_take;
    end else begin
      bucket <= bucket_keep;
    end
  end

endmodule
