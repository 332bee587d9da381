`timescale 1ns/1ps

// Shift simulation of the eight scan chains of the final netlist.
module gts_scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 256;
  localparam real PERIOD_NS    = 10.0;   // shift mode, both clocks

  // CLOCKS
  // Both clocks run in phase, as the tester drives them. Every chain holds
  // flops of one clock only, so their relative phase does not matter.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    pclk = ~pclk;
  end

  // DUT PORTS
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        prs0_ready;
  logic        prs1_ready;
  logic        me_fill_ready;
  logic        me_trig_ready;
  logic        exp_valid;
  logic [95:0] exp_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Functional inputs are held at rest. With test_mode at 1 the resets reach
  // the flops directly, so they are held released.
  bletilla_gts dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .prs0_valid    (1'b0),
    .prs0_ready    (prs0_ready),
    .prs0_data     (96'd0),
    .prs1_valid    (1'b0),
    .prs1_ready    (prs1_ready),
    .prs1_data     (96'd0),
    .me_fill_valid (1'b0),
    .me_fill_ready (me_fill_ready),
    .me_fill_data  (64'd0),
    .me_trig_valid (1'b0),
    .me_trig_ready (me_trig_ready),
    .me_trig_data  (64'd0),
    .me_mkt_state  (3'd0),
    .exp_valid     (exp_valid),
    .exp_data      (exp_data),
    .exp_credit    (1'b0),
    .tc_time       (64'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;

  // PATTERNS
  logic [PATTERN_BITS-1:0] patterns [CHAINS];
  logic [31:0] seed = 32'h1f2e_3d4c;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int cycles;
    int failures;
    string figures;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length) || length <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $fatal(1);
      end
      lengths[i] = length;
      longest = lengths[i] > longest ? lengths[i] : longest;
      for (int b = 0; b < PATTERN_BITS; b++) begin
        seed = next_random(seed);
        patterns[i][b] = seed[0];
      end
      matched[i] = 0;
      mismatched[i] = 0;
      first_miss[i] = -1;
    end

    // Each pattern enters from cycle 0. Its bit b leaves a chain of length L
    // after L edges, inverted once for every SDFH stage.
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = cycle < PATTERN_BITS ? patterns[i][cycle] : 1'b0;
      #(PERIOD_NS / 2.0 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        int bit_index;
        bit_index = cycle - lengths[i];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (scan_out[i] === (patterns[i][bit_index] ^ lengths[i][0])) begin
            matched[i]++;
          end else begin
            mismatched[i]++;
            if (first_miss[i] < 0)
              first_miss[i] = cycle;
          end
        end
      end
      #(PERIOD_NS / 2.0 + 1.0);
    end

    failures = 0;
    figures = "";
    for (int i = 0; i < CHAINS; i++) begin
      if (i > 0)
        figures = {figures, " "};
      figures = {figures, $sformatf("%0d", lengths[i])};
      if (matched[i] != PATTERN_BITS) begin
        failures++;
        $display("SCAN: chain %0d of %0d flops, %0d of %0d bits wrong at scan_out, first at cycle %0d",
                 i, lengths[i], mismatched[i], PATTERN_BITS, first_miss[i]);
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift (lengths %s)", failures, CHAINS, figures);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains shift %0d-bit patterns (lengths %s)", CHAINS, PATTERN_BITS, figures);
    $finish;
  end

endmodule
