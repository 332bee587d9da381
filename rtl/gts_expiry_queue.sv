// Expiry queue: reserved in order, written by the banks, drained from the head.
module gts_expiry_queue
  import gts_pkg::*;
#(
  parameter int QID = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,
  input  logic [BANKS-1:0]             rsv_req,
  output logic [BANKS-1:0]             rsv_gnt,
  output logic [QIDX_W-1:0]            rsv_idx,
  output logic                         rsv_high,     // two entries or fewer free
  input  logic [BANKS-1:0]             push_valid,
  input  push_t [BANKS-1:0]            push_data,
  output logic [BANKS-1:0]             push_ready,
  input  logic [BANKS-1:0]             kill_valid,
  input  logic [BANKS-1:0][QIDX_W-1:0] kill_idx,
  output logic                         head_valid,
  output commit_t                      head,
  input  logic                         head_wait,    // the shaper's request holds the head
  input  logic                         head_pop
);

  localparam int STORE_W = HANDLE_W + GEN_W + 32;

  // Round-robin pick, lowest requester above the last grant first.
  function automatic logic [BANKS-1:0] pick_next(
    input logic [BANKS-1:0] request,
    input logic [BANKS-1:0] above
  );
    logic [BANKS-1:0] masked;
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // Bits strictly above a one-hot grant.
  function automatic logic [BANKS-1:0] above_grant(input logic [BANKS-1:0] grant);
    return ~((grant << 1) - 1'b1);
  endfunction

  // POINTERS
  logic [QIDX_W:0]   alloc_ptr;
  logic [QIDX_W:0]   read_ptr;
  logic [QIDX_W-1:0] read_index;
  logic [QIDX_W-1:0] read_next;
  logic              queue_full;

  assign read_index = read_ptr[QIDX_W-1:0];
  assign read_next  = read_index + 1'b1;
  assign queue_full = (alloc_ptr[QIDX_W] != read_ptr[QIDX_W]) && (alloc_ptr[QIDX_W-1:0] == read_index);

  // RESERVATION
  logic [BANKS-1:0] rsv_above;

  assign rsv_gnt = queue_full ? '0 : pick_next(rsv_req, rsv_above);
  assign rsv_idx = alloc_ptr[QIDX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      rsv_above <= '1;
    end else if (rsv_gnt != '0) begin
      alloc_ptr <= alloc_ptr + 1'b1;
      rsv_above <= above_grant(rsv_gnt);
    end
  end

  // HIGH MARK
  // Taken a cycle ahead from the requests, because each bank registers it
  // once more beside its engine.
  logic [QIDX_W:0] rsv_used;

  assign rsv_used = alloc_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsv_high <= 1'b0;
    end else begin
      rsv_high <= (rsv_used >= (QIDX_W + 1)'(QDEPTH - 2))
                  || ((rsv_used == (QIDX_W + 1)'(QDEPTH - 3)) && (rsv_req != '0));
    end
  end

  // PUSH
  logic [BANKS-1:0] push_above;
  logic             push_take;
  push_t            push_pick;

  assign push_ready = pick_next(push_valid, push_above);
  assign push_take  = push_valid != '0;

  always_comb begin
    push_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      push_pick = push_pick | (push_data[b] & {$bits(push_t){push_ready[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_above <= '1;
    end else if (push_take) begin
      push_above <= above_grant(push_ready);
    end
  end

  // WRITE REGISTER
  // The chosen push is written one cycle after the grant, so the eight-way
  // choice and the entry write are in different cycles. The bank has already
  // let go of the entry, and a kill of it in the write cycle still wins below.
  logic  push_write;
  push_t push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_write <= 1'b0;
    end else begin
      push_write <= push_take;
    end
  end

  always_ff @(posedge clk) begin
    if (push_take) begin
      push_entry <= push_pick;
    end
  end

  // STORE
  logic               read_enable;
  logic [QIDX_W-1:0]  read_addr;
  logic [STORE_W-1:0] store_rdata;

  gts_sram_2p #(
    .WORDS (QDEPTH),
    .BITS  (STORE_W)
  ) u_store (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (store_rdata),
    .wen   (push_write),
    .waddr (push_entry.idx),
    .wdata ({push_entry.handle, push_entry.gen, push_entry.tick[31:0]}),
    .wmask ('1)
  );

  // ENTRY FLAGS
  logic [QDEPTH-1:0] push_hit;
  logic [QDEPTH-1:0] kill_hit;
  logic [QDEPTH-1:0] written;
  logic [QDEPTH-1:0] live;

  always_comb begin
    kill_hit = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (kill_valid[b]) begin
        kill_hit[kill_idx[b]] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QDEPTH; i++) begin : g_entry
    assign push_hit[i] = push_write && (push_entry.idx == i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[i] <= 1'b0;
        live[i]    <= 1'b0;
      end else begin
        if (head_pop && read_index == i) begin
          written[i] <= 1'b0;
        end else if (push_hit[i]) begin
          written[i] <= 1'b1;
        end
        if (kill_hit[i]) begin
          live[i] <= 1'b0;
        end else if (push_hit[i]) begin
          live[i] <= push_entry.live;
        end
      end
    end
  end

  // UPPER TICK AND TRIGGER MARK
  // These bits change only on a push, so each entry gets its own gated clock.
  logic [QDEPTH-1:0][15:0] tick_high;
  logic [QDEPTH-1:0]       trig;

  for (genvar i = 0; i < QDEPTH; i++) begin : g_upper
    logic        entry_clk;
    logic [15:0] entry_tick;
    logic        entry_trig;

    gts_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_hit[i]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tick <= push_entry.tick[TICK_W-1:32];
      entry_trig <= push_entry.trig;
    end

    assign tick_high[i] = entry_tick;
    assign trig[i]      = entry_trig;
  end

  // HEAD
  // The read address follows head_pop in the same cycle, so the next entry is
  // on the macro output one cycle after a pop. The read is repeated until the
  // entry has been written before it, then held while the head waits. While
  // the shaper's request holds the head, its pop comes from the lock grant,
  // late in the cycle, so the next entry is read in every cycle of the wait
  // instead. The request already holds the head's fields from the macro, and
  // the wait ends only with a pop.
  logic fresh;

  assign read_enable = head_wait || head_pop || !fresh;
  assign read_addr   = (head_wait || head_pop) ? read_next : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      fresh    <= 1'b0;
    end else begin
      if (head_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fresh <= head_pop ? written[read_next] : written[read_index];
    end
  end

  assign head_valid = fresh;

  always_comb begin
    head        = '0;
    head.qid    = QID[0];
    head.handle = store_rdata[STORE_W-1 -: HANDLE_W];
    head.gen    = store_rdata[32 +: GEN_W];
    head.tick   = {tick_high[read_index], store_rdata[31:0]};
    head.trig   = trig[read_index];
    head.live   = live[read_index];
  end

endmodule
