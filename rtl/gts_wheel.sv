// Timing wheel: list heads, nonempty bitmaps, walker and session close.
module gts_wheel
  import gts_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic [TICK_W-1:0]             now_tick,
  input  logic [TICK_W-1:0]             now_slot,
  input  logic [4:0]                    slot_shift,
  input  logic [2:0]                    mkt_state,

  // HEAD TABLE
  input  logic [BANKS-1:0]              head_req_valid,
  input  logic [BANKS-1:0]              head_req_write,
  input  logic [BANKS-1:0][LIST_W-1:0]  head_req_list,
  input  logic [BANKS-1:0][WORD_W:0]    head_req_data,
  output logic [BANKS-1:0]              head_gnt,
  output logic [BANKS-1:0][WORD_W:0]    head_rdata,

  // DRAINS
  output logic [BANKS-1:0]              drain_start,
  output logic [LIST_W-1:0]             drain_list,
  output logic                          drain_kind,
  input  logic [BANKS-1:0]              drain_done,

  // SESSION
  output logic                          sess_drain_active,
  output logic                          sess_drain_epoch,
  output logic                          cur_epoch,
  output logic [TICK_W-1:0]             close_tick,
  input  logic [STAMP_W-1:0]            stamp_now,
  input  logic                          close_wait,     // an arm or modify older than the close is not granted yet
  output logic                          close_window,
  output logic [STAMP_W-1:0]            close_stamp,
  input  logic [BANKS-1:0]              sess_placing,

  // WALKER
  output logic                          walker_hold,
  input  logic [BANKS-1:0]              insert_busy,
  output logic [TICK_W-1:0]             walker_slot,    // from the banks' own copy of the register
  output logic                          drain_active
);

  // REQUEST DECODE
  logic [BANKS-1:0][1:0] req_level;
  logic [BANKS-1:0][7:0] req_slot;
  logic [BANKS-1:0]      req_level0;
  logic [BANKS-1:0]      req_level12;
  logic [BANKS-1:0]      req_session;
  logic [BANKS-1:0]      write_gnt;

  // A bank's request register still holds its granted request in the cycle
  // after the grant, so that cycle is masked.
  logic [BANKS-1:0] granted;
  logic [BANKS-1:0] req_open;

  assign req_open = head_req_valid & ~head_gnt;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_level[b]   = head_req_list[b][9:8];
      req_slot[b]    = head_req_list[b][7:0];
      req_level0[b]  = req_open[b] & (req_level[b] == LVL_0);
      req_level12[b] = req_open[b] & (req_level[b] == LVL_1 | req_level[b] == LVL_2);
      req_session[b] = req_open[b] & (req_level[b] == LVL_SESSION);
    end
  end

  // PORT ARBITRATION
  // Bank b sits at position b[2:1] of parity group b[0].
  logic [1:0][3:0] level0_read_req;
  logic [1:0][3:0] level0_write_req;
  logic [1:0][3:0] level12_read_req;
  logic [1:0][3:0] level12_write_req;
  logic [1:0][3:0] level0_read_gnt;
  logic [1:0][3:0] level0_write_gnt;
  logic [1:0][3:0] level12_read_gnt;
  logic [1:0][3:0] level12_write_gnt;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        level0_read_req[p][k]   = req_level0[2*k+p] & ~head_req_write[2*k+p];
        level0_write_req[p][k]  = req_level0[2*k+p] & head_req_write[2*k+p];
        level12_read_req[p][k]  = req_level12[2*k+p] & ~head_req_write[2*k+p];
        level12_write_req[p][k] = req_level12[2*k+p] & head_req_write[2*k+p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_arbiter
    gts_head_arbiter u_level0_read (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (level0_read_req[p]),
      .grant   (level0_read_gnt[p])
    );

    gts_head_arbiter u_level0_write (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (level0_write_req[p]),
      .grant   (level0_write_gnt[p])
    );

    gts_head_arbiter u_level12_read (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (level12_read_req[p]),
      .grant   (level12_read_gnt[p])
    );

    gts_head_arbiter u_level12_write (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (level12_write_req[p]),
      .grant   (level12_write_gnt[p])
    );
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = req_session[b]
                 | level0_read_gnt[b%2][b/2]
                 | level0_write_gnt[b%2][b/2]
                 | level12_read_gnt[b%2][b/2]
                 | level12_write_gnt[b%2][b/2];
      write_gnt[b] = granted[b] & head_req_write[b];
    end
  end

  // GRANT REGISTER
  // The grant reaches the bank one cycle after the access, because the banks
  // span the die and the round trip does not fit in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_gnt <= '0;
    end else begin
      head_gnt <= granted;
    end
  end

  // MACRO PORTS
  // Each bank owns one byte of a head word, so a write carries the byte in
  // every lane and the mask picks the lane.
  logic [1:0]            level0_ren;
  logic [1:0][6:0]       level0_raddr;
  logic [1:0]            level0_wen;
  logic [1:0][6:0]       level0_waddr;
  logic [1:0][63:0]      level0_wdata;
  logic [1:0][63:0]      level0_wmask;
  logic [1:0][7:0][7:0]  level0_rdata;
  logic [1:0]            level12_ren;
  logic [1:0][5:0]       level12_raddr;
  logic [1:0]            level12_wen;
  logic [1:0][5:0]       level12_waddr;
  logic [1:0][63:0]      level12_wdata;
  logic [1:0][63:0]      level12_wmask;
  logic [1:0][7:0][7:0]  level12_rdata;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      level0_ren[p]    = |level0_read_gnt[p];
      level0_wen[p]    = |level0_write_gnt[p];
      level12_ren[p]   = |level12_read_gnt[p];
      level12_wen[p]   = |level12_write_gnt[p];
      level0_raddr[p]  = '0;
      level0_waddr[p]  = '0;
      level0_wdata[p]  = '0;
      level0_wmask[p]  = '0;
      level12_raddr[p] = '0;
      level12_waddr[p] = '0;
      level12_wdata[p] = '0;
      level12_wmask[p] = '0;
      for (int k = 0; k < 4; k++) begin
        level0_raddr[p]  = level0_raddr[p] | ({7{level0_read_gnt[p][k]}} & req_slot[2*k+p][7:1]);
        level0_waddr[p]  = level0_waddr[p] | ({7{level0_write_gnt[p][k]}} & req_slot[2*k+p][7:1]);
        level0_wdata[p]  = level0_wdata[p] | ({64{level0_write_gnt[p][k]}} & {8{head_req_data[2*k+p][7:0]}});
        level0_wmask[p][8*k +: 8]      = level0_wmask[p][8*k +: 8] | {8{level0_write_gnt[p][k] & ~req_slot[2*k+p][0]}};
        level0_wmask[p][8*k + 32 +: 8] = level0_wmask[p][8*k + 32 +: 8] | {8{level0_write_gnt[p][k] & req_slot[2*k+p][0]}};
        level12_raddr[p] = level12_raddr[p] | ({6{level12_read_gnt[p][k]}} & req_slot[2*k+p][5:0]);
        level12_waddr[p] = level12_waddr[p] | ({6{level12_write_gnt[p][k]}} & req_slot[2*k+p][5:0]);
        level12_wdata[p] = level12_wdata[p] | ({64{level12_write_gnt[p][k]}} & {8{head_req_data[2*k+p][7:0]}});
        level12_wmask[p][8*k +: 8]      = level12_wmask[p][8*k +: 8] | {8{level12_write_gnt[p][k] & ~req_level[2*k+p][1]}};
        level12_wmask[p][8*k + 32 +: 8] = level12_wmask[p][8*k + 32 +: 8] | {8{level12_write_gnt[p][k] & req_level[2*k+p][1]}};
      end
    end
  end

  // HEAD MACROS
  for (genvar p = 0; p < 2; p++) begin : u_level0_head
    gts_sram_2p #(.WORDS(128), .BITS(64)) u_level0_head (
      .clk   (clk),
      .ren   (level0_ren[p]),
      .raddr (level0_raddr[p]),
      .rdata (level0_rdata[p]),
      .wen   (level0_wen[p]),
      .waddr (level0_waddr[p]),
      .wdata (level0_wdata[p]),
      .wmask (level0_wmask[p])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : u_level12_head
    gts_sram_2p #(.WORDS(64), .BITS(64)) u_level12_head (
      .clk   (clk),
      .ren   (level12_ren[p]),
      .raddr (level12_raddr[p]),
      .rdata (level12_rdata[p]),
      .wen   (level12_wen[p]),
      .waddr (level12_waddr[p]),
      .wdata (level12_wdata[p]),
      .wmask (level12_wmask[p])
    );
  end

  // BITMAP WRITE REGISTER
  // A granted write reaches the nonempty bits and session heads one cycle after
  // its grant, which keeps the port arbitration off their enables. The bank's
  // next read is granted one cycle later still.
  logic [BANKS-1:0]      bit_write;
  logic [BANKS-1:0]      bit_value;
  logic [BANKS-1:0][1:0] bit_level;
  logic [BANKS-1:0][7:0] bit_slot;
  logic [BANKS-1:0][7:0] bit_head;    // session head data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_write <= '0;
    end else begin
      bit_write <= write_gnt;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_gnt[b]) begin
        bit_value[b] <= head_req_data[b][WORD_W];
        bit_level[b] <= req_level[b];
        bit_slot[b]  <= req_slot[b];
        bit_head[b]  <= head_req_data[b][7:0];
      end
    end
  end

  // NONEMPTY BITMAPS AND SESSION HEADS
  // A bit is written through a row decode (upper slot bits, level and data)
  // and a column decode (slot[3:0]). Reset drives every clear row and every
  // column, so each bit needs one set term and one clear term and no reset
  // mux of its own.
  logic [BANKS-1:0][255:0]    level0_bits;
  logic [BANKS-1:0][63:0]     level1_bits;
  logic [BANKS-1:0][63:0]     level2_bits;
  logic [BANKS-1:0][1:0]      session_bits;
  logic [BANKS-1:0][1:0][7:0] session_head;
  logic [BANKS-1:0]           due_bits;
  logic [BANKS-1:0][7:0]      due_head;
  logic [BANKS-1:0]           write_set;
  logic [BANKS-1:0]           write_clear;
  logic [BANKS-1:0][15:0]     column;
  logic [BANKS-1:0][15:0]     level0_set;
  logic [BANKS-1:0][15:0]     level0_clear;
  logic [BANKS-1:0][3:0]      level1_set;
  logic [BANKS-1:0][3:0]      level1_clear;
  logic [BANKS-1:0][3:0]      level2_set;
  logic [BANKS-1:0][3:0]      level2_clear;
  logic [BANKS-1:0][1:0]      session_set;
  logic [BANKS-1:0][1:0]      session_clear;
  logic [BANKS-1:0]           due_set;
  logic [BANKS-1:0]           due_clear;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_set[b]   = rst_n & bit_write[b] & bit_value[b];
      write_clear[b] = bit_write[b] & ~bit_value[b];
      for (int i = 0; i < 16; i++) begin
        column[b][i] = ~rst_n | (bit_slot[b][3:0] == 4'(i));
      end
      for (int g = 0; g < 16; g++) begin
        level0_set[b][g]   = write_set[b] & (bit_level[b] == LVL_0) & (bit_slot[b][7:4] == 4'(g));
        level0_clear[b][g] = ~rst_n | (write_clear[b] & (bit_level[b] == LVL_0) & (bit_slot[b][7:4] == 4'(g)));
      end
      for (int g = 0; g < 4; g++) begin
        level1_set[b][g]   = write_set[b] & (bit_level[b] == LVL_1) & (bit_slot[b][5:4] == 2'(g));
        level1_clear[b][g] = ~rst_n | (write_clear[b] & (bit_level[b] == LVL_1) & (bit_slot[b][5:4] == 2'(g)));
        level2_set[b][g]   = write_set[b] & (bit_level[b] == LVL_2) & (bit_slot[b][5:4] == 2'(g));
        level2_clear[b][g] = ~rst_n | (write_clear[b] & (bit_level[b] == LVL_2) & (bit_slot[b][5:4] == 2'(g)));
      end
      for (int e = 0; e < 2; e++) begin
        session_set[b][e]   = write_set[b] & (bit_level[b] == LVL_SESSION) & ~bit_slot[b][1] & (bit_slot[b][0] == 1'(e));
        session_clear[b][e] = ~rst_n | (write_clear[b] & (bit_level[b] == LVL_SESSION) & ~bit_slot[b][1] & (bit_slot[b][0] == 1'(e)));
      end
      due_set[b]   = write_set[b] & (bit_level[b] == LVL_SESSION) & bit_slot[b][1];
      due_clear[b] = ~rst_n | (write_clear[b] & (bit_level[b] == LVL_SESSION) & bit_slot[b][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 256; i++) begin
        level0_bits[b][i] <= (level0_set[b][i/16] & column[b][i%16])
                           | (level0_bits[b][i] & ~(level0_clear[b][i/16] & column[b][i%16]));
      end
      for (int i = 0; i < 64; i++) begin
        level1_bits[b][i] <= (level1_set[b][i/16] & column[b][i%16])
                           | (level1_bits[b][i] & ~(level1_clear[b][i/16] & column[b][i%16]));
        level2_bits[b][i] <= (level2_set[b][i/16] & column[b][i%16])
                           | (level2_bits[b][i] & ~(level2_clear[b][i/16] & column[b][i%16]));
      end
      for (int e = 0; e < 2; e++) begin
        session_bits[b][e] <= session_set[b][e] | (session_bits[b][e] & ~session_clear[b][e]);
      end
      due_bits[b] <= due_set[b] | (due_bits[b] & ~due_clear[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bit_write[b] & (bit_level[b] == LVL_SESSION) & bit_slot[b][1]) begin
        due_head[b] <= bit_head[b];
      end else if (bit_write[b] & (bit_level[b] == LVL_SESSION)) begin
        session_head[b][bit_slot[b][0]] <= bit_head[b];
      end
    end
  end

  // READ DATA
  // The nonempty bit is taken in the grant cycle. A bank's previous write is
  // at least two cycles older, so it has reached the bitmap by then. Macro
  // data and bit are registered once more before they leave for the bank.
  logic [BANKS-1:0][1:0]    read_level;
  logic [BANKS-1:0]         read_upper;    // level 0 slot[0], level 2, or session epoch
  logic [BANKS-1:0]         read_due;
  logic [BANKS-1:0]         read_bit;
  logic [BANKS-1:0][WORD_W:0] read_word;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_level[b] <= req_level[b];
      read_due[b]   <= req_slot[b][1];
      case (req_level[b])
        LVL_0:   read_upper[b] <= req_slot[b][0];
        LVL_1:   read_upper[b] <= 1'b0;
        LVL_2:   read_upper[b] <= 1'b1;
        default: read_upper[b] <= req_slot[b][0];
      endcase
      case (req_level[b])
        LVL_0:   read_bit[b] <= level0_bits[b][req_slot[b]];
        LVL_1:   read_bit[b] <= level1_bits[b][req_slot[b][5:0]];
        LVL_2:   read_bit[b] <= level2_bits[b][req_slot[b][5:0]];
        default: read_bit[b] <= req_slot[b][1] ? due_bits[b] : session_bits[b][req_slot[b][0]];
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_word[b][WORD_W] = read_bit[b];
      case (read_level[b])
        LVL_0:   read_word[b][WORD_W-1:0] = level0_rdata[b%2][{read_upper[b], 2'(b/2)}];
        LVL_1:   read_word[b][WORD_W-1:0] = level12_rdata[b%2][{read_upper[b], 2'(b/2)}];
        LVL_2:   read_word[b][WORD_W-1:0] = level12_rdata[b%2][{read_upper[b], 2'(b/2)}];
        default: read_word[b][WORD_W-1:0] = read_due[b] ? due_head[b] : session_head[b][read_upper[b]];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    head_rdata <= read_word;
  end

  // WALKER LIST BITS
  logic [1:0]        list_level;
  logic [BANKS-1:0]  list_bits;
  logic [TICK_W-1:0] wheel_slot;
  logic [19:0]       list_slot;
  logic [255:0]      level0_any;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      case (list_level)
        LVL_0:   list_bits[b] <= level0_bits[b][list_slot[7:0]];
        LVL_1:   list_bits[b] <= level1_bits[b][list_slot[13:8]];
        default: list_bits[b] <= level2_bits[b][list_slot[19:14]];
      endcase
    end
  end

  always_comb begin
    level0_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      level0_any = level0_any | level0_bits[b];
    end
  end

  // Registered, because it reduces every wheel bitmap of every bank.
  logic wheel_empty;

  always_ff @(posedge clk) begin
    wheel_empty <= ~(|level0_any) & ~(|level1_bits) & ~(|level2_bits);
  end

  // WALKER
  logic       next_found;
  logic [7:0] next_index;

  gts_find_first u_find_first (
    .clk   (clk),
    .bits  (level0_any),
    .from  (wheel_slot[7:0]),
    .found (next_found),
    .index (next_index)
  );

  gts_wheel_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .now_slot    (now_slot),
    .slot_shift  (slot_shift),
    .list_bits   (list_bits),
    .wheel_empty (wheel_empty),
    .next_found  (next_found),
    .next_index  (next_index),
    .drain_done  (drain_done),
    .insert_busy (insert_busy),
    .walker_slot (wheel_slot),
    .bank_slot   (walker_slot),
    .list_slot   (list_slot),
    .list_level  (list_level),
    .walker_hold (walker_hold),
    .drain_start (drain_start),
    .drain_list  (drain_list),
    .drain_kind  (drain_kind)
  );

  // SESSION CLOSE
  logic [2:0]       mkt_before;
  logic             close_seen;
  logic             close_pending;
  logic             close_apply;
  logic [BANKS-1:0] draining_bits;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      draining_bits[b] = session_bits[b][sess_drain_epoch];
    end
  end

  assign close_seen  = (mkt_before != MKT_CLOSED) & (mkt_state == MKT_CLOSED);
  assign close_apply = (close_seen | close_pending) & ~sess_drain_active;

  // CLOSE WINDOW
  // Arms and modifies accepted before the close can still wait for list
  // credits ahead of the lock table. The window stays open until none is
  // left there and the last one granted has written its state word, and
  // banks place those orders on the draining list by their stamps. The
  // drain cannot end inside the window or while a bank still holds a
  // placement for the draining list.
  localparam int FLUSH = 7;

  logic [2:0] flush_count;
  logic       drain_end;

  assign drain_end = ~|draining_bits & ~close_window & ~|sess_placing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_window <= 1'b0;
      flush_count  <= '0;
    end else if (close_apply) begin
      close_window <= 1'b1;
      flush_count  <= 3'(FLUSH);
    end else if (close_window) begin
      if (close_wait) begin
        flush_count <= 3'(FLUSH);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 3'd1;
      end else begin
        close_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mkt_before        <= MKT_CLOSED;
      close_pending     <= 1'b0;
      sess_drain_active <= 1'b0;
      sess_drain_epoch  <= 1'b0;
      cur_epoch         <= 1'b0;
    end else begin
      mkt_before <= mkt_state;
      if (close_apply) begin
        close_pending     <= 1'b0;
        sess_drain_active <= 1'b1;
        sess_drain_epoch  <= cur_epoch;
        cur_epoch         <= ~cur_epoch;
      end else begin
        close_pending <= close_pending | close_seen;
        if (drain_end) begin
          sess_drain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_apply) begin
      close_tick  <= now_tick;
      close_stamp <= stamp_now;
    end
  end

  assign drain_active = sess_drain_active;

endmodule
