// Exchange time count register, tick, slot number and arrival stamp.
module gts_time
  import gts_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        tc_time,
  input  logic [4:0]         slot_shift,
  output logic [TICK_W-1:0]  now_tick,
  output logic [TICK_W-1:0]  now_slot,
  output logic [STAMP_W-1:0] stamp_now,
  output logic               time_error
);

  // INPUT REGISTER
  logic [63:0] time_now;
  logic [63:0] time_last;

  always_ff @(posedge clk) begin
    time_now  <= tc_time;
    time_last <= time_now;
  end

  assign now_tick = time_now[TICK_W-1:0];

  // SLOT NUMBER
  // Bit 47 of the tick stays in place and only the bits below it are
  // shifted, so that slot numbers of every width compare by the sign of
  // their 48-bit difference across a wrap of the tick.
  always_ff @(posedge clk) begin
    now_slot <= {now_tick[TICK_W-1], now_tick[TICK_W-2:0] >> slot_shift};
  end

  // ARRIVAL STAMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_now <= '0;
    end else begin
      stamp_now <= stamp_now + 1'b1;
    end
  end

  // BACKWARD STEP CHECK
  // Both compared samples must have been taken after reset, because the
  // count may not be running while the core is held in reset.
  logic [1:0] sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '0;
    end else begin
      sampled <= {sampled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_error <= 1'b0;
    end else if (sampled[1] && time_now < time_last) begin
      time_error <= 1'b1;
    end
  end

endmodule
