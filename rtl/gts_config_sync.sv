// Configuration and status crossings between pclk and clk.
module gts_config_sync (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

  // PCLK SIDE
  input  logic        p_cfg_write,
  input  logic        p_run,
  input  logic [4:0]  p_slot_shift,
  input  logic [15:0] p_token_rate,
  input  logic [7:0]  p_token_depth,
  output logic [31:0] p_expired,
  output logic [31:0] p_rejected,
  output logic [31:0] p_late_fills,
  output logic [5:0]  p_lock_peak,
  output logic        p_ready,
  output logic        p_drain_active,
  output logic        p_time_error,
  output logic        p_credit_excess,
  output logic        p_reload,          // presetn finds the core waiting for its reload after rst_n

  // CLK SIDE
  output logic        c_run,
  output logic [4:0]  c_slot_shift,
  output logic [15:0] c_token_rate,
  output logic [7:0]  c_token_depth,
  output logic        c_loaded,
  input  logic [31:0] c_expired,
  input  logic [31:0] c_rejected,
  input  logic [31:0] c_late_fills,
  input  logic [5:0]  c_lock_peak,
  input  logic        c_ready,
  input  logic        c_drain_active,
  input  logic        c_time_error,
  input  logic        c_credit_excess
);

  localparam int CFG_W    = 1 + 5 + 16 + 8;
  localparam int STATUS_W = 32 + 32 + 32 + 6 + 4;

  // CONFIGURATION, PCLK SIDE
  logic             cfg_req;
  logic             cfg_ack;
  logic             cfg_ack_p;
  logic             reload_req;
  logic             reload_p;
  logic             cfg_pending;
  logic             cfg_start;
  logic [CFG_W-1:0] cfg_hold;

  gts_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_p)
  );

  // The reload request is followed through presetn as well, because the APB
  // side decides during that reset whether SLOT_SHIFT returns to its reset
  // value.
  gts_sync u_reload_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (reload_req),
    .q     (reload_p)
  );

  // The APB side may return SLOT_SHIFT to its reset value only from the
  // fourth pclk edge of presetn. The request to the core has then been low
  // for over a pclk cycle when the reload request that it reads was sampled,
  // so a word that the core took just before presetn already shows as taken.
  logic [1:0] reset_edges;

  always_ff @(posedge pclk) begin
    if (prst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign p_reload = reload_p && (reset_edges == 2'd3);

  assign cfg_start = !cfg_req && !cfg_ack_p && (cfg_pending || reload_p);

  // The pending flag resets high, so the registers are sent once after
  // presetn. A write seen in the start cycle is already in the held word.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      cfg_pending <= 1'b1;
    end else begin
      cfg_pending <= (cfg_pending || p_cfg_write) && !cfg_start;
    end
  end

  // The request clears asynchronously, so that the core takes no new word
  // from a pclk side that is in reset without a clock.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_p) begin
      cfg_req <= 1'b0;
    end
  end

  // The held word has no reset and does not load during presetn. A word cut
  // off by that reset and still taken by the core is then the word that was
  // sent, with the slot width that the book was placed at.
  always_ff @(posedge pclk) begin
    if (prst_n && cfg_start) begin
      cfg_hold <= {p_run, p_slot_shift, p_token_rate, p_token_depth};
    end
  end

  // CONFIGURATION, CLK SIDE
  logic cfg_req_c;
  logic cfg_capture;

  gts_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_c)
  );

  assign cfg_capture = cfg_req_c && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      reload_req <= 1'b1;
    end else begin
      cfg_ack <= cfg_req_c;
      if (cfg_capture) begin
        reload_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_run         <= 1'b0;
      c_slot_shift  <= 5'd10;
      c_token_rate  <= 16'h0080;
      c_token_depth <= 8'd16;
    end else if (cfg_capture) begin
      {c_run, c_slot_shift, c_token_rate, c_token_depth} <= cfg_hold;
    end
  end

  assign c_loaded = !reload_req;

  // STATUS, CLK SIDE
  logic                status_req;
  logic                status_ack;
  logic                status_ack_c;
  logic [5:0]          status_settle;
  logic                status_start;
  logic [STATUS_W-1:0] status_hold;

  gts_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_c)
  );

  // A core reset can be shorter than one pclk period. The first request
  // after it waits 63 cycles, so that a capture of the request cut off by the
  // reset has taken the cleared word on the pclk side before it is loaded
  // again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_settle <= '0;
    end else if (status_settle != '1) begin
      status_settle <= status_settle + 1'b1;
    end
  end

  assign status_start = (status_settle == '1) && !status_req && !status_ack_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_c) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else if (status_start) begin
      status_hold <= {c_expired, c_rejected, c_late_fills, c_lock_peak, c_ready, c_drain_active, c_time_error,
                      c_credit_excess};
    end
  end

  // STATUS, PCLK SIDE
  logic status_req_p;
  logic status_capture;

  gts_sync u_status_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status_req),
    .q     (status_req_p)
  );

  assign status_capture = status_req_p && !status_ack;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_p;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      p_expired       <= '0;
      p_rejected      <= '0;
      p_late_fills    <= '0;
      p_lock_peak     <= '0;
      p_ready         <= 1'b0;
      p_drain_active  <= 1'b0;
      p_time_error    <= 1'b0;
      p_credit_excess <= 1'b0;
    end else if (status_capture) begin
      {p_expired, p_rejected, p_late_fills, p_lock_peak, p_ready, p_drain_active, p_time_error,
       p_credit_excess} <= status_hold;
    end
  end

endmodule
