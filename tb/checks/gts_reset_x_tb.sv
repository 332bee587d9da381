`timescale 1ns/1ps

// Four-state check that no control output of the block is unknown after reset.
module gts_reset_x_tb;

  localparam real CLK_HALF_NS   = 0.625;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real DRIVE_NS      = 0.1;
  localparam real RESET_FALL_NS = 0.01;
  localparam int  READY_LIMIT   = 2000;   // clk cycles from the release to ready
  localparam int  EXPIRY_LIMIT  = 3000;   // clk cycles from the arms to the last expiry
  localparam int  ORDERS        = 4;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  // The first pclk edge can come before or after the core leaves reset.
  real pclk_rise_ns = 6.0;

  initial begin
    void'($value$plusargs("pclk_rise_ns=%f", pclk_rise_ns));
    #(pclk_rise_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // DUT PORTS
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        prs0_valid = 1'b0;
  logic        prs0_ready;
  logic [95:0] prs0_data = '0;
  logic        prs1_valid = 1'b0;
  logic        prs1_ready;
  logic [95:0] prs1_data = '0;
  logic        me_fill_valid = 1'b0;
  logic        me_fill_ready;
  logic [63:0] me_fill_data = '0;
  logic        me_trig_valid = 1'b0;
  logic        me_trig_ready;
  logic [63:0] me_trig_data = '0;
  logic [2:0]  me_mkt_state = 3'd2;        // open
  logic        exp_valid;
  logic [95:0] exp_data;
  logic        exp_credit = 1'b0;
  logic [63:0] tc_time = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bletilla_gts dut (.*);

  always @(posedge clk) tc_time <= #(DRIVE_NS) tc_time + 64'd1;

  // CONTROL OUTPUTS
  // Ready, valid and the APB response are judged. Data outputs are left out,
  // because they may be unknown while their valid is low.
  localparam int CORE_OUTPUTS = 5;
  localparam int APB_OUTPUTS  = 2;
  string core_names [CORE_OUTPUTS] = '{"prs0_ready", "prs1_ready", "me_fill_ready", "me_trig_ready", "exp_valid"};
  string apb_names  [APB_OUTPUTS]  = '{"apb_pready", "apb_pslverr"};

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [APB_OUTPUTS-1:0]  apb_outputs;
  assign core_outputs = {exp_valid, me_trig_ready, me_fill_ready, prs1_ready, prs0_ready};
  assign apb_outputs  = {apb_pslverr, apb_pready};

  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  int expiries = 0;

  task automatic report_unknown(string name, logic value, string clock_name);
    unknown_samples++;
    if (unknown_samples <= 10)
      $display("XSTATE: %s is %b at %0.3f ns (%s)", name, value, $realtime, clock_name);
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++)
        if ($isunknown(core_outputs[i]))
          report_unknown(core_names[i], core_outputs[i], "clk");
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      for (int i = 0; i < APB_OUTPUTS; i++)
        if ($isunknown(apb_outputs[i]))
          report_unknown(apb_names[i], apb_outputs[i], "pclk");
    end
  end

  always @(posedge clk) begin
    if (core_checking && exp_valid === 1'b1)
      expiries++;
  end

  // Every message gets its credit back two cycles later.
  logic [1:0] credit_delay = '0;
  always @(posedge clk) begin
    credit_delay <= {credit_delay[0], exp_valid === 1'b1};
    exp_credit <= #(DRIVE_NS) credit_delay[1];
  end

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data);
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // PARSER ARMS
  function automatic logic [95:0] arm_command(logic [10:0] handle, logic [47:0] tick);
    return {3'd1, handle, 3'd0, 1'b0, 30'd0, tick};
  endfunction

  task automatic send_arm(int channel, logic [10:0] handle, logic [47:0] tick);
    @(posedge clk);
    #(DRIVE_NS);
    if (channel == 0) begin
      prs0_valid = 1'b1;
      prs0_data = arm_command(handle, tick);
      do @(posedge clk); while (prs0_ready !== 1'b1);
      #(DRIVE_NS);
      prs0_valid = 1'b0;
    end else begin
      prs1_valid = 1'b1;
      prs1_data = arm_command(handle, tick);
      do @(posedge clk); while (prs1_ready !== 1'b1);
      #(DRIVE_NS);
      prs1_valid = 1'b0;
    end
  endtask

  // VERDICT
  // Unknown outputs come first. A run that stops short of ready or of the
  // expiries has not covered the outputs, so it fails too.
  task automatic conclude(string shortfall);
    if (unknown_samples > 0) begin
      $display("XSTATE FAIL: %0d unknown samples of the control outputs after reset", unknown_samples);
      $fatal(1);
    end
    if (shortfall != "") begin
      $display("XSTATE FAIL: outputs known, but %s", shortfall);
      $fatal(1);
    end
    $display("XSTATE PASS: 0 unknown samples of %0d control outputs (%0d clk and %0d pclk samples after reset, %0d expiries)",
             CORE_OUTPUTS + APB_OUTPUTS, core_samples, apb_samples, expiries);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int waited;

    // Both resets fall just after power-up, so that their asynchronous
    // clears see an edge, and are held for their minimum of two cycles.
    #(RESET_FALL_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(2.0 * 2.0 * CLK_HALF_NS);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        #(2.0 * 2.0 * PCLK_HALF_NS);
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
    join

    waited = 0;
    while (!(prs0_ready === 1'b1 && prs1_ready === 1'b1 && me_fill_ready === 1'b1 && me_trig_ready === 1'b1)
           && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_LIMIT)
      conclude($sformatf("ready did not rise within %0d clk cycles of the release", READY_LIMIT));

    // Short slots and a full bucket, so that the orders leave soon.
    apb_access(1'b1, 12'h004, 32'd4);
    apb_access(1'b1, 12'h008, 32'h0100);
    apb_access(1'b1, 12'h000, 32'd1);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b0, 12'h0fc, 32'd0);

    for (int order = 0; order < ORDERS; order++)
      send_arm(order % 2, 11'(order * 3 + 1), tc_time[47:0] + 48'd64);

    waited = 0;
    while (expiries < ORDERS && waited < EXPIRY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    apb_access(1'b0, 12'h014, 32'd0);

    if (expiries < ORDERS)
      conclude($sformatf("%0d of %0d expiries left, so the run did not reach the expiry channel", expiries, ORDERS));
    conclude("");
  end

endmodule
