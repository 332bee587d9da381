// Registers between the lock table and the eight banks.
module gts_crossbar
  import gts_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // FROM THE LOCK TABLE
  input  logic   [1:0]                          gr_valid,
  input  event_t [1:0]                          gr_event,
  input  logic   [1:0][ENTRY_W-1:0]             gr_entry,
  input  logic                                  cf_valid,
  input  logic   [ENTRY_W-1:0]                  cf_entry,
  input  logic   [HANDLE_W-1:0]                 cf_handle,

  // TO THE BANKS
  output logic   [BANKS-1:0][1:0]               bk_ev_valid,
  output event_t [BANKS-1:0][1:0]               bk_ev,
  output logic   [BANKS-1:0][1:0][ENTRY_W-1:0]  bk_ev_entry,
  output logic   [BANKS-1:0]                    bk_cf_valid,
  output logic   [BANKS-1:0][WORD_W-1:0]        bk_cf_word,
  output logic   [BANKS-1:0][ENTRY_W-1:0]       bk_cf_entry,

  // FROM THE BANKS
  input  logic   [BANKS-1:0]                    bk_rel_valid,
  input  logic   [BANKS-1:0][ENTRY_W-1:0]       bk_rel_entry,
  input  logic   [BANKS-1:0]                    bk_ev_credit,
  input  logic   [BANKS-1:0]                    bk_link_credit,

  // TO THE LOCK TABLE
  output logic   [BANKS-1:0]                    rel_valid,
  output logic   [BANKS-1:0][ENTRY_W-1:0]       rel_entry,
  output logic   [BANKS-1:0]                    ev_credit_ret,
  output logic   [BANKS-1:0]                    link_credit_ret
);

  // EVENTS AND CONFIRMS
  // Every bank keeps its own copy of the registers so that they can be
  // placed at the bank.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] route;
    logic [1:0] select;
    logic       confirm;

    assign route[0]  = gr_event[0].handle[2:0] == 3'(b);
    assign route[1]  = gr_event[1].handle[2:0] == 3'(b);
    assign select    = gr_valid & route;
    assign confirm   = cf_valid & (cf_handle[2:0] == 3'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bk_ev_valid[b] <= '0;
        bk_cf_valid[b] <= 1'b0;
      end else begin
        bk_ev_valid[b] <= select;
        bk_cf_valid[b] <= confirm;
      end
    end

    // The event registers load whenever the lane points at this bank, granted
    // or not, so the grant reaches only the valid bits. A bank reads them
    // only in the cycle of its valid bit.
    always_ff @(posedge clk) begin
      for (int l = 0; l < 2; l++) begin
        if (route[l]) begin
          bk_ev[b][l]       <= gr_event[l];
          bk_ev_entry[b][l] <= gr_entry[l];
        end
      end
    end

    // Plain enables, because the crossbar has no test enable for clock gates.
    always_ff @(posedge clk) begin
      if (confirm) begin
        bk_cf_word[b]  <= cf_handle[HANDLE_W-1:3];
        bk_cf_entry[b] <= cf_entry;
      end
    end
  end

  // RELEASES AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid       <= '0;
      ev_credit_ret   <= '0;
      link_credit_ret <= '0;
    end else begin
      rel_valid       <= bk_rel_valid;
      ev_credit_ret   <= bk_ev_credit;
      link_credit_ret <= bk_link_credit;
    end
  end

  always_ff @(posedge clk) begin
    rel_entry <= bk_rel_entry;
  end

endmodule
