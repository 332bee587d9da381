// Port register, field decode and head buffer of one command or notice channel.
module gts_ingress
  import gts_pkg::*;
#(
  parameter int KIND   = 0,    // 0 parser, 1 fill, 2 trigger
  parameter int DATA_W = 96,
  parameter int REPEAT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,           // reset stage beside the port
  input  logic               core_ready,
  input  logic               test_en,
  input  logic [STAMP_W-1:0] stamp_now,

  // PORT
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [DATA_W-1:0]  in_data,

  // HEAD
  output logic               head_valid,
  output event_t             head,
  input  logic               head_take,
  output logic               reject,

  // WAITING BEHIND THE HEAD
  output logic [1:0]                wait_valid,   // skid entry, port register
  output logic [1:0][HANDLE_W-1:0]  wait_handle,

  // SESSION CLOSE
  input  logic [STAMP_W-1:0] close_stamp,
  output logic               place_before      // an arm or modify accepted before close_stamp waits here
);

  logic accept;
  logic ready_q;

  assign accept = in_valid & ready_q;

  // The port reset clears asynchronously, so ready falls with it rather than
  // at the first clk edge in reset.
  assign in_ready = ready_q & port_rst_n;

  // DECODE SOURCE
  // Without the repeater the port data is decoded before the head buffer.
  // With it, the port register sits at the edge and is decoded in the next cycle.
  logic               source_valid;
  logic [DATA_W-1:0]  source_data;
  logic [STAMP_W-1:0] source_stamp;
  logic               port_valid;
  logic               port_drain;

  if (REPEAT != 0) begin : g_repeat
    logic               port_clock;
    logic [DATA_W-1:0]  port_data;
    logic [STAMP_W-1:0] port_stamp;

    gts_clock_gate u_port_gate (
      .clk     (clk),
      .enable  (accept),
      .test_en (test_en),
      .gclk    (port_clock)
    );

    always_ff @(posedge port_clock) begin
      port_data  <= in_data;
      port_stamp <= stamp_now;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= accept | (port_valid & !port_drain);
      end
    end

    assign source_valid = port_valid;
    assign source_data  = port_data;
    assign source_stamp = port_stamp;

    // A rejected command is shown too, for the one cycle before it drains.
    assign wait_valid[1] = port_valid;

    if (KIND == 0) begin : g_port_parser
      assign wait_handle[1] = port_data[92:82];
    end else begin : g_port_notice
      assign wait_handle[1] = port_data[58:48];
    end
  end else begin : g_direct
    assign port_valid   = 1'b0;
    assign source_valid = accept;
    assign source_data  = in_data;
    assign source_stamp = stamp_now;

    assign wait_valid[1]  = 1'b0;
    assign wait_handle[1] = '0;
  end

  // FIELD DECODE
  logic   bad;
  event_t decoded;

  if (KIND == 0) begin : g_parser
    logic [2:0] opcode;

    assign opcode  = source_data[95:93];
    assign bad     = (opcode == 3'd0) | (opcode[2] == 1'b1) | (|source_data[77:48]);
    assign decoded = '{opcode,
                       source_data[92:82],
                       source_data[81:79],
                       source_data[78],
                       1'b0,
                       source_data[47:0],
                       source_stamp};
  end else begin : g_notice
    logic [2:0] opcode;

    assign opcode  = (KIND == 1) ? OP_FILL : OP_TRIGGER;
    assign bad     = source_data[63];
    assign decoded = '{opcode,
                       source_data[58:48],
                       source_data[61:59],
                       1'b0,
                       source_data[62],
                       source_data[47:0],
                       source_stamp};
  end

  // HEAD BUFFER
  // Two entries, the head and a skid entry behind it.
  logic   skid_valid;
  event_t skid;
  logic   pop;
  logic   push;
  logic   room;
  logic   head_load;
  logic   skid_load;
  logic   head_clock;
  logic   skid_clock;
  logic   arrive;

  assign pop    = head_valid & head_take;
  assign room   = !skid_valid | pop;
  assign arrive = source_valid & room;
  assign push   = arrive & !bad;

  // The enables leave out the field checks to keep the decode off the clock
  // gate path. A rejected command only lands in an entry that stays empty.
  assign head_load = skid_valid ? pop : (arrive & (pop | !head_valid));
  assign skid_load = arrive & (skid_valid | (head_valid & !pop));

  assign port_drain = port_valid & (bad | room);

  gts_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (test_en),
    .gclk    (head_clock)
  );

  gts_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= skid_valid ? skid : decoded;
  end

  always_ff @(posedge skid_clock) begin
    skid <= decoded;
  end

  assign wait_valid[0]  = skid_valid;
  assign wait_handle[0] = skid.handle;

  // WAITING PLACEMENTS
  // Stamps are compared by the sign of their 16-bit difference.
  function automatic logic older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  function automatic logic before_close(input event_t e);
    return ((e.op == OP_ARM) | (e.op == OP_MODIFY)) & older(e.stamp, close_stamp);
  endfunction

  if (KIND == 0) begin : g_place_before
    assign place_before = (head_valid & before_close(head)) | (skid_valid & before_close(skid));
  end else begin : g_no_place
    assign place_before = 1'b0;
  end

  // FLOW CONTROL
  // Ready is set only while every transfer it admits has a place to go,
  // counting the port register when there is one.
  logic head_valid_next;
  logic skid_valid_next;
  logic port_valid_next;
  logic full_next;

  assign head_valid_next = skid_valid | push | (head_valid & !pop);
  assign skid_valid_next = skid_valid ? (!pop | push) : (push & head_valid & !pop);
  assign port_valid_next = (REPEAT != 0) & (accept | (port_valid & !port_drain));
  assign full_next       = (REPEAT != 0) ? (port_valid_next & skid_valid_next) : skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
      reject     <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= core_ready & !full_next;
      reject     <= source_valid & bad;
    end
  end

endmodule
