// Good-till-time and session-expiry sweeper of one order-entry partition.
module bletilla_gts
  import gts_pkg::*;
#(
  parameter int LOCK_DEPTH   = 24,
  parameter int COMMIT_DEPTH = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // PARSER COMMANDS
  input  logic        prs0_valid,
  output logic        prs0_ready,
  input  logic [95:0] prs0_data,
  input  logic        prs1_valid,
  output logic        prs1_ready,
  input  logic [95:0] prs1_data,

  // MATCHING ENGINE NOTICES
  input  logic        me_fill_valid,
  output logic        me_fill_ready,
  input  logic [63:0] me_fill_data,
  input  logic        me_trig_valid,
  output logic        me_trig_ready,
  input  logic [63:0] me_trig_data,
  input  logic [2:0]  me_mkt_state,

  // EXPIRIES
  output logic        exp_valid,
  output logic [95:0] exp_data,
  input  logic        exp_credit,

  // TIME COUNT
  input  logic [63:0] tc_time,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement, so the RTL drives the outputs low.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  gts_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  gts_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // LOCAL RESETS
  // Every unit takes the core reset through its own register placed beside
  // it, so all units leave reset in the same cycle without one net that
  // spans the die.
  logic             control_rst_n;
  logic             ingress_rst_n;
  logic             lock_rst_n;
  logic             wheel_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic [1:0]       queue_rst_n;

  gts_reset_pipe u_control_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  gts_reset_pipe u_ingress_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ingress_rst_n)
  );

  gts_reset_pipe u_lock_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lock_rst_n)
  );

  gts_reset_pipe u_wheel_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wheel_rst_n)
  );

  for (genvar b = 0; b < BANKS; b++) begin : u_bank_reset
    gts_reset_pipe u_bank_reset (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (bank_rst_n[b])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : u_queue_reset
    gts_reset_pipe u_queue_reset (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (queue_rst_n[q])
    );
  end

  // PORT RESETS
  // The readies and exp_valid are gated with reset stages of their own, one
  // on each side, taken from the unit resets. Synthesis merges the equal unit
  // stages into one flop with a net across the die, and a gate on that net
  // would miss the port budgets. The stages release one and two cycles after
  // the units, while ready is still held low.
  logic west_port_rst_n;
  logic east_port_rst_n;

  gts_reset_pipe u_west_port_reset (
    .clk       (clk),
    .rst_in_n  (ingress_rst_n),
    .test_mode (test_mode),
    .rst_out_n (west_port_rst_n)
  );

  gts_reset_pipe u_east_port_reset (
    .clk       (clk),
    .rst_in_n  (west_port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (east_port_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic        cfg_run;
  logic [4:0]  cfg_slot_shift;
  logic [15:0] cfg_token_rate;
  logic [7:0]  cfg_token_depth;
  logic        cfg_loaded;

  logic [31:0] stat_expired;
  logic [31:0] stat_rejected;
  logic [31:0] stat_late_fills;
  logic [5:0]  stat_lock_peak;
  logic        stat_ready;
  logic        stat_drain_active;
  logic        stat_time_error;
  logic        stat_credit_excess;

  logic        apb_cfg_write;
  logic        apb_run;
  logic [4:0]  apb_slot_shift;
  logic [15:0] apb_token_rate;
  logic [7:0]  apb_token_depth;
  logic [31:0] apb_expired;
  logic [31:0] apb_rejected;
  logic [31:0] apb_late_fills;
  logic [5:0]  apb_lock_peak;
  logic        apb_ready;
  logic        apb_drain_active;
  logic        apb_time_error;
  logic        apb_credit_excess;
  logic        apb_core_reload;

  gts_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .cfg_write        (apb_cfg_write),
    .run              (apb_run),
    .slot_shift       (apb_slot_shift),
    .token_rate       (apb_token_rate),
    .token_depth      (apb_token_depth),
    .expired          (apb_expired),
    .rejected         (apb_rejected),
    .late_fills       (apb_late_fills),
    .lock_peak        (apb_lock_peak),
    .ready            (apb_ready),
    .drain_active     (apb_drain_active),
    .time_error       (apb_time_error),
    .credit_excess    (apb_credit_excess),
    .core_reload      (apb_core_reload)
  );

  gts_config_sync u_config_sync (
    .pclk               (pclk),
    .prst_n             (apb_rst_n),
    .clk                (clk),
    .rst_n              (control_rst_n),
    .p_cfg_write        (apb_cfg_write),
    .p_run              (apb_run),
    .p_slot_shift       (apb_slot_shift),
    .p_token_rate       (apb_token_rate),
    .p_token_depth      (apb_token_depth),
    .p_expired          (apb_expired),
    .p_rejected         (apb_rejected),
    .p_late_fills       (apb_late_fills),
    .p_lock_peak        (apb_lock_peak),
    .p_ready            (apb_ready),
    .p_reload           (apb_core_reload),
    .p_drain_active     (apb_drain_active),
    .p_time_error       (apb_time_error),
    .p_credit_excess    (apb_credit_excess),
    .c_run              (cfg_run),
    .c_slot_shift       (cfg_slot_shift),
    .c_token_rate       (cfg_token_rate),
    .c_token_depth      (cfg_token_depth),
    .c_loaded           (cfg_loaded),
    .c_expired          (stat_expired),
    .c_rejected         (stat_rejected),
    .c_late_fills       (stat_late_fills),
    .c_lock_peak        (stat_lock_peak),
    .c_ready            (stat_ready),
    .c_drain_active     (stat_drain_active),
    .c_time_error       (stat_time_error),
    .c_credit_excess    (stat_credit_excess)
  );

  // TIME
  logic [TICK_W-1:0] now_tick;
  logic [TICK_W-1:0] now_slot;
  logic [STAMP_W-1:0] stamp_now;

  gts_time u_time (
    .clk        (clk),
    .rst_n      (control_rst_n),
    .tc_time    (tc_time),
    .slot_shift (cfg_slot_shift),
    .now_tick   (now_tick),
    .now_slot   (now_slot),
    .stamp_now  (stamp_now),
    .time_error (stat_time_error)
  );

  // INGRESS
  logic [BANKS-1:0] bank_clear_done;
  logic             core_ready;
  assign core_ready = (&bank_clear_done) & cfg_loaded;
  assign stat_ready = core_ready;

  logic   [3:0] ch_valid;
  event_t [3:0] ch_head;
  logic   [3:0] ch_take;
  logic   [3:0] ch_reject;
  logic   [3:0][1:0]               ch_wait_valid;
  logic   [3:0][1:0][HANDLE_W-1:0] ch_wait_handle;
  logic   [1:0] ingress_before;
  logic [STAMP_W-1:0] close_stamp;

  gts_ingress #(.KIND(0), .DATA_W(96), .REPEAT(0)) u_ingress_prs0 (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .port_rst_n (west_port_rst_n),
    .core_ready (core_ready),
    .test_en    (scan_en),
    .stamp_now  (stamp_now),
    .in_valid   (prs0_valid),
    .in_ready   (prs0_ready),
    .in_data    (prs0_data),
    .head_valid (ch_valid[0]),
    .head       (ch_head[0]),
    .head_take  (ch_take[0]),
    .reject     (ch_reject[0]),
    .wait_valid  (ch_wait_valid[0]),
    .wait_handle (ch_wait_handle[0]),
    .close_stamp  (close_stamp),
    .place_before (ingress_before[0])
  );

  gts_ingress #(.KIND(0), .DATA_W(96), .REPEAT(0)) u_ingress_prs1 (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .port_rst_n (west_port_rst_n),
    .core_ready (core_ready),
    .test_en    (scan_en),
    .stamp_now  (stamp_now),
    .in_valid   (prs1_valid),
    .in_ready   (prs1_ready),
    .in_data    (prs1_data),
    .head_valid (ch_valid[1]),
    .head       (ch_head[1]),
    .head_take  (ch_take[1]),
    .reject     (ch_reject[1]),
    .wait_valid  (ch_wait_valid[1]),
    .wait_handle (ch_wait_handle[1]),
    .close_stamp  (close_stamp),
    .place_before (ingress_before[1])
  );

  gts_ingress #(.KIND(1), .DATA_W(64), .REPEAT(1)) u_ingress_fill (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .port_rst_n (east_port_rst_n),
    .core_ready (core_ready),
    .test_en    (scan_en),
    .stamp_now  (stamp_now),
    .in_valid   (me_fill_valid),
    .in_ready   (me_fill_ready),
    .in_data    (me_fill_data),
    .head_valid (ch_valid[2]),
    .head       (ch_head[2]),
    .head_take  (ch_take[2]),
    .reject     (ch_reject[2]),
    .wait_valid  (ch_wait_valid[2]),
    .wait_handle (ch_wait_handle[2]),
    .close_stamp  (close_stamp),
    .place_before ()
  );

  gts_ingress #(.KIND(2), .DATA_W(64), .REPEAT(1)) u_ingress_trig (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .port_rst_n (east_port_rst_n),
    .core_ready (core_ready),
    .test_en    (scan_en),
    .stamp_now  (stamp_now),
    .in_valid   (me_trig_valid),
    .in_ready   (me_trig_ready),
    .in_data    (me_trig_data),
    .head_valid (ch_valid[3]),
    .head       (ch_head[3]),
    .head_take  (ch_take[3]),
    .reject     (ch_reject[3]),
    .wait_valid  (ch_wait_valid[3]),
    .wait_handle (ch_wait_handle[3]),
    .close_stamp  (close_stamp),
    .place_before ()
  );

  // LANES
  logic   [1:0] lane_valid;
  event_t [1:0] lane_event;
  logic   [1:0] lane_grant;
  event_t       next_first;
  event_t       next_second;
  logic   [3:0] next_first_ch;
  logic   [3:0] next_second_ch;
  logic   [1:0] next_load;
  logic         next_pair;

  gts_lane_arbiter u_lanes (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .ch_valid   (ch_valid),
    .ch_head    (ch_head),
    .ch_take    (ch_take),
    .ch_wait_valid  (ch_wait_valid),
    .ch_wait_handle (ch_wait_handle),
    .lane_valid (lane_valid),
    .lane_event (lane_event),
    .lane_grant (lane_grant),
    .next_first  (next_first),
    .next_second (next_second),
    .next_first_ch  (next_first_ch),
    .next_second_ch (next_second_ch),
    .next_load   (next_load),
    .next_pair   (next_pair)
  );

  // PLACEMENTS AHEAD OF A CLOSE
  // Registered to keep the stamp compares off the wheel's paths.
  function automatic logic before_close(input event_t e);
    logic [STAMP_W-1:0] difference;
    difference = e.stamp - close_stamp;
    return ((e.op == OP_ARM) | (e.op == OP_MODIFY)) & difference[STAMP_W-1];
  endfunction

  logic close_wait;

  always_ff @(posedge clk) begin
    close_wait <= (|ingress_before)
                | (lane_valid[0] & before_close(lane_event[0]))
                | (lane_valid[1] & before_close(lane_event[1]));
  end

  // LOCK TABLE
  logic                            cm_valid;
  commit_t                         cm;
  logic                            cm_grant;
  logic   [1:0]                    gr_valid;
  event_t [1:0]                    gr_event;
  logic   [1:0][ENTRY_W-1:0]       gr_entry;
  logic                            cf_valid;
  logic   [ENTRY_W-1:0]            cf_entry;
  logic   [HANDLE_W-1:0]           cf_handle;
  logic                            msg_valid;
  expiry_t                         msg;
  logic   [BANKS-1:0]              rel_valid;
  logic   [BANKS-1:0][ENTRY_W-1:0] rel_entry;
  logic   [BANKS-1:0]              ev_credit_ret;
  logic   [BANKS-1:0]              link_credit_ret;

  gts_lock_table #(.LOCK_DEPTH(LOCK_DEPTH), .COMMIT_DEPTH(COMMIT_DEPTH)) u_lock_table (
    .clk             (clk),
    .rst_n           (lock_rst_n),
    .test_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_event      (lane_event),
    .lane_grant      (lane_grant),
    .next_first      (next_first),
    .next_second     (next_second),
    .next_first_ch   (next_first_ch),
    .next_second_ch  (next_second_ch),
    .next_load       (next_load),
    .next_pair       (next_pair),
    .ch_valid        (ch_valid),
    .ch_head         (ch_head),
    .ch_wait_valid   (ch_wait_valid),
    .ch_wait_handle  (ch_wait_handle),
    .cm_valid        (cm_valid),
    .cm              (cm),
    .cm_grant        (cm_grant),
    .gr_valid        (gr_valid),
    .gr_event        (gr_event),
    .gr_entry        (gr_entry),
    .cf_valid        (cf_valid),
    .cf_entry        (cf_entry),
    .cf_handle       (cf_handle),
    .msg_valid       (msg_valid),
    .msg             (msg),
    .rel_valid       (rel_valid),
    .rel_entry       (rel_entry),
    .ev_credit_ret   (ev_credit_ret),
    .link_credit_ret (link_credit_ret),
    .peak            (stat_lock_peak)
  );

  // CROSSBAR
  logic   [BANKS-1:0][1:0]              bk_ev_valid;
  event_t [BANKS-1:0][1:0]              bk_ev;
  logic   [BANKS-1:0][1:0][ENTRY_W-1:0] bk_ev_entry;
  logic   [BANKS-1:0]                   bk_cf_valid;
  logic   [BANKS-1:0][WORD_W-1:0]       bk_cf_word;
  logic   [BANKS-1:0][ENTRY_W-1:0]      bk_cf_entry;
  logic   [BANKS-1:0]                   bk_rel_valid;
  logic   [BANKS-1:0][ENTRY_W-1:0]      bk_rel_entry;
  logic   [BANKS-1:0]                   bk_ev_credit;
  logic   [BANKS-1:0]                   bk_link_credit;

  gts_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .gr_valid        (gr_valid),
    .gr_event        (gr_event),
    .gr_entry        (gr_entry),
    .cf_valid        (cf_valid),
    .cf_entry        (cf_entry),
    .cf_handle       (cf_handle),
    .bk_ev_valid     (bk_ev_valid),
    .bk_ev           (bk_ev),
    .bk_ev_entry     (bk_ev_entry),
    .bk_cf_valid     (bk_cf_valid),
    .bk_cf_word      (bk_cf_word),
    .bk_cf_entry     (bk_cf_entry),
    .bk_rel_valid    (bk_rel_valid),
    .bk_rel_entry    (bk_rel_entry),
    .bk_ev_credit    (bk_ev_credit),
    .bk_link_credit  (bk_link_credit),
    .rel_valid       (rel_valid),
    .rel_entry       (rel_entry),
    .ev_credit_ret   (ev_credit_ret),
    .link_credit_ret (link_credit_ret)
  );

  // WHEEL
  logic [BANKS-1:0]              head_req_valid;
  logic [BANKS-1:0]              head_req_write;
  logic [BANKS-1:0][LIST_W-1:0]  head_req_list;
  logic [BANKS-1:0][WORD_W:0]    head_req_data;
  logic [BANKS-1:0]              head_gnt;
  logic [BANKS-1:0][WORD_W:0]    head_rdata;
  logic [BANKS-1:0]              drain_start;
  logic [LIST_W-1:0]             drain_list;
  logic                          drain_kind;
  logic [BANKS-1:0]              drain_done;
  logic                          sess_drain_active;
  logic                          sess_drain_epoch;
  logic                          cur_epoch;
  logic [TICK_W-1:0]             close_tick;
  logic                          close_window;
  logic [BANKS-1:0]              sess_placing;
  logic                          walker_hold;
  logic [BANKS-1:0]              insert_busy;
  logic [TICK_W-1:0]             walker_slot;
  logic [2:0]                    mkt_state;

  gts_wheel u_wheel (
    .clk               (clk),
    .rst_n             (wheel_rst_n),
    .run               (cfg_run & core_ready),
    .now_tick          (now_tick),
    .now_slot          (now_slot),
    .slot_shift        (cfg_slot_shift),
    .mkt_state         (mkt_state),
    .head_req_valid    (head_req_valid),
    .head_req_write    (head_req_write),
    .head_req_list     (head_req_list),
    .head_req_data     (head_req_data),
    .head_gnt          (head_gnt),
    .head_rdata        (head_rdata),
    .drain_start       (drain_start),
    .drain_list        (drain_list),
    .drain_kind        (drain_kind),
    .drain_done        (drain_done),
    .sess_drain_active (sess_drain_active),
    .sess_drain_epoch  (sess_drain_epoch),
    .cur_epoch         (cur_epoch),
    .close_tick        (close_tick),
    .stamp_now         (stamp_now),
    .close_wait        (close_wait),
    .close_window      (close_window),
    .close_stamp       (close_stamp),
    .sess_placing      (sess_placing),
    .walker_hold       (walker_hold),
    .insert_busy       (insert_busy),
    .walker_slot       (walker_slot),
    .drain_active      (stat_drain_active)
  );

  // BANKS
  logic [1:0][BANKS-1:0]              rsv_req;
  logic [1:0][BANKS-1:0]              rsv_gnt;
  logic [1:0][QIDX_W-1:0]             rsv_idx;
  logic [1:0]                         rsv_high;
  logic [1:0][BANKS-1:0]              push_valid;
  push_t [BANKS-1:0]                  push_data;
  logic [1:0][BANKS-1:0]              push_ready;
  logic [1:0][BANKS-1:0]              kill_valid;
  logic [BANKS-1:0][QIDX_W-1:0]       kill_idx;
  logic [BANKS-1:0]                   bank_late_fill;
  logic [BANKS-1:0]                   bank_reject;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    gts_bank #(.BANK(b)) u_bank (
      .clk               (clk),
      .rst_n             (bank_rst_n[b]),
      .ev_valid          (bk_ev_valid[b]),
      .ev                (bk_ev[b]),
      .ev_entry          (bk_ev_entry[b]),
      .cf_valid          (bk_cf_valid[b]),
      .cf_word           (bk_cf_word[b]),
      .cf_entry          (bk_cf_entry[b]),
      .rel_valid         (bk_rel_valid[b]),
      .rel_entry         (bk_rel_entry[b]),
      .ev_credit         (bk_ev_credit[b]),
      .link_credit       (bk_link_credit[b]),
      .head_req_valid    (head_req_valid[b]),
      .head_req_write    (head_req_write[b]),
      .head_req_list     (head_req_list[b]),
      .head_req_data     (head_req_data[b]),
      .head_gnt          (head_gnt[b]),
      .head_rdata        (head_rdata[b]),
      .drain_start       (drain_start[b]),
      .drain_list        (drain_list),
      .drain_kind        (drain_kind),
      .drain_done        (drain_done[b]),
      .sess_drain_active (sess_drain_active),
      .sess_drain_epoch  (sess_drain_epoch),
      .cur_epoch         (cur_epoch),
      .close_tick        (close_tick),
      .close_window      (close_window),
      .close_stamp       (close_stamp),
      .sess_placing      (sess_placing[b]),
      .walker_hold       (walker_hold),
      .wheel_run         (cfg_run & core_ready),
      .insert_busy       (insert_busy[b]),
      .walker_slot       (walker_slot),
      .now_tick          (now_tick),
      .slot_shift        (cfg_slot_shift),
      .rsv_req           ({rsv_req[1][b], rsv_req[0][b]}),
      .rsv_gnt           ({rsv_gnt[1][b], rsv_gnt[0][b]}),
      .rsv_idx           (rsv_idx),
      .rsv_high          (rsv_high),
      .push_valid        ({push_valid[1][b], push_valid[0][b]}),
      .push_data         (push_data[b]),
      .push_ready        ({push_ready[1][b], push_ready[0][b]}),
      .kill_valid        ({kill_valid[1][b], kill_valid[0][b]}),
      .kill_idx          (kill_idx[b]),
      .clear_done        (bank_clear_done[b]),
      .late_fill         (bank_late_fill[b]),
      .reject            (bank_reject[b])
    );
  end

  // EXPIRY QUEUES
  logic    [1:0] q_head_valid;
  commit_t [1:0] q_head;
  logic    [1:0] q_wait;
  logic    [1:0] q_pop;

  for (genvar q = 0; q < 2; q++) begin : u_expiry_queue
    gts_expiry_queue #(.QID(q)) u_expiry_queue (
      .clk        (clk),
      .rst_n      (queue_rst_n[q]),
      .test_en    (scan_en),
      .rsv_req    (rsv_req[q]),
      .rsv_gnt    (rsv_gnt[q]),
      .rsv_idx    (rsv_idx[q]),
      .rsv_high   (rsv_high[q]),
      .push_valid (push_valid[q]),
      .push_data  (push_data),
      .push_ready (push_ready[q]),
      .kill_valid (kill_valid[q]),
      .kill_idx   (kill_idx),
      .head_valid (q_head_valid[q]),
      .head       (q_head[q]),
      .head_wait  (q_wait[q]),
      .head_pop   (q_pop[q])
    );
  end

  // SHAPER AND TRANSMIT
  logic credit_avail;
  logic credit_take;
  logic credit_return;
  logic tx_valid;

  gts_shaper u_shaper (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .run           (cfg_run & core_ready),
    .token_rate    (cfg_token_rate),
    .token_depth   (cfg_token_depth),
    .me_mkt_state  (me_mkt_state),
    .mkt_state     (mkt_state),
    .stamp_now     (stamp_now),
    .q_head_valid  (q_head_valid),
    .q_head        (q_head),
    .q_wait        (q_wait),
    .q_pop         (q_pop),
    .credit_avail  (credit_avail),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .cm_valid      (cm_valid),
    .cm            (cm),
    .cm_grant      (cm_grant)
  );

  gts_expiry_tx u_expiry_tx (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .msg_valid     (msg_valid),
    .msg           (msg),
    .credit_avail  (credit_avail),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .exp_valid     (tx_valid),
    .exp_data      (exp_data),
    .exp_credit    (exp_credit),
    .expired       (stat_expired),
    .credit_excess (stat_credit_excess)
  );

  // exp_valid falls with the port reset, which clears asynchronously, and
  // not at the first clk edge in reset.
  assign exp_valid = tx_valid & east_port_rst_n;

  // COUNTERS
  gts_counters u_counters (
    .clk        (clk),
    .rst_n      (control_rst_n),
    .ch_reject  (ch_reject),
    .bank_reject(bank_reject),
    .late_fill  (bank_late_fill),
    .rejected   (stat_rejected),
    .late_fills (stat_late_fills)
  );

endmodule
