// Walker over the level 0 slots, with cascades from levels 1 and 2 at period starts.
module gts_wheel_walker
  import gts_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic [TICK_W-1:0] now_slot,
  input  logic [4:0]        slot_shift,
  input  logic [BANKS-1:0]  list_bits,     // nonempty bits of the selected list, one cycle old
  input  logic              wheel_empty,   // no level 0, 1 or 2 list holds a node, one cycle old
  input  logic              next_found,
  input  logic [7:0]        next_index,
  input  logic [BANKS-1:0]  drain_done,
  input  logic [BANKS-1:0]  insert_busy,
  (* keep *) output logic [TICK_W-1:0] walker_slot,
  output logic [TICK_W-1:0] bank_slot,     // equal to walker_slot, for the banks alone
  output logic [19:0]       list_slot,     // equal to walker_slot[19:0], for the list bit multiplexers alone
  output logic [1:0]        list_level,
  output logic              walker_hold,
  output logic [BANKS-1:0]  drain_start,
  output logic [LIST_W-1:0] drain_list,
  output logic              drain_kind
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    START,
    DRAIN,
    MOVE
  } walker_state_t;

  walker_state_t    state;
  logic [BANKS-1:0] pending;

  // TIME COMPARE
  // The upper and lower parts of now_slot are sampled together, so every
  // decision below sees one consistent value, one cycle old.
  logic              now_upper_ahead;
  logic              now_upper_same;
  logic [7:0]        now_lower;
  logic              due;
  logic [TICK_W-9:0] upper_diff;

  assign upper_diff = walker_slot[TICK_W-1:8] - now_slot[TICK_W-1:8];

  always_ff @(posedge clk) begin
    now_upper_ahead <= upper_diff[TICK_W-9];
    now_upper_same  <= now_slot[TICK_W-1:8] == walker_slot[TICK_W-1:8];
    now_lower       <= now_slot[7:0];
  end

  assign due = now_upper_ahead | (now_upper_same & (now_lower > walker_slot[7:0]));

  // HOLD SETTLING
  // Banks see the hold one cycle before insert_busy is trusted. The bitmaps
  // take the last head write of a placement one cycle after its grant, and
  // the list bits are one cycle old, so settled rises exactly when they show
  // that write.
  logic hold_before;
  logic quiet;
  logic stable;
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_before <= 1'b0;
      quiet       <= 1'b0;
      stable      <= 1'b0;
    end else begin
      hold_before <= walker_hold;
      quiet       <= walker_hold & (quiet | (hold_before & ~(|insert_busy)));
      stable      <= walker_hold & quiet;
    end
  end

  assign settled = walker_hold & stable;

  // FOLLOW BEFORE THE FIRST RUN
  // W moves to now_slot only under a settled hold and with every wheel list
  // empty, so no placed order can be left behind the walker. The hold then
  // stays low for eight cycles, so that placements get their turn even while
  // the slot number changes every cycle.
  logic       behind;
  logic [2:0] follow_gap;

  assign behind = ~now_upper_same | (now_lower != walker_slot[7:0]);

  // NEW SLOT NUMBERING
  // A SLOT_SHIFT change renumbers now_slot, while W keeps the number of the
  // old width: far behind the new numbers after a smaller value, far ahead
  // after a larger one. The walker therefore takes W from now_slot again
  // under a settled hold, in the follow before the first run or at its next
  // START, and then checks the level 2 and level 1 lists of the new W before
  // level 0, so that a node placed against the old W is placed again. The
  // change is noted in the cycle that it reaches the core, and now_slot
  // carries the new numbering one cycle later, before any hold has settled.
  logic [4:0] shift_seen;
  logic       rebase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_seen <= 5'd10;
    end else begin
      shift_seen <= slot_shift;
    end
  end

  // NEXT SLOT
  logic              level0_waiting;
  logic              list_nonempty;
  logic              candidate_ok;
  logic              crossing;
  logic [TICK_W-9:0] upper_next;
  logic [TICK_W-10:0] upper_gap;     // bits of W[46:8] above the slot number
  logic              field_full;

  assign level0_waiting = (list_level == LVL_0) & ~(run & due);
  assign list_nonempty  = |list_bits;

  // The period after the last one below bit 47 flips bit 47 and clears the rest.
  assign upper_gap  = {(TICK_W-9){1'b1}} << (TICK_W - 9 - int'(slot_shift));
  assign field_full = &(walker_slot[TICK_W-2:8] | upper_gap);
  assign upper_next = field_full ? {~walker_slot[TICK_W-1], (TICK_W-9)'(0)}
                                 : {walker_slot[TICK_W-1], walker_slot[TICK_W-2:8] + 1'b1};

  always_comb begin
    if (next_found) begin
      candidate_ok = now_upper_ahead | (now_upper_same & (next_index <= now_lower));
    end else begin
      candidate_ok = now_upper_ahead;
    end
  end

  assign crossing = candidate_ok & ~next_found;

  // SLOT REGISTERS
  // The banks and the wheel's list bit multiplexers take the slot from
  // registers of their own. The multiplexers' selects load a slot bit about
  // 250 times, and the buffer tree of one shared register would lie on the
  // due compare and on the paths to the banks. Every copy carries keep, or
  // synthesis merges the equal registers again.
  logic [TICK_W-1:0] slot_next;
  (* keep *) logic [TICK_W-1:0] bank_copy;
  (* keep *) logic [19:0]       list_copy;

  always_comb begin
    slot_next = walker_slot;
    case (state)
      IDLE: begin
        if (!run && settled && (wheel_empty || rebase)) begin
          slot_next = now_slot;
        end
      end
      START: begin
        if (rebase && settled) begin
          slot_next = now_slot;
        end
      end
      MOVE: begin
        if (candidate_ok & next_found) begin
          slot_next[7:0] = next_index;
        end else if (crossing) begin
          slot_next = {upper_next, 8'h00};
        end else if (due) begin
          slot_next[7:0] = now_lower;
        end
      end
      default: begin
        slot_next = walker_slot;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_slot <= '0;
      bank_copy   <= '0;
      list_copy   <= '0;
    end else begin
      walker_slot <= slot_next;
      bank_copy   <= slot_next;
      list_copy   <= slot_next[19:0];
    end
  end

  assign bank_slot = bank_copy;
  assign list_slot = list_copy;

  // WALKER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      follow_gap  <= '0;
      rebase      <= 1'b0;
      list_level  <= LVL_0;
      walker_hold <= 1'b0;
      pending     <= '0;
      drain_start <= '0;
      drain_list  <= '0;
      drain_kind  <= DRAIN_EXPIRE;
    end else begin
      drain_start <= '0;

      case (state)
        // Until the first run the slot follows now_slot, so that orders armed
        // before the start are placed against a current slot.
        IDLE: begin
          if (follow_gap != '0) begin
            follow_gap <= follow_gap - 3'd1;
          end
          if (run) begin
            state <= SELECT;
          end else if (settled) begin
            if (rebase) begin
              rebase     <= 1'b0;
              list_level <= LVL_2;
            end
            walker_hold <= 1'b0;
            follow_gap  <= '1;
          end else if (!walker_hold && follow_gap == '0 && ((wheel_empty && behind) || rebase)) begin
            walker_hold <= 1'b1;
          end
        end

        SELECT: begin
          drain_kind <= list_level != LVL_0;
          case (list_level)
            LVL_0:   drain_list <= {LVL_0, walker_slot[7:0]};
            LVL_1:   drain_list <= {LVL_1, 2'b00, walker_slot[13:8]};
            default: drain_list <= {LVL_2, 2'b00, walker_slot[19:14]};
          endcase
          state <= START;
        end

        // A list is drained at once when it shows bits, and declared empty
        // only under a settled hold.
        START: begin
          if (rebase) begin
            if (settled) begin
              list_level <= LVL_2;
              rebase     <= 1'b0;
              state      <= SELECT;
            end else begin
              walker_hold <= 1'b1;
            end
          end else if (level0_waiting) begin
            walker_hold <= 1'b0;
          end else if (list_nonempty & (settled | ~walker_hold)) begin
            walker_hold <= 1'b0;
            drain_start <= list_bits;
            pending     <= list_bits;
            state       <= DRAIN;
          end else if (settled) begin
            case (list_level)
              LVL_0: begin
                state <= MOVE;
              end
              LVL_1: begin
                list_level <= LVL_0;
                state      <= SELECT;
              end
              default: begin
                list_level <= LVL_1;
                state      <= SELECT;
              end
            endcase
          end else begin
            walker_hold <= 1'b1;
          end
        end

        DRAIN: begin
          pending <= pending & ~drain_done;
          if (~|(pending & ~drain_done)) begin
            walker_hold <= 1'b1;
            state       <= START;
          end
        end

        // The search result is two cycles old. That is safe because a settled
        // hold keeps the bitmaps still for two cycles and the slot has not
        // moved since the last SELECT. The hold stays up through the move and
        // any cascade checks, so empty periods pass without settling again.
        MOVE: begin
          if (crossing & (&walker_slot[13:8])) begin
            list_level <= LVL_2;
          end else if (crossing) begin
            list_level <= LVL_1;
          end else begin
            list_level <= LVL_0;
          end
          state <= SELECT;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A change in this cycle outlasts a rebase that ends in it.
      if (shift_seen != slot_shift) begin
        rebase <= 1'b1;
      end
    end
  end

endmodule
