// One state bank: state macro, link macro, state pipeline and list engine.
module gts_bank
  import gts_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // EVENTS AND CONFIRMS
  input  logic [1:0]              ev_valid,
  input  event_t [1:0]            ev,
  input  logic [1:0][ENTRY_W-1:0] ev_entry,
  input  logic                    cf_valid,
  input  logic [WORD_W-1:0]       cf_word,
  input  logic [ENTRY_W-1:0]      cf_entry,
  output logic                    rel_valid,
  output logic [ENTRY_W-1:0]      rel_entry,
  output logic                    ev_credit,
  output logic                    link_credit,

  // HEAD TABLE
  output logic                    head_req_valid,
  output logic                    head_req_write,
  output logic [LIST_W-1:0]       head_req_list,
  output logic [WORD_W:0]         head_req_data,
  input  logic                    head_gnt,
  input  logic [WORD_W:0]         head_rdata,

  // WHEEL
  input  logic                    drain_start,
  input  logic [LIST_W-1:0]       drain_list,
  input  logic                    drain_kind,
  output logic                    drain_done,
  input  logic                    sess_drain_active,
  input  logic                    sess_drain_epoch,
  input  logic                    cur_epoch,
  input  logic [TICK_W-1:0]       close_tick,
  input  logic                    close_window,
  input  logic [STAMP_W-1:0]      close_stamp,
  output logic                    sess_placing,
  input  logic                    walker_hold,
  input  logic                    wheel_run,
  output logic                    insert_busy,
  input  logic [TICK_W-1:0]       walker_slot,

  // TIME AND CONFIGURATION
  input  logic [TICK_W-1:0]       now_tick,
  input  logic [4:0]              slot_shift,

  // EXPIRY QUEUES
  output logic [1:0]              rsv_req,
  input  logic [1:0]              rsv_gnt,
  input  logic [1:0][QIDX_W-1:0]  rsv_idx,
  input  logic [1:0]              rsv_high,
  output logic [1:0]              push_valid,
  output push_t                   push_data,
  input  logic [1:0]              push_ready,
  output logic [1:0]              kill_valid,
  output logic [QIDX_W-1:0]       kill_idx,

  // STATUS
  output logic                    clear_done,
  output logic                    late_fill,
  output logic                    reject
);

  // MACROS
  logic              state_ce;
  logic              state_we;
  logic [WORD_W-1:0] state_addr;
  state_word_t       state_wdata;
  state_word_t       state_rdata;
  logic              link_ce;
  logic              link_we;
  logic [WORD_W-1:0] link_addr;
  logic [31:0]       link_wdata;
  logic [31:0]       link_rdata;

  gts_sram_sp #(.WORDS(256), .BITS(64)) u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  gts_sram_sp #(.WORDS(256), .BITS(32)) u_link (
    .clk   (clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

  // LOCAL TIME
  // The tick is taken again beside the bank, because the time unit output
  // crosses the die. A pop's due check then uses a tick one cycle older.
  logic [TICK_W-1:0] local_tick;

  always_ff @(posedge clk) begin
    local_tick <= now_tick;
  end

  // PIPELINE TO ENGINE
  logic                    place_write;
  logic                    place_valid;
  logic [WORD_W-1:0]       place_word;
  logic [TICK_W-1:0]       place_slot;
  logic [TICK_W-1:0]       slot_keep;
  logic                    place_session;
  logic                    place_epoch;
  logic                    place_linked;
  logic                    place_credit;
  logic                    place_refused;
  logic [WORD_W-1:0]       probe_word;
  logic                    word_queued;
  logic                    pop_valid;
  logic [WORD_W-1:0]       pop_word;
  logic                    pop_reserved;
  logic                    pop_session;
  logic [QIDX_W-1:0]       pop_qidx;
  logic                    pop_epoch;
  logic                    close_capture;
  logic                    pop_take;
  logic                    pop_replace;
  logic                    push_busy;
  logic                    replace_queued;

  gts_bank_state #(.BANK(BANK)) u_state_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid),
    .ev            (ev),
    .ev_entry      (ev_entry),
    .cf_valid      (cf_valid),
    .cf_word       (cf_word),
    .cf_entry      (cf_entry),
    .rel_valid     (rel_valid),
    .rel_entry     (rel_entry),
    .ev_credit     (ev_credit),
    .late_fill     (late_fill),
    .reject        (reject),
    .clear_done    (clear_done),
    .kill_valid    (kill_valid),
    .kill_idx      (kill_idx),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_ready    (push_ready),
    .cur_epoch     (cur_epoch),
    .close_tick    (close_tick),
    .close_window  (close_window),
    .close_stamp   (close_stamp),
    .now_tick      (local_tick),
    .slot_shift    (slot_shift),
    .slot_keep     (slot_keep),
    .state_ce      (state_ce),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_rdata   (state_rdata),
    .place_write   (place_write),
    .place_valid   (place_valid),
    .place_word    (place_word),
    .place_slot    (place_slot),
    .place_session (place_session),
    .place_epoch   (place_epoch),
    .place_linked  (place_linked),
    .place_credit  (place_credit),
    .place_refused (place_refused),
    .probe_word    (probe_word),
    .word_queued   (word_queued),
    .pop_valid     (pop_valid),
    .pop_word      (pop_word),
    .pop_reserved  (pop_reserved),
    .pop_session   (pop_session),
    .pop_qidx      (pop_qidx),
    .pop_epoch     (pop_epoch),
    .close_capture (close_capture),
    .pop_take      (pop_take),
    .pop_replace   (pop_replace),
    .push_busy     (push_busy),
    .replace_queued(replace_queued)
  );

  gts_bank_link u_link_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .place_write       (place_write),
    .place_valid       (place_valid),
    .place_word        (place_word),
    .place_slot        (place_slot),
    .place_session     (place_session),
    .place_epoch       (place_epoch),
    .place_linked      (place_linked),
    .place_credit      (place_credit),
    .place_refused     (place_refused),
    .link_credit       (link_credit),
    .probe_word        (probe_word),
    .word_queued       (word_queued),
    .pop_valid         (pop_valid),
    .pop_word          (pop_word),
    .pop_reserved      (pop_reserved),
    .pop_session       (pop_session),
    .pop_qidx          (pop_qidx),
    .pop_epoch         (pop_epoch),
    .close_capture     (close_capture),
    .pop_take          (pop_take),
    .pop_replace       (pop_replace),
    .push_busy         (push_busy),
    .replace_queued    (replace_queued),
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
    .walker_hold       (walker_hold),
    .wheel_run         (wheel_run),
    .insert_busy       (insert_busy),
    .sess_placing      (sess_placing),
    .walker_slot       (walker_slot),
    .slot_keep         (slot_keep),
    .rsv_req           (rsv_req),
    .rsv_gnt           (rsv_gnt),
    .rsv_idx           (rsv_idx),
    .rsv_high          (rsv_high),
    .link_ce           (link_ce),
    .link_we           (link_we),
    .link_addr         (link_addr),
    .link_wdata        (link_wdata),
    .link_rdata        (link_rdata)
  );

endmodule
