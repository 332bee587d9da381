`ifdef GTS_DEPTH_SWEEP
  `define GTS_DUT_PARAMETERS #(.LOCK_DEPTH(LOCK_DEPTH))
`else
  `define GTS_DUT_PARAMETERS
`endif

module bletilla_gts_tb;
  import gts_pkg::*;
  import gts_ref_model::*;
  import gts_bench_pkg::*;

  parameter int LOCK_DEPTH = 32;   // bound for LOCK_PEAK, passed on only in the depth sweep

  localparam real DRIVE_NS       = 0.10;   // inputs change this long after the clk edge
  localparam real SAMPLE_NS      = 0.10;   // outputs are read this long after the inputs
  localparam real APB_DRIVE_NS   = 0.50;
  localparam real APB_SAMPLE_NS  = 0.50;
  localparam real PCLK_HALF_NS   = 5.001;  // slow drift against clk
  localparam real PCLK_PHASE_NS  = 3.37;
  localparam real WATCHDOG_NS    = 200_000.0;
  localparam int  CLEAR_CYCLES   = 256;

  // CLOCKS
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clk_stopped = 1'b0;    // a stopped clock finishes its high phase and rests low
  bit   pclk_stopped = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_HALF_NS);
      if (!pclk_stopped || pclk)
        pclk = ~pclk;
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
  logic [2:0]  me_mkt_state = MKT_OPEN;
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

  bletilla_gts `GTS_DUT_PARAMETERS dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .prs0_valid    (prs0_valid),
    .prs0_ready    (prs0_ready),
    .prs0_data     (prs0_data),
    .prs1_valid    (prs1_valid),
    .prs1_ready    (prs1_ready),
    .prs1_data     (prs1_data),
    .me_fill_valid (me_fill_valid),
    .me_fill_ready (me_fill_ready),
    .me_fill_data  (me_fill_data),
    .me_trig_valid (me_trig_valid),
    .me_trig_ready (me_trig_ready),
    .me_trig_data  (me_trig_data),
    .me_mkt_state  (me_mkt_state),
    .exp_valid     (exp_valid),
    .exp_data      (exp_data),
    .exp_credit    (exp_credit),
    .tc_time       (tc_time),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  gts_model    model;
  bench_random rng;
  string       test_name = "workload";
  bit [63:0]   run_seed;
  bit          seed_given = 1'b0;
  longint      cycle = 0;
  longint      bench_errors = 0;

  // time count
  bit [47:0]   now_tick = '0;
  bit [15:0]   time_high = '0;
  bit [47:0]   time_step = '0;
  int          time_every = 0;
  int          time_phase = 0;

  // market
  bit [2:0]    market = MKT_OPEN;
  bit [2:0]    market_driven = MKT_OPEN;

  // channels
  bit          offer_valid[4];
  bit [95:0]   offer_data[4];
  bit [95:0]   queued[4][$];
  longint      accepted_count[4];
  longint      last_accept[4];
  longint      offered_cycles[4];
  bit          auto_on[4];
  bit          record_accepts = 1'b0;
  longint      accept_cycles[$];

  // generator
  int          gen_arm_pct;
  int          gen_modify_pct;
  int          gen_keep_pct;          // share of modifies that keep their level 0 slot
  int          gen_full_pct;
  int          gen_disarm_pct;
  int          gen_session_pct;
  int          gen_offer_pct;
  bit          gen_paced;             // offer at offer_rate and deal the parser mix in a fixed order
  real         offer_rate;
  real         offer_owed[4];
  real         offer_cap;             // most commands a paced channel may owe
  int          mix_step[2];
  int          gen_min_delay;
  int          gen_max_delay;
  int          gen_quiet;
  int          gen_banks;             // bank of a new offer: BANKS_ANY, BANKS_NEXT or BANKS_TURN
  int          spread_bank;
  int          last_bank[4];
  longint      busy_until[ORDERS];
  bit [2:0]    gen_used[ORDERS];

  // expiry receiver
  int          credit_mode;
  int          credit_every;
  longint      credit_due[$];         // cycles of the lagged credits still owed
  int          credit_release = 0;
  int          owed_credits = 0;
  int          block_credits = EXP_CREDITS;
  int          extra_credits = 0;     // credits returned beyond the messages received
  int          excess_credits = 0;
  bit [31:0]   rx_seq = '0;
  longint      msg_count = 0;
  longint      last_msg_cycle = 0;
  longint      last_time_msg_cycle = 0;
  longint      expired_log[$];      // messages since rst_n, by cycle
  bit          record_messages = 1'b0;
  longint      msg_cycles[$];
  int          msg_handles[$];
  bit [47:0]   msg_ticks[$];
  bit [95:0]   msg_words[$];

  // resets
  bit          judge = 1'b0;
  bit          core_in_reset = 1'b1;
  longint      quiet_until = 0;
  longint      ready_cycle = 0;
  longint      first_ready[4];
  bit          pulse_done = 1'b1;
  longint      reset_seen_cycle = 0;
  longint      release_cycle = 0;
  bit          apb_held = 1'b0;       // the last access waited through presetn
  realtime     presetn_rise_time = 0;
  realtime     ready_time = 0;
  realtime     edge_time = 0;
  realtime     reset_fall_time = 0;
  bit          trace = 1'b0;

  bit          load_on = 1'b0;       // background load of the race run, read by a forked loop
  event        apb_access_phase;

  function void error(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CYCLE PROCESS
  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge presetn)
    presetn_rise_time = $realtime;

  // Readies and exp_valid before the first clk edge, with rst_n low since
  // power-up. Only a run that starts the flops at random values
  // (+verilator+rand+reset+2) can find one high.
  bit [4:0] powerup_outputs = '0;

  initial begin
    #(0.3);
    powerup_outputs = {exp_valid === 1'b1, me_trig_ready === 1'b1, me_fill_ready === 1'b1, prs1_ready === 1'b1,
                       prs0_ready === 1'b1};
  end

  always begin
    @(posedge clk);
    edge_time = $realtime;
    #(DRIVE_NS);
    cycle = cycle + 1;
    step_time();
    tc_time = {time_high, now_tick};
    if (model != null)
      model.record_cycle(cycle, tc_time);
    expired_log.push_back(model != null ? model.expired : 0);
    drive_market();
    drive_channels();
    drive_credit();
    if (model != null) begin
      model.record_market(market_driven == MKT_HALT);
      model.record_channel(channel_blocked(), market_driven == MKT_AUCTION);
      if (now_tick - last_tick >= (48'd1 << model.slot_shift) && model.live_count() == 0)
        model.walker_catches_up(now_tick, cycle);
    end
    last_tick = now_tick;
    #(SAMPLE_NS);
    sample_resets();
    sample_channels();
    sample_expiry();
  end

  // CHANNEL STATE FOR THE LATENESS BOUND
  // The bench follows RUN, TOKEN_RATE and TOKEN_DEPTH from its own writes. A
  // value that lets expiries go sooner is taken CONFIG_LAG cycles after the
  // write, and one that holds them back at once, so the cycles counted as
  // blocked are never fewer than the block's.
  localparam int CONFIG_LAG = 96;

  bit [47:0]   last_tick = '0;
  bit          ctrl_run = 1'b0;
  longint      run_from = 0;
  int          rate_now = RESET_TOKEN_RATE;
  int          rate_next = RESET_TOKEN_RATE;
  longint      rate_from = 0;
  int          depth_now = RESET_TOKEN_DEPTH;
  int          depth_next = RESET_TOKEN_DEPTH;
  longint      depth_from = 0;
  int          bucket = 0;

  function void config_written(bit [11:0] address, bit [31:0] data);
    case (address)
      REG_CTRL: begin
        if (data[0] && !ctrl_run)
          run_from = cycle + CONFIG_LAG;
        ctrl_run = data[0];
      end
      REG_TOKEN_RATE: begin
        rate_next = int'(data[15:0]);
        rate_from = cycle + CONFIG_LAG;
        if (rate_next < rate_now)
          rate_now = rate_next;
      end
      REG_TOKEN_DEPTH: begin
        depth_next = int'(data[7:0]);
        depth_from = cycle + CONFIG_LAG;
        if (depth_next < depth_now)
          depth_now = depth_next;
      end
      default: ;
    endcase
  endfunction

  always @(negedge presetn) begin
    ctrl_run = 1'b0;
    config_written(REG_TOKEN_RATE, RESET_TOKEN_RATE);
    config_written(REG_TOKEN_DEPTH, RESET_TOKEN_DEPTH);
  end

  // Fewer than two tokens in the bench's bucket counts as none, because the
  // block's bucket may trail it by a reserved token.
  function bit channel_blocked();
    if (cycle >= rate_from)
      rate_now = rate_next;
    if (cycle >= depth_from)
      depth_now = depth_next;
    if (core_in_reset)
      bucket = 0;
    else
      bucket = bucket + rate_now > depth_now * 256 ? depth_now * 256 : bucket + rate_now;
    return !ctrl_run || cycle < run_from || market_driven == MKT_HALT || block_credits <= 0 || bucket < 512;
  endfunction

  function void step_time();
    if (time_every <= 0)
      return;
    time_phase++;
    if (time_phase >= time_every) begin
      time_phase = 0;
      {time_high, now_tick} = {time_high, now_tick} + 64'(time_step);
    end
  endfunction

  function void drive_market();
    if (market == MKT_CLOSED && market_driven != MKT_CLOSED && model != null)
      model.close(cycle);
    market_driven = market;
    me_mkt_state = market;
  endfunction

  function void drive_channels();
    for (int ch = 0; ch < 4; ch++) begin
      // a paced channel catches up after a stall, by at most offer_cap commands
      if (auto_on[ch] && gen_paced && offer_owed[ch] < offer_cap)
        offer_owed[ch] = offer_owed[ch] + offer_rate;
      if (!offer_valid[ch]) begin
        if (queued[ch].size() > 0) begin
          offer_data[ch] = queued[ch].pop_front();
          offer_valid[ch] = 1'b1;
        end else if (auto_on[ch] && !gen_paced) begin
          make_offer(ch);
        end else if (auto_on[ch] && offer_owed[ch] >= 1.0) begin
          make_offer(ch);
          if (offer_valid[ch])
            offer_owed[ch] = offer_owed[ch] - 1.0;
        end
      end
    end
    prs0_valid = offer_valid[CH_PRS0];
    prs1_valid = offer_valid[CH_PRS1];
    me_fill_valid = offer_valid[CH_FILL];
    me_trig_valid = offer_valid[CH_TRIG];
    if (offer_valid[CH_PRS0])
      prs0_data = offer_data[CH_PRS0];
    if (offer_valid[CH_PRS1])
      prs1_data = offer_data[CH_PRS1];
    if (offer_valid[CH_FILL])
      me_fill_data = offer_data[CH_FILL][63:0];
    if (offer_valid[CH_TRIG])
      me_trig_data = offer_data[CH_TRIG][63:0];
  endfunction

  function void drive_credit();
    exp_credit = 1'b0;
    if (extra_credits > 0 && !core_in_reset) begin
      exp_credit = 1'b1;
      extra_credits--;
      return;
    end
    if (core_in_reset || owed_credits == 0)
      return;
    case (credit_mode)
      CREDIT_PROMPT: exp_credit = 1'b1;
      CREDIT_HOLD:   exp_credit = credit_release > 0;
      CREDIT_LAGGED: exp_credit = lagged_credit_due();
      default:       exp_credit = cycle % credit_every == 0;
    endcase
    if (exp_credit) begin
      owed_credits--;
      if (credit_mode == CREDIT_HOLD)
        credit_release--;
    end
  endfunction

  // The port takes one credit a cycle, so a credit due with another waits.
  function bit lagged_credit_due();
    foreach (credit_due[i])
      if (credit_due[i] <= cycle) begin
        credit_due.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function void sample_resets();
    if (!rst_n) begin
      if (!core_in_reset || !judge) begin
        core_in_reset = 1'b1;
        reset_seen_cycle = cycle;
        if (model != null)
          model.reset_core();
        block_credits = EXP_CREDITS;
        owed_credits = 0;
        credit_release = 0;
        credit_due.delete();
        rx_seq = '0;
      end
      judge = 1'b1;
      quiet_until = cycle + CLEAR_CYCLES;
    end else if (core_in_reset && judge) begin
      core_in_reset = 1'b0;
      release_cycle = cycle;
      // In test mode the clear starts at the release itself, with no
      // synchronizer cycles ahead of it, so ready may rise CLEAR_CYCLES later.
      quiet_until = cycle + CLEAR_CYCLES - (test_mode ? 1 : 0);
      ready_cycle = 0;
      for (int ch = 0; ch < 4; ch++)
        first_ready[ch] = 0;
      if (model != null)
        model.core_ready(cycle);
    end
    for (int ch = 0; ch < 4; ch++)
      if (judge && !core_in_reset && first_ready[ch] == 0 && ready_of(ch))
        first_ready[ch] = cycle;
    if (judge && !core_in_reset && ready_cycle == 0
        && prs0_ready && prs1_ready && me_fill_ready && me_trig_ready) begin
      ready_cycle = cycle;
      ready_time = $realtime;
    end
  endfunction

  // Flops take rst_n at the first clk edge after it falls, so the check starts there.
  function bit in_reset_window();
    if (!judge)
      return 0;
    if (core_in_reset)
      return reset_fall_time < edge_time;
    return cycle <= quiet_until;
  endfunction

  function bit ready_of(int ch);
    case (ch)
      CH_PRS0: return prs0_ready === 1'b1;
      CH_PRS1: return prs1_ready === 1'b1;
      CH_FILL: return me_fill_ready === 1'b1;
      default: return me_trig_ready === 1'b1;
    endcase
  endfunction

  function int handle_of(int ch, bit [95:0] data);
    return ch <= CH_PRS1 ? int'(data[92:82]) : int'(data[58:48]);
  endfunction

  function void sample_channels();
    for (int ch = 0; ch < 4; ch++) begin
      bit ready;
      ready = ready_of(ch);
      if (!judge)
        continue;
      if (ready && in_reset_window()) begin
        error($sformatf("channel %0d is ready %0d cycles after rst_n, during reset or the state clear",
                        ch, cycle - reset_seen_cycle));
        continue;
      end
      if (core_in_reset)
        continue;
      if (offer_valid[ch])
        offered_cycles[ch]++;
      if (offer_valid[ch] && ready) begin
        int h;
        h = handle_of(ch, offer_data[ch]);
        if (trace)
          $display("TRACE %0d accept ch %0d %s gen %0d handle %0d value 0x%0h", cycle, ch,
                   ch <= CH_PRS1 ? $sformatf("op %0d", offer_data[ch][95:93]) : $sformatf("kind %0d", offer_data[ch][63:62]),
                   ch <= CH_PRS1 ? offer_data[ch][81:79] : offer_data[ch][61:59], h, offer_data[ch][47:0]);
        model.accept(ch, offer_data[ch], cycle);
        accepted_count[ch]++;
        last_accept[ch] = cycle;
        if (record_accepts)
          accept_cycles.push_back(cycle);
        busy_until[h] = cycle + gen_quiet;
        offer_valid[ch] = 1'b0;
      end
    end
  endfunction

  function void sample_expiry();
    if (judge && exp_valid === 1'b1) begin
      if (in_reset_window())
        error("expiry message during reset or the state clear");
      else if (!core_in_reset)
        receive(exp_data);
    end
    if (exp_credit && !core_in_reset) begin
      if (block_credits < EXP_CREDITS)
        block_credits++;
      else
        excess_credits++;
      model.credit_returned(cycle);
    end
  endfunction

  function void receive(bit [95:0] data);
    if (block_credits <= 0)
      error($sformatf("expiry seq %0d sent without a credit", data[95:64]));
    else
      block_credits--;
    if (data[95:64] != rx_seq)
      error($sformatf("expiry sequence number %0d, expected %0d", data[95:64], rx_seq));
    rx_seq = data[95:64] + 32'd1;
    bucket = bucket > 256 ? bucket - 256 : 0;
    void'(model.expiry(cycle, data));
    if (trace)
      $display("TRACE %0d expiry seq %0d handle %0d gen %0d %s trig %0d tick 0x%0h at tick 0x%0h late %0d", cycle,
               data[95:64], data[63:53], data[52:50], data[49] ? "session" : "time", data[48], data[47:0], now_tick,
               model.last_lateness);
    owed_credits++;
    if (credit_mode == CREDIT_LAGGED)
      credit_due.push_back(cycle + longint'(rng.between(1, 3)));
    msg_count++;
    last_msg_cycle = cycle;
    if (!data[49])
      last_time_msg_cycle = cycle;
    if (record_messages) begin
      msg_cycles.push_back(cycle);
      msg_handles.push_back(int'(data[63:53]));
      msg_ticks.push_back(now_tick);
      msg_words.push_back(data);
    end
  endfunction

  // TRAFFIC GENERATOR
  function bit pick(int want, output int h);
    for (int i = 0; i < 24; i++) begin
      int c;
      bit live;
      c = gen_banks == BANKS_ANY ? rng.below(ORDERS) : rng.below(ORDERS / BANKS) * BANKS + spread_bank;
      if (busy_until[c] >= cycle)
        continue;
      live = model.is_live(c);
      if (want == 0 && !live) begin
        h = c;
        return 1;
      end
      if (want == 1 && live && !model.current[c].session) begin
        h = c;
        return 1;
      end
      if (want == 2 && live) begin
        h = c;
        return 1;
      end
    end
    // a bank with no order to take would stop every channel
    if (gen_banks == BANKS_TURN)
      spread_bank = (spread_bank + 1) % BANKS;
    return 0;
  endfunction

  function void make_offer(int ch);
    int h;
    bit [95:0] data;
    if (!rng.chance(gen_offer_pct))
      return;
    if (gen_banks == BANKS_NEXT)
      spread_bank = (last_bank[ch] + 1 + rng.below(BANKS - 1)) % BANKS;
    if (gen_banks == BANKS_APART) begin
      int free_banks[$];
      for (int bank = 0; bank < BANKS; bank++) begin
        bit taken;
        taken = bank == last_bank[ch];
        for (int other = 0; other < 4; other++)
          taken |= other != ch && offer_valid[other] && handle_of(other, offer_data[other]) % BANKS == bank;
        if (!taken)
          free_banks.push_back(bank);
      end
      spread_bank = free_banks[rng.below(free_banks.size())];
    end
    if (ch <= CH_PRS1) begin
      int roll;
      roll = gen_paced ? mix_step[ch] * 10 + 5 : rng.below(100);
      if (roll < gen_arm_pct) begin
        bit session;
        if (!pick(0, h))
          return;
        session = rng.chance(gen_session_pct);
        gen_used[h] = gen_used[h] + 3'd1;
        data = parser_word(OP_ARM, h, gen_used[h], session, now_tick + 48'(rng.between(gen_min_delay, gen_max_delay)));
      end else if (roll < gen_arm_pct + gen_modify_pct) begin
        bit [47:0] tick;
        if (!pick(1, h))
          return;
        tick = now_tick + 48'(rng.between(gen_min_delay, gen_max_delay));
        if (rng.chance(gen_keep_pct)) begin
          bit [47:0] width;
          width = 48'd1 << model.slot_shift;
          tick = (model.current[h].tick & ~(width - 48'd1)) + 48'(rng.below(int'(width)));
        end
        data = parser_word(OP_MODIFY, h, model.current[h].gen, 1'b0, tick);
      end else begin
        if (!pick(2, h))
          return;
        data = parser_word(OP_CANCEL, h, model.current[h].gen, 1'b0, '0);
      end
    end else begin
      if (!pick(2, h))
        return;
      if (ch == CH_FILL)
        data = notice_word({1'b0, rng.chance(gen_full_pct)}, model.current[h].gen, h, '0);
      else
        data = notice_word({1'b0, rng.chance(gen_disarm_pct)}, model.current[h].gen, h, '0);
    end
    busy_until[h] = 64'h7fff_ffff_ffff_ffff;
    offer_data[ch] = data;
    offer_valid[ch] = 1'b1;
    last_bank[ch] = h % BANKS;
    if (gen_banks == BANKS_TURN)
      spread_bank = (spread_bank + 1) % BANKS;
    if (ch <= CH_PRS1)
      mix_step[ch] = (mix_step[ch] + 1) % 10;
  endfunction

  // STEP HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function longint total_accepted();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  function void auto_all(bit on);
    for (int ch = 0; ch < 4; ch++)
      auto_on[ch] = on;
  endfunction

  function void set_time(bit [47:0] tick);
    now_tick = tick;
  endfunction

  function void run_time(bit [47:0] step, int every);
    time_step = step;
    time_every = every;
    time_phase = 0;
  endfunction

  task automatic wait_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 0;
      for (int ch = 0; ch < 4; ch++)
        busy |= offer_valid[ch] || queued[ch].size() > 0;
      if (!busy)
        return;
      wait_cycles(1);
      waited++;
    end
    for (int ch = 0; ch < 4; ch++)
      if (offer_valid[ch])
        error($sformatf("channel %0d has offered 0x%0h since before cycle %0d without ready (%0d more queued)", ch,
                        offer_data[ch], cycle - limit, queued[ch].size()));
  endtask

  task automatic wait_messages(longint count, int limit);
    int waited;
    waited = 0;
    while (msg_count < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (msg_count < count)
      error($sformatf("%0d expiry messages expected, %0d seen", count, msg_count));
  endtask

  task automatic wait_quiet(int gap, int limit);
    int waited;
    waited = 0;
    while (cycle - last_msg_cycle < gap && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
  endtask

  // Every order whose slot has ended, or whose session was closed, has left.
  task automatic wait_owed(bit sessions, int limit);
    int waited;
    waited = 0;
    while (model.owed(now_tick, sessions) > 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (model.owed(now_tick, sessions) > 0)
      error($sformatf("%0d due orders have not expired after %0d cycles", model.owed(now_tick, sessions), limit));
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while ((core_in_reset || ready_cycle == 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (ready_cycle == 0)
      error("ports did not become ready after reset");
  endtask

  // COMMANDS
  function bit [2:0] next_gen(int h);
    gen_used[h] = gen_used[h] + 3'd1;
    return gen_used[h];
  endfunction

  function void push(int ch, bit [95:0] data);
    queued[ch].push_back(data);
    busy_until[handle_of(ch, data)] = 64'h7fff_ffff_ffff_ffff;
  endfunction

  function void arm(int ch, int h, bit session, bit [47:0] tick);
    push(ch, parser_word(OP_ARM, h, next_gen(h), session, tick));
  endfunction

  function void modify(int ch, int h, bit session, bit [47:0] tick);
    push(ch, parser_word(OP_MODIFY, h, gen_used[h], session, tick));
  endfunction

  function void cancel(int ch, int h);
    push(ch, parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
  endfunction

  function void fill(int h, bit full, bit [47:0] match = '0);
    push(CH_FILL, notice_word({1'b0, full}, gen_used[h], h, match));
  endfunction

  function void trigger(int h, bit disarm);
    push(CH_TRIG, notice_word({1'b0, disarm}, gen_used[h], h, '0));
  endfunction

  // A handle of the bank that holds no live order and no command in flight.
  int handle_cursor = 0;
  function int take_handle(int bank);
    for (int i = 0; i < ORDERS / BANKS; i++) begin
      int h;
      handle_cursor = (handle_cursor + 1) % (ORDERS / BANKS);
      h = handle_cursor * BANKS + bank;
      if (!model.is_live(h) && model.pending[h].size() == 0 && busy_until[h] < cycle) begin
        busy_until[h] = cycle + 400;
        return h;
      end
    end
    error($sformatf("no free handle in bank %0d", bank));
    return bank;
  endfunction

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit failed);
    int waited;
    apb_held = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    -> apb_access_phase;
    #(APB_SAMPLE_NS);
    // An access that meets presetn is held until the APB side leaves reset.
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 16) begin
      @(posedge pclk);
      #(APB_DRIVE_NS + APB_SAMPLE_NS);
      if (!presetn)
        apb_held = 1'b1;
      else
        waited++;
    end
    if (waited == 16)
      error($sformatf("APB access to 0x%03h got no pready", address));
    rdata = apb_prdata;
    failed = apb_pslverr;
    if (write && !failed)
      config_written(address, wdata);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit failed;
    apb_access(1'b1, address, data, ignored, failed);
    if (failed)
      error($sformatf("APB write to 0x%03h set pslverr", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit failed;
    apb_access(1'b0, address, '0, data, failed);
    if (failed)
      error($sformatf("APB read of 0x%03h set pslverr", address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected)
      error($sformatf("%s reads 0x%0h, expected 0x%0h", name, data, expected));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic configure(bit run, int shift, int rate, int depth);
    apb_write(REG_SLOT_SHIFT, 32'(shift));
    apb_write(REG_TOKEN_RATE, 32'(rate));
    apb_write(REG_TOKEN_DEPTH, 32'(depth));
    apb_write(REG_CTRL, 32'(run));
    pclk_cycles(8);
    model.slot_shift = shift;
    wait_cycles(1);
  endtask

  // RESETS
  task automatic pulse_core_reset(real delay_ns, int cycles_low);
    pulse_done = 1'b0;
    fork
      begin
        #(delay_ns);
        rst_n = 1'b0;
        #(period_ns * cycles_low);
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_apb_reset(real delay_ns, int cycles_low);
    fork
      begin
        #(delay_ns);
        presetn = 1'b0;
        #(2.0 * PCLK_HALF_NS * cycles_low + 0.01);
        presetn = 1'b1;
      end
    join_none
  endtask

  always @(posedge pclk) begin
    if (judge && !presetn && apb_psel && apb_penable && apb_pready === 1'b1)
      error("APB port accepted a transfer during presetn");
  end

  // Both resets fall just after time 0, so that their asynchronous clears
  // see an edge also when the flops start at random values.
  task automatic power_on();
    #(0.01);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(24);
    #(0.3);
    rst_n = 1'b1;
    @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    wait_cycles(2);
    wait_ready();
  endtask

  // END OF RUN
  task automatic drain_book(bit [47:0] target, bit [47:0] step, bit sessions);
    credit_mode = CREDIT_PROMPT;
    market = MKT_OPEN;
    run_time('0, 0);
    while (!tick_reached(now_tick, target)) begin
      now_tick = now_tick + step;
      wait_cycles(1);
    end
    run_time('0, 0);
    wait_owed(sessions, 40000);
    wait_quiet(64, 2000);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    pclk_cycles(12);
    model.settle_all();
    apb_read(REG_EXPIRED, value);
    if (value != 32'(model.expired))
      error($sformatf("EXPIRED reads %0d, %0d messages were sent", value, model.expired));
    apb_read(REG_REJECTED, value);
    if (value < 32'(model.rejected - model.rejected_below) || value > 32'(model.rejected + model.rejected_above))
      error($sformatf("REJECTED reads %0d, the model counts %0d (-%0d/+%0d for races)", value, model.rejected,
                      model.rejected_below, model.rejected_above));
    apb_read(REG_LATE_FILLS, value);
    if (value != 32'(model.late_fills))
      error($sformatf("LATE_FILLS reads %0d, the model counts %0d", value, model.late_fills));
    apb_read(REG_LOCK_PEAK, value);
    if (value > 32'(LOCK_DEPTH) || (total_accepted() > 0 && value == 0))
      error($sformatf("LOCK_PEAK reads %0d with %0d event entries", value, LOCK_DEPTH));
    lock_peak = int'(value);
  endtask

  int lock_peak = 0;

  task automatic finish_run(bit [47:0] target, bit [47:0] step, bit sessions);
    auto_all(1'b0);
    wait_idle();
    drain_book(target, step, sessions);
    model.final_check(now_tick, sessions);
    check_counters();
  endtask

  function void verdict();
    longint total;
    total = bench_errors + model.errors;
    $display("LATENESS %0d expiries checked, largest excess over the terms %0d cycles (bound %0d)", model.late_checked,
             model.late_excess_max, model.late_constant);
    if (model.late_checked > 0)
      $display("LATENESS worst: %s", model.late_excess_case);
    $display("RUN %s: %0d cycles, %0d events, %0d expiries, %0d errors", test_name, cycle, total_accepted(),
             msg_count, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
  endfunction

  // Each case of a run has its own watchdog time, counted from its start.
  string   case_name = "workload";
  realtime case_start = 0;

  initial begin
    do
      #(WATCHDOG_NS / 8.0);
    while ($realtime - case_start < WATCHDOG_NS);
    $display("ERROR: watchdog expired at cycle %0d in %s", cycle, case_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MEASUREMENTS
  function real ratio(longint count, longint cycles);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

  // Accepted commands per cycle between the (n/8)th and the (n - n/8)th
  // accept. Both ends are moved back to the first accept of their cycle, so
  // the figure counts the accepts of whole cycles. Counted from the (n/8)th
  // accept itself, a batch taken at two in every cycle read 1535 accepts in
  // 768 cycles whenever that accept was the second of its cycle.
  function real middle_accept_rate();
    int first;
    int last;
    first = accept_cycles.size() / 8;
    last = accept_cycles.size() - 1 - first;
    while (first > 0 && accept_cycles[first - 1] == accept_cycles[first])
      first--;
    while (last > first && accept_cycles[last - 1] == accept_cycles[last])
      last--;
    return last > first ? ratio(last - first, accept_cycles[last] - accept_cycles[first]) : 0.0;
  endfunction

  // Pushes a batch on the given channels and returns its middle accept rate.
  // The credits that the lanes hold at the start, and the drain of the
  // pipeline at the end, then stay out of the figure.
  task automatic timed_batch(bit [95:0] batch[$], int channels[$], output real rate);
    accept_cycles.delete();
    record_accepts = 1'b1;
    foreach (batch[i])
      push(channels[i % channels.size()], batch[i]);
    wait_idle();
    record_accepts = 1'b0;
    rate = middle_accept_rate();
  endtask

  // Cycles between the first and the last of the next count messages.
  task automatic timed_expiries(int count, int limit, output real rate, output longint first_at);
    longint start_count;
    start_count = msg_count;
    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    wait_messages(start_count + count, limit);
    record_messages = 1'b0;
    rate = msg_cycles.size() >= 2 ? ratio(msg_cycles.size() - 1, msg_cycles[$] - msg_cycles[0]) : 0.0;
    first_at = msg_cycles.size() >= 1 ? msg_cycles[0] : 0;
  endtask

  // CREDIT HELPERS
  // Expire enough sink orders that the block holds no credit.
  task automatic use_up_credits();
    int count;
    count = block_credits;
    if (count <= 0)
      return;
    for (int i = 0; i < count; i++)
      arm(i % 2, take_handle(7 - i % 8), 1'b0, now_tick);
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + (48'd2 << model.slot_shift);
    for (int waited = 0; waited < 600 && block_credits > 0; waited++)
      wait_cycles(1);
    if (block_credits > 0)
      error($sformatf("%0d sink orders due since tick 0x%0h did not expire within 600 cycles", count,
                      now_tick));
  endtask

  // Arm an order that becomes due at once, then let the walker queue it.
  task automatic queue_bait(int h);
    arm(CH_PRS0, h, 1'b0, now_tick);
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + (48'd2 << model.slot_shift);
    wait_cycles(48);
  endtask

  // TEST: WORKLOAD
  // The mix of the plan's workload table offered at its rates, each channel
  // half a command a cycle and catching up after a stall. Every arm that is
  // not cancelled expires, so a block that keeps up sends half an expiry a
  // cycle. Events and expiries are counted over the same window.
  task automatic workload_phase(int shift, int min_delay, int max_delay, output real events_rate,
                                output real expiry_rate);
    longint events_before;
    longint messages_before;
    longint offers[4];
    longint takes[4];
    int     window;

    configure(1'b1, shift, 16'hFFFF, 255);
    gen_min_delay = min_delay;
    gen_max_delay = max_delay;
    for (int ch = 0; ch < 4; ch++)
      offer_owed[ch] = 0.0;
    // Start the parser mix on its arms, or an empty book would leave a
    // channel waiting for an order to modify or cancel.
    mix_step = '{0, 0};
    run_time(48'd1, 1);
    auto_all(1'b1);
    wait_cycles(3000);

    window = 8000;
    events_before = total_accepted();
    messages_before = msg_count;
    for (int ch = 0; ch < 4; ch++) begin
      offers[ch] = offered_cycles[ch];
      takes[ch] = accepted_count[ch];
    end
    wait_cycles(window);
    for (int ch = 0; ch < 4; ch++)
      $display("workload: SLOT_SHIFT %0d channel %0d offered in %0.1f%% of cycles, %0.3f accepted a cycle", shift, ch,
               100.0 * ratio(offered_cycles[ch] - offers[ch], window), ratio(accepted_count[ch] - takes[ch], window));
    events_rate = ratio(total_accepted() - events_before, window);
    expiry_rate = ratio(msg_count - messages_before, window);
    $display("workload: SLOT_SHIFT %0d ticks %0d to %0d ahead, %0d events (%0.3f a cycle) and %0d expiries (%0.3f a cycle) in %0d cycles, %0d orders armed",
             shift, min_delay, max_delay, total_accepted() - events_before, events_rate, msg_count - messages_before,
             expiry_rate, window, model.live_count());
    auto_all(1'b0);
    wait_idle();
  endtask

  task automatic test_workload();
    real events_rate[2];
    real expiry_rate[2];

    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_paced = 1'b1;
    offer_rate = 0.5;
    gen_arm_pct = 60;
    gen_modify_pct = 30;
    gen_keep_pct = 100;
    gen_full_pct = 0;
    gen_disarm_pct = 0;
    credit_mode = CREDIT_PROMPT;
    set_time(48'd4096);

    // ticks 1 to 2 slots ahead at SLOT_SHIFT 10, then 20 to 28 slots at 6
    workload_phase(10, 1024, 2048, events_rate[0], expiry_rate[0]);
    drain_book(now_tick + 48'd4096, 48'd8, 1'b0);
    workload_phase(6, 1280, 1792, events_rate[1], expiry_rate[1]);

    // floors under the listed figures, so that a change that slows the book fails the run
    if (events_rate[0] < 1.32)
      error($sformatf("workload: %0.3f events a cycle at SLOT_SHIFT 10, below the floor of 1.32", events_rate[0]));
    for (int phase = 0; phase < 2; phase++)
      if (expiry_rate[phase] < 0.25)
        error($sformatf("workload: %0.3f expiries a cycle in phase %0d, below the floor of 0.25", expiry_rate[phase], phase));

    finish_run(now_tick + 48'd4096, 48'd8, 1'b1);
    $display("FIGURE events_per_cycle %0.3f", events_rate[0] < events_rate[1] ? events_rate[0] : events_rate[1]);
    $display("FIGURE expiries_per_cycle %0.3f", expiry_rate[0] < expiry_rate[1] ? expiry_rate[0] : expiry_rate[1]);
    if (lock_peak > 24)
      error($sformatf("LOCK_PEAK reads %0d, more than the 24 event entries that the credits allow", lock_peak));
    $display("FIGURE lock_peak %0d", lock_peak);
    $display("LOCK_PEAK %0d of %0d event entries", lock_peak, LOCK_DEPTH);
  endtask

  // TEST: RATES
  // Rates are figures that the sign-off goals judge against the stated ones, so a
  // slow rate shows as an open goal while the run still checks every expiry.
  function void check_rate(string name, real measured, real stated);
    $display("FIGURE rate_%s %0.3f", name, measured);
    if (measured < stated)
      $display("NOTE rate_%s is %0.3f a cycle, the stated rate is %0.2f", name, measured, stated);
  endfunction

  // Two rates are also measured by cases folded into the rates run, and each
  // figure is the lower of the two stimuli. The run keeps its own value here
  // until the case prints the figure.
  real rates_kept[string];

  function void check_lower_rate(string name, real measured, real stated);
    if (rates_kept.exists(name) && rates_kept[name] < measured)
      measured = rates_kept[name];
    check_rate(name, measured, stated);
  endfunction

  // Expiries a cycle between the (n/8)th and the (n - n/8)th message of the
  // last timed_expiries, which leaves out the token bucket's first burst.
  function real middle_expiry_rate();
    int first;
    int last;
    first = msg_cycles.size() / 8;
    last = msg_cycles.size() - 1 - first;
    return last > first ? ratio(last - first, msg_cycles[last] - msg_cycles[first]) : 0.0;
  endfunction

  // Tick in level 0 slot offset of the walker's period, spread inside the slot.
  function bit [47:0] slot_tick(bit [47:0] origin, int offset, int h);
    return origin + (48'(offset) << 10) + 48'((h * 97) % 1024);
  endfunction

  // Arms of handles first to last at random slots 8 to 71, prs0 taking the
  // even handles.
  task automatic random_arms(bit [47:0] origin, int first, int last, output real rate);
    bit [95:0] batch[$];
    for (int h = first; h <= last; h++)
      batch.push_back(parser_word(OP_ARM, h, next_gen(h), 1'b0, slot_tick(origin, 8 + rng.below(64), h)));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
  endtask

  // 4,000 requests dealt to prs0, prs1, fill and trig in turn: modifies that
  // keep their slot, partial fills and trigger marks. Handle h goes to bank
  // h % 8, so consecutive requests fall in different banks.
  task automatic mixed_batch(bit [47:0] origin, output real rate);
    bit [95:0] batch[$];
    for (int i = 0; i < 4000; i++) begin
      int h;
      h = (i + 8 * (i / ORDERS)) % ORDERS;
      if (i % 4 < 2)
        batch.push_back(parser_word(OP_MODIFY, h, gen_used[h], 1'b0, slot_tick(origin, int'((model.current[h].tick - origin) >> 10), h + 2)));
      else
        batch.push_back(notice_word(2'd0, gen_used[h], h, '0));
    end
    timed_batch(batch, '{CH_PRS0, CH_PRS1, CH_FILL, CH_TRIG}, rate);
  endtask

  // Spread arms on handles 0 to 1023, random arms on the others, then
  // moves of handles 512 to 1535 to later slots. The rates run and the
  // move_later case take their figures from here.
  task automatic later_moves(output bit [47:0] origin, output real arm_rate, output real random_rate,
                             output real move_rate);
    bit [95:0] batch[$];

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time(48'd1 << 20);
    wait_cycles(200);
    origin = now_tick;

    // ARMS
    // Handle h goes to bank h % 8 and prs0 takes the even ones. Consecutive
    // arms of one bank land 37 slots apart over slots 8 to 71 of the walker's
    // level 1 period, so the head cache rarely holds their lists.
    batch.delete();
    for (int h = 0; h < 1024; h++)
      batch.push_back(parser_word(OP_ARM, h, next_gen(h), 1'b0, slot_tick(origin, 8 + (h / 8 * 37 + h % 8 * 5) % 64, h)));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, arm_rate);
    random_arms(origin, 1024, ORDERS - 1, random_rate);

    // MOVING MODIFIES
    // Orders 512 to 1535 move to slots 72 to 103, newest first, so that most
    // of them leave from between an older order and a later random arm of
    // their list.
    batch.delete();
    for (int h = 1534; h >= 512; h -= 2)
      for (int k = h; k <= h + 1; k++)
        batch.push_back(parser_word(OP_MODIFY, k, gen_used[k], 1'b0, slot_tick(origin, 72 + (k / 8 * 19 + k % 8 * 3) % 32, k)));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, move_rate);
  endtask

  task automatic test_rates();
    bit [95:0] batch[$];
    int        parsers[$];
    int        fills[$];
    int        triggers[$];
    int        engine[$];
    int        by_bank[BANKS][$];
    real       rate;
    real       random_rate;
    real       move_rate;
    longint    first_at;
    bit [47:0] origin;

    parsers = '{CH_PRS0, CH_PRS1};
    fills = '{CH_FILL};
    triggers = '{CH_TRIG};
    engine = '{CH_FILL, CH_TRIG};
    later_moves(origin, rate, random_rate, move_rate);
    check_rate("arm", rate, 2.0);
    rates_kept["arm_random"] = random_rate;
    $display("rates: 1,024 arms at random slots behind 1,024 others, %0.3f a cycle", random_rate);
    rates_kept["modify"] = move_rate;
    $display("rates: moves to later slots, %0.3f a cycle", move_rate);

    // The same orders then move back to random slots 8 to 71, each bank's
    // orders in a random order and the banks still taken in turn.
    batch.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      by_bank[bank].delete();
      for (int h = 512 + bank; h < 1536; h += BANKS)
        by_bank[bank].push_back(h);
      for (int i = by_bank[bank].size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rng.below(i + 1);
        swap = by_bank[bank][i];
        by_bank[bank][i] = by_bank[bank][j];
        by_bank[bank][j] = swap;
      end
    end
    for (int k = 0; k < 128; k++)
      for (int bank = 0; bank < BANKS; bank++) begin
        int h;
        h = by_bank[bank][k];
        batch.push_back(parser_word(OP_MODIFY, h, gen_used[h], 1'b0, slot_tick(origin, 8 + rng.below(64), h)));
      end
    timed_batch(batch, parsers, rate);
    check_rate("modify_earlier", rate, 1.0);

    // KEEPING MODIFIES AND ENGINE NOTICES
    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_MODIFY, h, gen_used[h], 1'b0, slot_tick(origin, int'((model.current[h].tick - origin) >> 10), h + 1)));
    timed_batch(batch, parsers, rate);
    rates_kept["modify_keep"] = rate;
    $display("rates: keeping modifies with the time count still, %0.3f a cycle", rate);

    batch.delete();
    for (int h = 0; h < 1024; h++)
      batch.push_back(notice_word(2'd0, gen_used[h], h, '0));
    timed_batch(batch, fills, rate);
    check_rate("fill_partial", rate, 1.0);

    batch.delete();
    for (int h = 1024; h < ORDERS; h++)
      batch.push_back(notice_word(2'd0, gen_used[h], h, '0));
    timed_batch(batch, triggers, rate);
    check_rate("trig_mark", rate, 1.0);

    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(notice_word(2'd0, gen_used[h], h, '0));
    timed_batch(batch, engine, rate);
    check_rate("fill_trig", rate, 2.0);

    mixed_batch(origin, rate);
    rates_kept["mix"] = rate;
    $display("rates: mix on orders at random slots, %0.3f a cycle", rate);

    // CANCELS, FULL FILLS AND DISARMS
    batch.delete();
    for (int h = 0; h < 1024; h++)
      batch.push_back(parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
    timed_batch(batch, parsers, rate);
    check_rate("cancel", rate, 2.0);

    batch.delete();
    for (int h = 1024; h < 1536; h++)
      batch.push_back(notice_word(2'd1, gen_used[h], h, '0));
    timed_batch(batch, fills, rate);
    check_rate("fill_full", rate, 1.0);

    batch.delete();
    for (int h = 1536; h < ORDERS; h++)
      batch.push_back(notice_word(2'd1, gen_used[h], h, '0));
    timed_batch(batch, triggers, rate);
    check_rate("trig_disarm", rate, 1.0);
    wait_cycles(64);
    now_tick = now_tick + 48'd262144;
    wait_owed(1'b0, 4000);
    wait_cycles(2000);

    // EXPIRIES
    // spread over the banks at the reset token rate
    apb_write(REG_TOKEN_RATE, RESET_TOKEN_RATE);
    apb_write(REG_TOKEN_DEPTH, RESET_TOKEN_DEPTH);
    pclk_cycles(8);
    for (int h = 512; h < 768; h++)
      arm(h % 2, h, 1'b0, now_tick + 48'd16);
    wait_idle();
    wait_cycles(64);
    now_tick = now_tick + 48'd4096;
    timed_expiries(256, 8000, rate, first_at);
    check_rate("expire_spread", middle_expiry_rate(), 0.5);

    // every due order in one bank
    apb_write(REG_TOKEN_RATE, 32'hFFFF);
    apb_write(REG_TOKEN_DEPTH, 32'd255);
    pclk_cycles(8);
    for (int k = 0; k < 256; k++)
      arm(k % 2, k * BANKS + 5, 1'b0, now_tick + 48'd16);
    wait_idle();
    wait_cycles(64);
    now_tick = now_tick + 48'd4096;
    timed_expiries(256, 8000, rate, first_at);
    check_rate("expire_bank", middle_expiry_rate(), 0.25);

    finish_run(now_tick + 48'd4096, 48'd64, 1'b1);
  endtask

  // TEST: FULL_ARMS
  // Every handle armed into an empty wheel at random slots. The rate
  // depends on the seed, and the rates run takes seed 13, the lowest of
  // seeds 1 to 41.
  task automatic test_full_arms();
    real rate;

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time(48'd1 << 20);
    wait_cycles(200);
    random_arms(now_tick, 0, ORDERS - 1, rate);
    $display("full_arms: 2,048 arms into an empty wheel, %0.3f a cycle", rate);
    check_lower_rate("arm_random", rate, 2.0);
    finish_run(now_tick + (48'd72 << 10), 48'd64, 1'b1);
  endtask

  // TEST: SLOT_MIX
  // The mix of the rates run on a book with handle h in slot h % 64.
  task automatic test_slot_mix();
    bit [47:0] origin;
    real       rate;

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time(48'd1 << 20);
    wait_cycles(200);
    origin = now_tick;
    for (int h = 0; h < ORDERS; h++)
      arm(h % 2, h, 1'b0, slot_tick(origin, h % 64, h));
    wait_idle();
    wait_cycles(64);
    mixed_batch(origin, rate);
    $display("slot_mix: mix on orders with handle h in slot h %% 64, %0.3f a cycle", rate);
    check_lower_rate("mix", rate, 2.0);
    finish_run(origin + (48'd64 << 10), 48'd64, 1'b1);
  endtask

  // TEST: MOVE_LATER
  // The rates run's moves to later slots on a draw of the random arms
  // (seed 985) whose lists once held the busiest banks' list engines above
  // eight cycles a move.
  task automatic test_move_later();
    bit [47:0] origin;
    real       arm_rate;
    real       random_rate;
    real       rate;

    later_moves(origin, arm_rate, random_rate, rate);
    $display("move_later: moves to later slots, %0.3f a cycle", rate);
    if (rate < 1.0)
      error($sformatf("move_later: moves to later slots run at %0.3f a cycle, the stated rate is 1.0", rate));
    check_lower_rate("modify", rate, 1.0);
    finish_run(origin + (48'd106 << 10), 48'd64, 1'b1);
  endtask

  // TEST: KEEP_SLOTS
  // Keeping modifies on every handle while the time count runs one tick a
  // cycle, so that the walker passes a slot and holds the list engines in
  // the middle of the batch. The orders lie in level 0 and then one level 1
  // period ahead. A keeping modify changes no list, so the batch must still
  // be taken at two a cycle.
  task automatic keep_batch(bit [47:0] base, output real rate);
    bit [95:0] batch[$];

    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_ARM, h, next_gen(h), 1'b0, base + (48'(h % 64) << 10) + 48'd100));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
    wait_cycles(200);

    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_MODIFY, h, gen_used[h], 1'b0, base + (48'(h % 64) << 10) + 48'd300));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
  endtask

  task automatic test_keep_slots();
    bit [95:0] batch[$];
    bit [47:0] base;
    real       level0;
    real       level1;
    real       rate;

    configure(1'b1, 10, 32'h80, 16);
    credit_mode = CREDIT_LAGGED;
    set_time((48'd3 << 18) + 48'd50);
    run_time(48'd1, 1);
    wait_cycles(300);

    base = ((now_tick >> 10) + 48'd8) << 10;
    keep_batch(base, level0);
    $display("keep_slots: keeping modifies in level 0 with the time count running, %0.3f a cycle", level0);

    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
    wait_cycles(200);

    base = ((now_tick >> 10) + 48'd8 + 48'd256) << 10;
    keep_batch(base, level1);
    $display("keep_slots: keeping modifies in level 1 with the time count running, %0.3f a cycle", level1);

    rate = level0 < level1 ? level0 : level1;
    if (rate < 2.0)
      error($sformatf("keep_slots: keeping modifies run at %0.3f a cycle with the time count running, the stated rate is 2.0",
                      rate));
    check_lower_rate("modify_keep", rate, 2.0);
    finish_run(base + (48'd66 << 10), 48'd64, 1'b0);
  endtask

  // TEST: KEEP_LISTS
  // Modifies that leave each order on the list that it is on, with the time
  // count running one tick a cycle, so that the walker passes level 0 slots
  // and holds the list engines during each batch. In form A the orders are
  // session orders, each modified to stay a session order of its epoch. In
  // form B they lie on the level 1 list of the next period, and each is
  // modified to another level 0 slot of that period, so that it stays on its
  // level 1 list. Even handles come on prs0 and odd ones on prs1, two
  // batches of modifies follow the arms, and every batch must be taken at two
  // a cycle. Form B then runs once more across the start of its period.
  task automatic keep_list_form(bit session, bit [47:0] base, output real rate);
    bit [95:0] batch[$];
    real       batch_rate;
    string     form;

    form = session ? "A (session orders)" : "B (level 1 list)";
    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_ARM, h, next_gen(h), session, base + (48'(h % 64) << 10) + 48'd100));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, batch_rate);
    wait_cycles(200);

    rate = 2.0;
    for (int round = 1; round <= 2; round++) begin
      batch.delete();
      for (int h = 0; h < ORDERS; h++)
        batch.push_back(parser_word(OP_MODIFY, h, gen_used[h], session,
                                   base + (48'((h + 7 * round) % 64) << 10) + 48'(299 + round)));
      timed_batch(batch, '{CH_PRS0, CH_PRS1}, batch_rate);
      $display("keep_lists: form %s, batch %0d, %0.3f a cycle", form, round, batch_rate);
      if (batch_rate < rate)
        rate = batch_rate;
    end
  endtask

  task automatic test_keep_lists();
    bit [95:0] batch[$];
    bit [47:0] base;
    real       form_a;
    real       form_b;
    real       rate;

    configure(1'b1, 10, 32'h80, 16);
    credit_mode = CREDIT_LAGGED;
    set_time((48'd3 << 18) + 48'd50);
    run_time(48'd1, 1);
    wait_cycles(300);

    // B: the start of the second level 0 slot of the next level 1 period
    base = (((now_tick >> 18) + 48'd1) << 18) + 48'd1024;
    keep_list_form(1'b1, base, form_a);

    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
    wait_cycles(200);

    base = (((now_tick >> 18) + 48'd1) << 18) + 48'd1024;
    keep_list_form(1'b0, base, form_b);

    rate = form_a < form_b ? form_a : form_b;
    if (rate < 2.0)
      error($sformatf("keep_lists: modifies that keep their list run at %0.3f a cycle with the time count running, the stated rate is 2.0",
                      rate));
    check_lower_rate("modify_keep", rate, 2.0);

    // form B again while the walker enters the period and cascades its level
    // 1 list, for the model's lateness check of kept and placed modifies
    batch.delete();
    for (int h = 0; h < ORDERS; h++)
      batch.push_back(parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
    timed_batch(batch, '{CH_PRS0, CH_PRS1}, rate);
    wait_cycles(200);
    base = (((now_tick >> 18) + 48'd1) << 18) + 48'd1024;
    set_time(base - 48'd1024 - 48'd1400);
    keep_list_form(1'b0, base, rate);
    finish_run(base + (48'd66 << 10), 48'd64, 1'b0);
  endtask

  // MEASUREMENTS
  // Runs that are not sign-off runs. Each prints MEASURE lines, which no goal
  // reads, and the model checks every expiry and counter as in any run.

  // TEST: WORKLOAD_OFFERED
  // The workload mix at the reset token settings with credits coming back one
  // to three cycles after their messages. Each channel offers half a command a
  // cycle and owes at most one, so a stalled channel does not catch up. New
  // offers take the banks in turn, or with +banks=next each channel's offer
  // goes to another bank than its last, with +banks=apart also to another
  // than those of the other channels' waiting offers, or with +banks=any to
  // any handle.
  // +offer_cap, +offer_random and +keep_pct change the offers for comparison.
  task automatic test_workload_offered();
    longint events_before;
    longint messages_before;
    longint takes[4];
    real    events_rate;
    real    expiry_rate;
    int     window;

    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_paced = 1'b1;
    offer_rate = 0.5;
    offer_cap = 1.0;
    void'($value$plusargs("offer_cap=%f", offer_cap));
    gen_banks = BANKS_TURN;
    if ($test$plusargs("banks=any"))
      gen_banks = BANKS_ANY;
    if ($test$plusargs("banks=next"))
      gen_banks = BANKS_NEXT;
    if ($test$plusargs("banks=apart"))
      gen_banks = BANKS_APART;

    // With +offer_random an idle channel offers in half of the cycles instead.
    if ($test$plusargs("offer_random")) begin
      gen_paced = 1'b0;
      gen_offer_pct = 50;
    end
    gen_arm_pct = 60;
    gen_modify_pct = 30;
    gen_keep_pct = 100;
    void'($value$plusargs("keep_pct=%d", gen_keep_pct));
    gen_full_pct = 0;
    gen_disarm_pct = 0;
    gen_min_delay = 1024;
    gen_max_delay = 2048;
    set_time(48'd4096);
    configure(1'b1, 10, RESET_TOKEN_RATE, RESET_TOKEN_DEPTH);
    credit_mode = CREDIT_LAGGED;

    offer_owed = '{default: 0.0};
    mix_step = '{0, 0};
    run_time(48'd1, 1);
    auto_all(1'b1);
    wait_cycles(4000);

    window = 12000;
    events_before = total_accepted();
    messages_before = msg_count;
    for (int ch = 0; ch < 4; ch++)
      takes[ch] = accepted_count[ch];
    wait_cycles(window);
    events_rate = ratio(total_accepted() - events_before, window);
    expiry_rate = ratio(msg_count - messages_before, window);
    $display("MEASURE workload_offered banks %s", gen_banks == BANKS_TURN ? "turn" : gen_banks == BANKS_NEXT ? "next" :
             gen_banks == BANKS_APART ? "apart" : "any");
    for (int ch = 0; ch < 4; ch++)
      $display("MEASURE workload_offered channel%0d %0.3f", ch, ratio(accepted_count[ch] - takes[ch], window));
    $display("MEASURE workload_offered events %0.3f", events_rate);
    $display("MEASURE workload_offered expiries %0.3f", expiry_rate);
    $display("MEASURE workload_offered armed %0d", model.live_count());
    if (events_rate < 1.0)
      error($sformatf("workload_offered: %0.3f events a cycle, the generator found too few orders", events_rate));

    finish_run(now_tick + 48'd4096, 48'd8, 1'b1);
  endtask

  // TEST: MIX_SPREAD
  // Every handle armed with handle h in slot h % 64, then 1,000 each of
  // keeping modifies on prs0 and prs1, partial fills and trigger marks, handle
  // 4i + k on channel k. The span runs from the first offer to the last
  // accept, and the middle leaves out the first and last eighth of the
  // accepts as the rates run does. With +slot_mix_requests the ticks and
  // handles are those of slot_mix instead.
  task automatic test_mix_spread();
    bit [47:0] origin;
    bit        same_requests;
    longint    start;
    longint    ends[4];
    longint    all_end;
    int        together;
    int        first;
    int        last;
    real       middle;

    same_requests = $test$plusargs("slot_mix_requests");

    configure(1'b1, 10, RESET_TOKEN_RATE, RESET_TOKEN_DEPTH);
    set_time(48'd1 << 20);
    wait_cycles(200);
    origin = now_tick;
    for (int h = 0; h < ORDERS; h++)
      if (same_requests)
        arm(h % 2, h, 1'b0, slot_tick(origin, h % 64, h));
      else
        arm(h % 2, h, 1'b0, origin + (48'(h % 64) << 10) + 48'(rng.below(1024)));
    wait_idle();
    wait_cycles(64);

    accept_cycles.delete();
    record_accepts = 1'b1;
    for (int i = 0; i < 1000; i++)
      for (int ch = 0; ch < 4; ch++) begin
        int h;
        bit [47:0] tick;
        h = same_requests ? (4 * i + ch + 8 * ((4 * i + ch) / ORDERS)) % ORDERS : (4 * i + ch) % ORDERS;
        tick = (model.current[h].tick & ~48'h3FF) + 48'(rng.below(1024));
        if (same_requests)
          tick = slot_tick(origin, int'((model.current[h].tick - origin) >> 10), h + 2);
        if (ch <= CH_PRS1)
          modify(ch, h, 1'b0, tick);
        else if (ch == CH_FILL)
          fill(h, 1'b0);
        else
          trigger(h, 1'b0);
      end
    start = cycle + 1;
    ends = '{default: 0};
    while (total_queued() > 0 || offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]) begin
      wait_cycles(1);
      for (int ch = 0; ch < 4; ch++)
        if (ends[ch] == 0 && queued[ch].size() == 0 && !offer_valid[ch])
          ends[ch] = cycle;
      if (cycle - start > 20000) begin
        error("mix_spread: the mix did not finish within 20,000 cycles");
        break;
      end
    end
    record_accepts = 1'b0;

    middle = middle_accept_rate();
    all_end = ends[0];
    for (int ch = 1; ch < 4; ch++)
      if (ends[ch] < all_end)
        all_end = ends[ch];
    together = 0;
    foreach (accept_cycles[i])
      if (accept_cycles[i] <= all_end)
        together++;
    for (int ch = 0; ch < 4; ch++)
      $display("MEASURE mix_spread channel%0d_cycles %0d", ch, ends[ch] - start + 1);
    $display("MEASURE mix_spread events %0.3f", ratio(accept_cycles.size(), accept_cycles[$] - start + 1));
    $display("MEASURE mix_spread middle %0.3f", middle);
    $display("MEASURE mix_spread middle_from %0d to %0d", accept_cycles[first] - start + 1, accept_cycles[last] - start + 1);
    $display("MEASURE mix_spread all_four %0.3f", ratio(together, all_end - start + 1));
    $display("MEASURE mix_spread tail %0.3f", ratio(accept_cycles.size() - together, accept_cycles[$] - all_end));
    finish_run(origin + (48'd64 << 10), 48'd64, 1'b1);
  endtask

  function int total_queued();
    return queued[0].size() + queued[1].size() + queued[2].size() + queued[3].size();
  endfunction

  // TEST: RACE
  task automatic test_race();
    longint calibration;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd1000);
    wait_cycles(100);

    // fill against the walker's pop of the same list, first without a fill to find the pop
    calibration = 0;
    for (int offset = -24; offset <= 2; offset++) begin
      int        bank;
      int        handles[3];
      bit [47:0] slot;
      longint    crossing;
      bank = (offset + 32) % BANKS;
      slot = (now_tick >> 4) + 48'd2;
      for (int k = 0; k < 3; k++) begin
        handles[k] = take_handle(bank);
        arm(CH_PRS0, handles[k], 1'b0, (slot << 4) + 48'(k * 3));
      end
      wait_idle();
      wait_cycles(16);
      if (calibration == 0) begin
        msg_cycles.delete();
        msg_handles.delete();
        record_messages = 1'b1;
        crossing = cycle + 1;
        now_tick = (slot + 48'd1) << 4;
        wait_cycles(80);
        record_messages = 1'b0;
        foreach (msg_handles[i])
          if (msg_handles[i] == handles[1])
            calibration = msg_cycles[i] - crossing;
        if (calibration == 0)
          error("no expiry for the calibration order");
        $display("race: the middle order leaves %0d cycles after its slot ends", calibration);
        offset--;
        continue;
      end
      if (calibration + offset < 0) begin
        fill(handles[1], 1'b1);
        wait_cycles(-(calibration + offset));
        now_tick = (slot + 48'd1) << 4;
      end else begin
        now_tick = (slot + 48'd1) << 4;
        wait_cycles(calibration + offset);
        fill(handles[1], 1'b1);
      end
      wait_cycles(80);
    end

    // fill around the commit of its order, the commit waiting for a credit
    credit_mode = CREDIT_HOLD;
    use_up_credits();
    for (int offset = -8; offset <= 8; offset++) begin
      int h;
      h = take_handle((offset + 16) % BANKS);
      queue_bait(h);
      if (offset >= 0) begin
        credit_release = 1;
        wait_cycles(offset);
        fill(h, 1'b1);
      end else begin
        fill(h, 1'b1);
        wait_cycles(-offset);
        credit_release = 1;
      end
      wait_cycles(48);
      use_up_credits();
    end

    // fill into a bank that takes one event every four cycles
    begin
      int background[$];
      for (int k = 0; k < 24; k++) begin
        background.push_back(take_handle(6));
        arm(k % 2, background[k], 1'b0, now_tick + 48'd60000);
      end
      wait_idle();
      load_on = 1'b1;
      fork
        begin
          int next;
          next = 0;
          while (load_on) begin
            trigger(background[next], 1'b0);
            next = (next + 1) % background.size();
            wait_cycles(4);
          end
        end
      join_none
      for (int round = 0; round < 8; round++) begin
        int h;
        h = take_handle(6);
        queue_bait(h);
        wait_cycles(round % 4);
        fill(h, 1'b1);
        wait_cycles(6);
        credit_release = 1;
        wait_cycles(48);
        use_up_credits();
      end
      load_on = 1'b0;
      wait_cycles(8);
      foreach (background[k])
        cancel(k % 2, background[k]);
    end

    // Fill around the commit of its order, the commit waiting for the last
    // token. TOKEN_RATE 0 freezes a bucket of one token, so exactly one of the
    // bait and the order queued behind it can leave: the bait if its commit
    // wins, else the second order on the token that the dropped commit returns.
    credit_mode = CREDIT_PROMPT;
    wait_cycles(32);
    for (int offset = -8; offset <= 4; offset++) begin
      int     bait;
      int     second;
      longint count_before;
      market = MKT_HALT;
      apb_write(REG_TOKEN_DEPTH, 32'd1);
      apb_write(REG_TOKEN_RATE, 32'h0100);
      pclk_cycles(4);
      apb_write(REG_TOKEN_RATE, 32'h0000);
      pclk_cycles(8);
      bait = take_handle((offset + 16) % BANKS);
      second = take_handle((offset + 17) % BANKS);
      queue_bait(bait);
      queue_bait(second);
      count_before = msg_count;
      if (offset < 0) begin
        fill(bait, 1'b1);
        wait_cycles(-offset);
        market = MKT_OPEN;
      end else begin
        market = MKT_OPEN;
        wait_cycles(offset);
        fill(bait, 1'b1);
      end
      wait_cycles(64);
      if (msg_count != count_before + 1)
        error($sformatf("%0d expiries on one token with the fill at offset %0d", msg_count - count_before, offset));
      apb_write(REG_TOKEN_RATE, 32'hFFFF);
      apb_write(REG_TOKEN_DEPTH, 32'd255);
      pclk_cycles(8);
      wait_owed(1'b0, 400);
    end

    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: WRAP
  task automatic test_wrap();
    int        handles[$];
    int        late[$];
    bit [47:0] boundary;
    bit [47:0] halt_start;
    int        halt_orders;

    configure(1'b1, 20, 16'hFFFF, 255);
    time_high = 16'hA5A5;
    boundary = 48'd1 << 32;
    set_time(boundary - (48'd8 << 20));
    wait_cycles(400);

    // ticks on both sides of 2^32
    for (int k = 0; k < 64; k++)
      arm(k % 2, k, 1'b0, boundary - (48'd4 << 20) + 48'(k) * (48'd1 << 17));
    arm(CH_PRS0, 64, 1'b0, boundary - 48'd1);
    arm(CH_PRS1, 65, 1'b0, boundary);
    arm(CH_PRS0, 66, 1'b0, boundary + 48'd1);
    wait_idle();
    wait_cycles(32);
    run_time(48'd1 << 15, 1);
    while (!tick_reached(now_tick, boundary + (48'd6 << 20)))
      wait_cycles(1);
    run_time('0, 0);
    wait_owed(1'b0, 4000);

    // a halt longer than 2^32 ticks, with arms and modifies during it
    if (!$value$plusargs("halt_orders=%d", halt_orders))
      halt_orders = 48;
    for (int k = 0; k < halt_orders; k++) begin
      handles.push_back(100 + k);
      arm(k % 2, 100 + k, 1'b0, now_tick + (48'd1 << 20) + 48'(k * 1024));
    end
    wait_idle();
    wait_cycles(16);
    market = MKT_HALT;
    wait_cycles(8);
    halt_start = now_tick;
    now_tick = now_tick + (48'd3 << 20);
    wait_cycles(300);
    for (int k = 0; k < 4; k++)
      cancel(CH_PRS0, handles[k]);
    for (int k = 4; k < 8; k++)
      modify(CH_PRS1, handles[k], 1'b0, halt_start + (48'd5 << 20) + 48'(k));
    wait_idle();
    now_tick = now_tick + (48'd1 << 32) + (48'd1 << 30);
    wait_cycles(100);
    for (int k = 0; k < 40; k++) begin
      late.push_back(200 + k);
      arm(k % 2, 200 + k, 1'b0, now_tick + (48'd1 << 21) + 48'(k) * (48'd1 << 23));
    end
    wait_idle(2000);
    for (int k = 0; k < 10; k++)
      modify(CH_PRS0, late[k], 1'b0, now_tick + (48'd1 << 21) + 48'(k) * (48'd1 << 22));
    for (int k = 10; k < 20; k++)
      modify(CH_PRS1, late[k], 1'b0, now_tick + (48'd1 << 28) + 48'(k) * (48'd1 << 20));
    wait_idle(2000);
    now_tick = now_tick + (48'd1 << 28) + (48'd1 << 22);
    wait_cycles(200);
    market = MKT_OPEN;
    wait_cycles(600);
    run_time(48'd1 << 19, 1);
    finish_run(now_tick + (48'd3 << 28), 48'd1 << 19, 1'b1);
  endtask

  // TEST: CASCADE
  // Every handle is armed from the first period of a level 2 slot, with the
  // count running at half a tick a cycle, at random ticks over the period
  // that the cascade fills. The count then steps to 21 ticks past the end
  // of slot 0 of that period. In the level 2 case the step also takes the
  // walker across the 63 empty level 1 periods before the boundary.
  task automatic cascade_case(string name, int level, longint bound, bit [63:0] seed);
    bench_random ticks;
    bit [47:0]   start;
    bit [47:0]   boundary;
    longint      crossing;
    longint      took;
    real         rate;
    longint      first_at;

    ticks = new(seed);
    start = ((now_tick + (48'd1 << 18) - 48'd1) >> 18) << 18;
    boundary = start + (level == 1 ? 48'd4096 : 48'd1 << 18);
    while (tick_reached(start, now_tick + 48'd256)) begin
      now_tick = now_tick + 48'd256;
      wait_cycles(1);
    end
    now_tick = start + 48'd8;
    wait_cycles(200);

    // one order 3 ticks into slot 0, the others over the period
    run_time(48'd1, 2);
    for (int h = 0; h < ORDERS; h++) begin
      bit [47:0] tick;
      tick = boundary + 48'(ticks.below(4096));
      if (level == 2)
        tick = tick + 48'd4096 * 48'(1 + ticks.below(63));
      if (h == 0)
        tick = boundary + 48'd3;
      arm(h % 2, h, 1'b0, tick);
    end
    wait_idle();
    wait_cycles(64);
    run_time('0, 0);

    crossing = cycle + 1;
    now_tick = boundary + 48'd37;
    timed_expiries(1, 20000, rate, first_at);
    took = first_at - crossing;
    $display("FIGURE cascade_%s_cycles %0d", name, took);
    if (took > bound)
      $display("NOTE cascade %s: the first expiry of slot 0 left %0d cycles after the crossing, the bound is %0d",
               name, took, bound);
    // The level 2 orders lie over the whole period, so they are modified to
    // the present tick and leave from the due list, and the drain need not
    // walk 64 level 1 slots.
    if (level == 2) begin
      for (int h = 0; h < ORDERS; h++)
        if (model.is_live(h))
          modify(h % 2, h, 1'b0, now_tick);
      wait_idle(20000);
    end
    drain_book(boundary + (level == 1 ? 48'd4128 : 48'd20512), level == 1 ? 48'd1 : 48'd8, 1'b1);
  endtask

  // One bank takes a level 1 cascade while modifies and arms of its own
  // orders arrive at full rate on both parser channels.
  task automatic crowded_bank_case(int bank);
    bit [47:0] boundary;
    int        handles[$];

    model.strict = 0;
    model.bound = 64;
    for (int i = 0; i < ORDERS / BANKS; i++)
      handles.push_back(i * BANKS + bank);
    boundary = ((now_tick + 48'd12288) >> 12) << 12;
    for (int i = 0; i < 150; i++)
      arm(i % 2, handles[i], 1'b0, boundary + 48'((i * 37) % 4096));
    for (int i = 150; i < 230; i++)
      arm(i % 2, handles[i], 1'b0, boundary + 48'd4096 + 48'((i * 53) % 4096));
    wait_idle();
    wait_cycles(64);
    while (tick_reached(boundary - 48'd64, now_tick)) begin
      now_tick = now_tick + 48'd256;
      wait_cycles(1);
    end
    now_tick = boundary - 48'd4;
    wait_cycles(200);

    // re-placements into the slots that the cascade fills
    for (int round = 0; round < 3; round++)
      for (int i = 150; i < 230; i++)
        modify((i + round) % 2, handles[i], 1'b0, boundary + 48'd64 + 48'(rng.below(3000)));
    for (int i = 230; i < ORDERS / BANKS; i++)
      arm(i % 2, handles[i], 1'b0, boundary + 48'd32 + 48'(rng.below(4000)));
    wait_cycles(4);
    now_tick = boundary + 48'd17;
    wait_idle();
    drain_book(boundary + 48'd4160, 48'd1, 1'b1);
    if (model.live_count() != 0)
      error($sformatf("%0d orders of bank %0d still armed after the crowded cascade", model.live_count(), bank));
    model.strict = 1;
    model.bound = 8;
  endtask

  // The link queue bound holds in every bank, so the crowded cascade runs in
  // each bank that the case above leaves out.
  task automatic crowded_bank_sweep();
    int banks[6] = '{0, 1, 3, 4, 6, 7};
    foreach (banks[i])
      crowded_bank_case(banks[i]);
  endtask

  task automatic test_cascade();
    configure(1'b1, 4, 16'hFFFF, 255);
    // Without +seed both cascades take seed 9, which gave the longest of
    // each over seeds 1 to 16.
    cascade_case("level1", 1, 1072, seed_given ? run_seed : 64'd9);
    cascade_case("level2", 2, 2096, seed_given ? run_seed : 64'd9);
    begin
      longint lateness;
      lateness = model.max_lateness;
      crowded_bank_case(5);
      crowded_bank_case(2);
      crowded_bank_sweep();
      model.max_lateness = lateness;
    end
    finish_run(now_tick + 48'd64, 48'd8, 1'b1);
    $display("FIGURE cascade_lateness_max %0d", model.max_lateness);
  endtask

  // TEST: SESSION
  task automatic test_session();
    int        sessions[$];
    int        times[$];
    int        next_session[$];
    longint    close_at;
    bit [31:0] status;
    longint    time_lateness;
    longint    owed_since;

    configure(1'b1, 4, 16'h0100, 8);
    credit_mode = CREDIT_SLOW;
    credit_every = 3;
    set_time(48'd1000);
    wait_cycles(32);

    for (int h = 0; h < 500; h++) begin
      sessions.push_back(h);
      arm(h % 2, h, 1'b1, now_tick + 48'd50000);
    end
    for (int h = 500; h < 700; h++) begin
      times.push_back(h);
      arm(h % 2, h, 1'b0, now_tick + 48'd700 + 48'(rng.below(2400)));
    end
    wait_idle();

    // moves between time and session expiry before the close
    for (int k = 0; k < 20; k++)
      modify(CH_PRS0, sessions[k], 1'b0, now_tick + 48'd800 + 48'(rng.below(1600)));
    for (int k = 0; k < 20; k++)
      modify(CH_PRS1, times[k], 1'b1, now_tick + 48'd900);
    for (int k = 20; k < 30; k++)
      cancel(CH_PRS0, sessions[k]);
    for (int k = 20; k < 30; k++)
      cancel(CH_PRS1, times[k]);
    for (int k = 30; k < 40; k++)
      cancel(CH_PRS0, sessions[k]);
    for (int k = 60; k < 70; k++)
      trigger(sessions[k], 1'b0);
    wait_idle();
    wait_cycles(20);
    for (int k = 20; k < 30; k++)
      arm(CH_PRS0, sessions[k], 1'b0, now_tick + 48'd1000 + 48'(rng.below(1200)));
    for (int k = 20; k < 30; k++)
      arm(CH_PRS1, times[k], 1'b1, now_tick + 48'd1000);
    wait_idle();
    wait_cycles(40);

    run_time(48'd1, 1);
    market = MKT_CLOSED;
    wait_cycles(1);
    close_at = cycle;
    model.max_time_lateness = 0;
    wait_cycles(60);
    market = MKT_OPEN;

    // the next session's orders, armed during the drain
    for (int h = 1000; h < 1100; h++) begin
      next_session.push_back(h);
      arm(h % 2, h, 1'b1, now_tick + 48'd50000);
    end
    wait_idle();
    owed_since = cycle;
    apb_read(REG_STATUS, status);
    if (!status[1])
      error("STATUS shows no session drain after the close");
    wait_cycles(100);
    for (int k = 40; k < 50; k++)
      modify(CH_PRS0, sessions[k], 1'b0, now_tick + 48'd300 + 48'(k));
    wait_cycles(150);
    for (int k = 50; k < 60; k++)
      cancel(CH_PRS1, sessions[k]);
    wait_idle();

    // time orders keep leaving while the session queue waits for credits
    for (int waited = 0; waited < 20000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      if (model.owed(now_tick, 1'b0) == 0)
        owed_since = cycle;
      else if (cycle - (last_time_msg_cycle > owed_since ? last_time_msg_cycle : owed_since) > 400)
        error($sformatf("no time expiry for %0d cycles during the session drain, %0d time orders due",
                        cycle - last_time_msg_cycle, model.owed(now_tick, 1'b0)));
      wait_cycles(48);
    end
    if (status[1])
      error("the session drain did not finish");
    time_lateness = model.max_time_lateness;
    wait_cycles(64);
    model.drain_finished();
    wait_owed(1'b1, 4000);
    $display("session: drain of the first close took %0d cycles, %0d session expiries", cycle - close_at,
             model.session_expired);
    $display("FIGURE session_drain_cycles %0d", cycle - close_at);
    $display("FIGURE session_time_lateness_max %0d", time_lateness);

    // Market states 5 to 7 read as open. Time orders fall due in each and must
    // leave, and the second close below comes from state 7.
    for (int state = 5; state < 8; state++) begin
      longint count_before;
      int     waited;
      for (int k = 0; k < 8; k++)
        arm(k % 2, take_handle(k), 1'b0, now_tick + 48'd40);
      wait_idle();
      market = 3'(state);
      count_before = msg_count;
      waited = 0;
      while (msg_count < count_before + 8 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (msg_count < count_before + 8)
        error($sformatf("%0d of 8 due orders left while the market state read %0d", msg_count - count_before, state));
    end

    // the second close takes the orders armed during the first drain
    market = MKT_CLOSED;
    wait_cycles(80);
    market = MKT_OPEN;
    for (int waited = 0; waited < 8000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      wait_cycles(48);
    end
    wait_cycles(64);
    model.drain_finished();
    wait_owed(1'b1, 4000);

    // A close over uneven banks, so that some draining lists run empty while
    // others still drain. The receiver holds its credits first, so the
    // session queue fills and stops the drain.
    begin
      int counts[BANKS] = '{1, 3, 0, 45, 6, 70, 1, 30};
      for (int bank = 0; bank < BANKS; bank++)
        for (int i = 0; i < counts[bank]; i++)
          arm(i % 2, 1200 + i * BANKS + bank, 1'b1, now_tick + 48'd50000);
      for (int i = 0; i < 12; i++)
        arm(i % 2, 1800 + i * BANKS + 2, 1'b0, now_tick + 48'd200 + 48'(rng.below(600)));
      wait_idle();
      wait_cycles(40);
      credit_mode = CREDIT_HOLD;
      credit_release = 0;
      market = MKT_CLOSED;
      wait_cycles(80);
      market = MKT_OPEN;
      wait_cycles(1200);
      apb_read(REG_STATUS, status);
      if (!status[1])
        error("STATUS shows no session drain while the receiver holds its credits");
      credit_mode = CREDIT_SLOW;
      credit_every = 4;
      owed_since = cycle;
      for (int waited = 0; waited < 12000; waited += 64) begin
        apb_read(REG_STATUS, status);
        if (!status[1])
          break;
        if (model.owed(now_tick, 1'b0) == 0)
          owed_since = cycle;
        else if (cycle - (last_time_msg_cycle > owed_since ? last_time_msg_cycle : owed_since) > 400)
          error($sformatf("no time expiry for %0d cycles during the drain over uneven banks, %0d time orders due",
                          cycle - last_time_msg_cycle, model.owed(now_tick, 1'b0)));
        wait_cycles(48);
      end
      if (status[1])
        error("the session drain over uneven banks did not finish");
      wait_cycles(64);
      model.drain_finished();
      wait_owed(1'b1, 8000);
    end
    credit_mode = CREDIT_PROMPT;
    finish_run(now_tick + 48'd4096, 48'd4, 1'b1);

    empty_bank_sweep();
    waiting_arms_sweep();
  endtask

  // TEST: COLLIDE
  // Events on one bank from all four channels while the same bank commits a
  // burst of expiries, so that the lock table runs close to full.
  task automatic crowded_lock_case(int bank);
    int        due_handles[$];
    int        held[$];
    bit [47:0] due;
    bit        strict_was;
    int        bound_was;

    strict_was = model.strict;
    bound_was = model.bound;
    model.strict = 0;
    model.bound = 64;
    run_time('0, 0);
    credit_mode = CREDIT_PROMPT;
    due = now_tick + 48'd400;
    for (int i = 0; i < 64; i++) begin
      due_handles.push_back(take_handle(bank));
      arm(i % 2, due_handles[i], 1'b0, due + 48'(i % 4));
    end
    for (int i = 0; i < 80; i++) begin
      held.push_back(take_handle(bank));
      arm(i % 2, held[i], 1'b0, due + 48'd3000);
    end
    wait_idle();
    wait_cycles(16);

    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 80; i++)
        modify((i + round) % 2, held[i], 1'b0, due + 48'd600 + 48'(4 * i + round));
    for (int i = 0; i < 80; i++) begin
      fill(held[i], 1'b0);
      trigger(held[i], 1'b0);
    end
    for (int i = 0; i < 80; i += 3) begin
      fill(held[i], 1'b1);
      trigger(held[i + 1], 1'b1);
    end
    wait_cycles(24);
    now_tick = due + (48'd2 << model.slot_shift);
    wait_idle();
    wait_owed(1'b0, 8000);
    model.strict = strict_was;
    model.bound = bound_was;
  endtask

  // Expiries from every bank while partial fills, marks and modifies of other
  // orders keep banks 4 to 7 busy. Confirms wait behind those events, so the
  // commits hold all their entries, and the banks release event entries in
  // the same cycles. Full fills of some of the expiring orders race their
  // commits.
  task automatic crowded_commit_case();
    int        due_handles[$];
    int        held[$];
    bit [47:0] due;
    bit        strict_was;
    int        bound_was;

    strict_was = model.strict;
    bound_was = model.bound;
    model.strict = 0;
    model.bound = 64;
    run_time('0, 0);
    credit_mode = CREDIT_PROMPT;
    due = now_tick + 48'd400;
    for (int i = 0; i < 192; i++) begin
      due_handles.push_back(take_handle(i % BANKS));
      arm(i % 2, due_handles[i], 1'b0, due + 48'(i % 8));
    end
    for (int i = 0; i < 128; i++) begin
      held.push_back(take_handle(4 + i % 4));
      arm(i % 2, held[i], 1'b0, due + 48'd5000);
    end
    wait_idle();
    wait_cycles(16);

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 128; i++) begin
        fill(held[i], 1'b0);
        trigger(held[i], 1'b0);
        modify((i + round) % 2, held[i], 1'b0, due + 48'd5000 + 48'(round));
        if (i % 4 == round)
          fill(due_handles[(round * 32 + i / 4) % 192], 1'b1);
      end
    end
    now_tick = due + (48'd2 << model.slot_shift);
    wait_idle();
    wait_owed(1'b0, 8000);
    model.strict = strict_was;
    model.bound = bound_was;
  endtask

  task automatic test_collide();
    int        held[$];
    bit [31:0] value;
    bit [47:0] far;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd2000);
    wait_cycles(32);
    far = now_tick + 48'd100000;

    // two lanes on one handle in one cycle, with outcomes that do not depend on the tie
    for (int kind = 0; kind < 11; kind++) begin
      for (int k = 0; k < 4; k++) begin
        int h;
        int first;
        int second;
        bit all_four;
        h = take_handle((kind + k) % BANKS);
        if (kind != 0) begin
          arm(CH_PRS0, h, 1'b0, far + 48'(kind * 64 + k));
          wait_idle();
          wait_cycles(12);
        end
        first = CH_PRS0;
        second = CH_PRS1;
        all_four = 1'b0;
        case (kind)
          0: begin
            bit [2:0] gen;
            gen = next_gen(h);
            push(CH_PRS0, parser_word(OP_ARM, h, gen, 1'b0, far));
            push(CH_PRS1, parser_word(OP_ARM, h, gen, 1'b0, far));
          end
          1: begin
            cancel(CH_PRS0, h);
            fill(h, 1'b1);
            second = CH_FILL;
          end
          2: begin
            cancel(CH_PRS1, h);
            trigger(h, 1'b1);
            first = CH_PRS1;
            second = CH_TRIG;
          end
          3: begin
            modify(CH_PRS0, h, 1'b0, now_tick + 48'd200 + 48'(k));
            trigger(h, 1'b0);
            second = CH_TRIG;
          end
          4: begin
            fill(h, 1'b0);
            trigger(h, 1'b0);
            first = CH_FILL;
            second = CH_TRIG;
          end
          5: begin
            fill(h, 1'b1);
            trigger(h, 1'b1);
            first = CH_FILL;
            second = CH_TRIG;
          end
          6: begin
            modify(CH_PRS1, h, 1'b0, now_tick + 48'd300 + 48'(k));
            fill(h, 1'b0);
            first = CH_PRS1;
            second = CH_FILL;
          end
          7: begin
            // a fill one cycle older than a cancel reaches the lock table with it
            fill(h, 1'b1);
            wait_cycles(1);
            cancel(CH_PRS0, h);
            first = CH_FILL;
            second = CH_PRS0;
          end
          8: begin
            modify(CH_PRS0, h, 1'b0, far + 48'(kind * 64 + k + 1));
            push(CH_PRS1, parser_word(OP_ARM, h, gen_used[h] + 3'd1, 1'b0, far));
            fill(h, 1'b0);
            trigger(h, 1'b0);
            all_four = 1'b1;
          end
          9: begin
            cancel(CH_PRS0, h);
            cancel(CH_PRS1, h);
            fill(h, 1'b1);
            trigger(h, 1'b1);
            all_four = 1'b1;
          end
          default: begin
            trigger(h, 1'b1);
            wait_cycles(1);
            cancel(CH_PRS1, h);
            first = CH_TRIG;
            second = CH_PRS1;
          end
        endcase
        wait_idle();
        if (all_four && (last_accept[CH_PRS0] != last_accept[CH_PRS1] || last_accept[CH_PRS0] != last_accept[CH_FILL]
                         || last_accept[CH_PRS0] != last_accept[CH_TRIG]))
          error($sformatf("collision %0d: the four commands were not accepted in one cycle", kind));
        else if (!all_four && kind < 7 && last_accept[first] != last_accept[second])
          error($sformatf("collision %0d: the two commands were accepted in cycles %0d and %0d", kind,
                          last_accept[first], last_accept[second]));
        else if ((kind == 7 || kind == 10) && last_accept[second] != last_accept[first] + 1)
          error($sformatf("collision %0d: the second command was not accepted one cycle after the first", kind));
        wait_cycles(16);
      end
    end

    // cancel, modify, fill and triggers of expiring orders, the shaper halted
    market = MKT_HALT;
    wait_cycles(4);
    for (int k = 0; k < 14; k++) begin
      held.push_back(take_handle(k % BANKS));
      arm(k % 2, held[k], 1'b0, now_tick + 48'd1);
    end
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + 48'd64;
    wait_cycles(120);
    for (int k = 0; k < 3; k++)
      cancel(CH_PRS0, held[k]);
    for (int k = 3; k < 6; k++)
      modify(CH_PRS1, held[k], 1'b0, now_tick + 48'd400 + 48'(k));
    fill(held[6], 1'b1);
    fill(held[7], 1'b0);
    trigger(held[8], 1'b1);
    trigger(held[9], 1'b0);
    fill(held[10], 1'b1, now_tick);
    wait_idle();
    wait_cycles(32);
    market = MKT_OPEN;
    wait_cycles(200);

    // a refused full fill is not overtaken by a later modify
    // A gap of one would give the modify the full fill's stamp, a tie, so it is left out.
    for (int gap = 2; gap < 8; gap++) begin
      int h;
      h = take_handle(gap % BANKS);
      arm(CH_PRS0, h, 1'b0, far + 48'(gap));
      wait_idle();
      wait_cycles(12);
      fill(h, 1'b0);
      fill(h, 1'b1);
      wait_cycles(gap);
      modify(gap % 2, h, 1'b0, far + 48'd4096);
      wait_idle();
      wait_cycles(24);
    end

    // nor by a later expiry commit that waits for a credit
    credit_mode = CREDIT_HOLD;
    use_up_credits();
    for (int gap = 3; gap < 7; gap++) begin
      int h;
      h = take_handle(gap % BANKS);
      queue_bait(h);
      if (gap % 2 == 0)
        trigger(h, 1'b0);
      else
        fill(h, 1'b0);
      wait_cycles(1);
      if (gap % 2 == 0)
        trigger(h, 1'b1);
      else
        fill(h, 1'b1);
      wait_cycles(gap);
      credit_release = 1;
      wait_cycles(48);
      use_up_credits();
    end
    credit_mode = CREDIT_PROMPT;
    wait_cycles(16);

    // rejected commands
    begin
      int h;
      h = take_handle(3);
      arm(CH_PRS0, h, 1'b0, now_tick + 48'd600);
      wait_idle();
      wait_cycles(12);
      for (int op = 4; op < 8; op++)
        push(op % 2, parser_word(3'(op), h, gen_used[h], 1'b0, now_tick));
      push(CH_PRS0, parser_word(OP_NONE, h, gen_used[h], 1'b0, now_tick));
      push(CH_PRS1, parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0, 30'h1));
      push(CH_PRS0, parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0, 30'h2000_0000));
      push(CH_PRS1, parser_word(OP_MODIFY, h, gen_used[h], 1'b0, now_tick, 30'h0001_0000));
      push(CH_PRS0, parser_word(OP_ARM, h, gen_used[h] + 3'd1, 1'b0, now_tick + 48'd50));
      push(CH_PRS1, parser_word(OP_CANCEL, h, gen_used[h] + 3'd1, 1'b0, '0));
      push(CH_PRS0, parser_word(OP_MODIFY, h, gen_used[h] + 3'd2, 1'b0, now_tick + 48'd50));
      push(CH_FILL, notice_word(2'd2, gen_used[h], h, '0));
      push(CH_FILL, notice_word(2'd3, gen_used[h], h, '0));
      push(CH_FILL, notice_word(2'd1, gen_used[h] + 3'd4, h, '0));
      push(CH_TRIG, notice_word(2'd2, gen_used[h], h, '0));
      push(CH_TRIG, notice_word(2'd3, gen_used[h], h, '0));
      push(CH_TRIG, notice_word(2'd1, gen_used[h] + 3'd5, h, '0));
      wait_idle();
      h = take_handle(4);
      push(CH_PRS1, parser_word(OP_CANCEL, h, gen_used[h], 1'b0, '0));
      push(CH_FILL, notice_word(2'd0, gen_used[h], h, '0));
      wait_idle();
    end

    // fills later than the order's tick
    for (int k = 0; k < 4; k++) begin
      int h;
      h = take_handle(k);
      arm(CH_PRS1, h, 1'b0, now_tick + 48'd5000 + 48'(k));
      wait_idle();
      wait_cycles(12);
      fill(h, k == 3, now_tick + 48'd6000);
      wait_idle();
    end

    crowded_lock_case(6);
    crowded_commit_case();

    wait_cycles(32);
    apb_read(REG_REJECTED, value);
    $display("collide: REJECTED reads %0d, the model counts %0d", value, model.rejected);
    finish_run(now_tick + 48'd2048, 48'd8, 1'b1);
  endtask

  // TEST: LINK
  task automatic test_link();
    int        baits[$];
    bit [47:0] far;
    longint    start;
    real       notice_rate;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd5000);
    wait_cycles(32);
    far = 48'd1 << 22;

    for (int h = 0; h < 1024; h++)
      arm(h % 2, h, 1'b0, far + 48'(rng.below(1 << 20)));
    wait_idle();
    wait_cycles(32);

    credit_mode = CREDIT_HOLD;
    use_up_credits();
    for (int k = 0; k < 10; k++) begin
      baits.push_back(take_handle(k % BANKS));
      arm(k % 2, baits[k], 1'b0, now_tick);
    end
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + 48'd32;
    wait_cycles(64);

    // two rounds of modifies to earlier slots at full rate on both parser channels
    for (int h = 0; h < 1024; h++)
      modify(h % 2, h, 1'b0, now_tick + 48'd600 + 48'(rng.below(2400)));
    for (int h = 0; h < 1024; h++) begin
      if (h % 16 == 15)
        cancel(h % 2, h);
      else
        modify(h % 2, h, 1'b0, now_tick + 48'd300 + 48'(rng.below(1600)));
    end

    // partial fills and marks meanwhile take the lane that the list credits leave free
    wait_cycles(40);
    start = cycle + 1;
    for (int h = 0; h < 512; h++) begin
      push(CH_FILL, notice_word(2'd0, gen_used[h], h, '0));
      push(CH_TRIG, notice_word(2'd0, gen_used[512 + h], 512 + h, '0));
    end
    while (offer_valid[CH_FILL] || offer_valid[CH_TRIG] || queued[CH_FILL].size() > 0 || queued[CH_TRIG].size() > 0)
      wait_cycles(1);
    notice_rate = ratio(1024, (last_accept[CH_FILL] > last_accept[CH_TRIG] ? last_accept[CH_FILL] : last_accept[CH_TRIG])
                              - start + 1);
    $display("FIGURE link_notice_rate %0.3f", notice_rate);
    if (offer_valid[CH_PRS0] == 0 && queued[CH_PRS0].size() == 0)
      error("the modifies ended before the notices, so the notice rate was not measured under load");
    if (notice_rate < 0.95)
      error($sformatf("fills and marks ran at %0.3f a cycle during the modifies, the lanes leave at least 1.0",
                      notice_rate));

    // fills of queued orders meanwhile, each followed by a credit
    for (int k = 0; k < 5; k++) begin
      fill(baits[k], 1'b1);
      wait_cycles(5);
      credit_release = credit_release + 1;
      wait_cycles(100);
    end
    wait_idle();
    credit_mode = CREDIT_PROMPT;
    wait_cycles(64);

    // Time runs slower than the expiry path, so lateness shows the lists and not the shaper.
    model.max_lateness = 0;
    far = now_tick + 48'd2400;
    run_time(48'd1, 4);
    for (int waited = 0; waited < 16000 && (!tick_reached(now_tick, far) || model.owed(now_tick, 1'b0) > 0); waited += 64)
      wait_cycles(64);
    $display("FIGURE link_lateness_max %0d", model.max_lateness);

    // arms on the even banks alone, so that their inserts meet at the head tables of one parity
    run_time('0, 0);
    for (int k = 0; k < 256; k++)
      arm(k % 2, take_handle(2 * (k % 4)), 1'b0, now_tick + 48'd100 + 48'(k % 64));
    wait_idle();
    finish_run(now_tick + 48'd256, 48'd1, 1'b1);
  endtask

  // rst_n cut into each cycle of a SLOT_SHIFT transfer, after odd and even numbers of writes.
  // The expiry of one order shows the reloaded SLOT_SHIFT: 4 lets it go before tick origin+56,
  // 6 holds it until origin+64.
  task automatic transfer_reset_sweep();
    for (int offset = 0; offset < 24; offset++) begin
      int        shift;
      int        h;
      bit [47:0] origin;
      longint    count_before;
      shift = offset % 2 == 0 ? 4 : 6;
      if (model.live_count() != 0)
        error($sformatf("%0d orders armed before SLOT_SHIFT is changed", model.live_count()));
      apb_write(REG_TOKEN_DEPTH, 32'd255);
      if ((offset / 2) % 2 == 1)
        apb_write(REG_TOKEN_DEPTH, 32'd255);
      pulse_done = 1'b0;
      fork
        begin
          @(apb_access_phase);
          #(0.3 + period_ns * offset);
          rst_n = 1'b0;
          #(period_ns * 2);
          rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      apb_write(REG_SLOT_SHIFT, 32'(shift));
      wait (pulse_done);
      wait_cycles(2);
      wait_ready();
      model.slot_shift = shift;
      pclk_cycles(4);

      origin = ((now_tick >> 6) + 48'd2) << 6;
      h = take_handle(offset % BANKS);
      arm(CH_PRS0, h, 1'b0, origin + 48'd5);
      wait_idle();
      count_before = msg_count;
      set_time(origin);
      run_time(48'd1, 1);
      while (msg_count == count_before && !tick_reached(now_tick, origin + 48'd160))
        wait_cycles(1);
      run_time('0, 0);
      if (msg_count == count_before)
        error($sformatf("no expiry after rst_n at transfer offset %0d", offset));
      else if (shift == 4 && tick_reached(now_tick, origin + 48'd56))
        error($sformatf("expiry at tick 0x%0h after rst_n at transfer offset %0d: the core does not use SLOT_SHIFT 4",
                        now_tick, offset));
    end
    apb_write(REG_SLOT_SHIFT, 32'd4);
    pclk_cycles(8);
    model.slot_shift = 4;
  endtask

  // TEST: RESET_CORE
  task automatic test_reset_core();
    bit [47:0] due;

    configure(1'b1, 4, 16'h0020, 2);
    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_offer_pct = 40;
    gen_min_delay = 16;
    gen_max_delay = 600;
    credit_mode = CREDIT_PROMPT;
    set_time(48'd3000);
    run_time(48'd1, 1);
    auto_all(1'b1);
    wait_cycles(1200 + rng.below(200));

    // rst_n alone in mid-traffic, at its minimum length, the receiver reset with it
    auto_all(1'b0);
    credit_mode = CREDIT_HOLD;
    pulse_core_reset(0.37 + 0.05 * rng.below(10), 2);
    wait (!rst_n);
    for (int ch = 0; ch < 4; ch++) begin
      offer_valid[ch] = 1'b0;
      queued[ch].delete();
    end

    // offered through the reset, so each is taken in the first cycle that its port is ready
    due = ((now_tick + 48'd1500) & ~48'd1023) + 48'd100;
    arm(CH_PRS0, 11, 1'b0, due);
    arm(CH_PRS1, 12, 1'b0, due + 48'd2);
    fill(13, 1'b1);
    trigger(14, 1'b0);
    wait (pulse_done);
    wait_ready();
    wait_idle();
    for (int ch = 0; ch < 4; ch++)
      if (last_accept[ch] != first_ready[ch])
        error($sformatf("channel %0d accepted in cycle %0d, its ready returned in cycle %0d", ch, last_accept[ch],
                        first_ready[ch]));
    pclk_cycles(12);
    apb_expect(REG_EXPIRED, 32'h0, "EXPIRED after rst_n");
    apb_expect(REG_LATE_FILLS, 32'h0, "LATE_FILLS after rst_n");
    apb_expect(REG_REJECTED, 32'(model.rejected), "REJECTED after rst_n and the two notices for free orders");

    // a burst in the same slot, held back by the reloaded token rate and by the eight credits
    for (int k = 0; k < 20; k++)
      arm(k % 2, 100 + k * 3, 1'b0, due + 48'd3 + 48'(k % 8));
    wait_idle();
    msg_cycles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    run_time(48'd1, 2);
    while (!tick_reached(now_tick, due + 48'd400))
      wait_cycles(1);
    record_messages = 1'b0;
    if (model.expired != EXP_CREDITS)
      error($sformatf("%0d expiries left on the %0d credits after rst_n", model.expired, EXP_CREDITS));
    if (msg_ticks.size() > 0 && tick_reached(msg_ticks[0], due + 48'd200))
      error($sformatf("first expiry after rst_n at tick 0x%0h for tick 0x%0h: SLOT_SHIFT 4 was not reloaded",
                      msg_ticks[0], due));
    if (msg_cycles.size() >= 8 && msg_cycles[7] - msg_cycles[2] < 30)
      error($sformatf("expiries 3 to 8 after rst_n took %0d cycles: TOKEN_RATE 0x20 was not reloaded",
                      msg_cycles[7] - msg_cycles[2]));
    credit_mode = CREDIT_PROMPT;
    wait_owed(1'b0, 4000);
    $display("reset_core: %0d expiries after rst_n", model.expired);
    drain_book(now_tick + 48'd2048, 48'd4, 1'b1);
    check_counters();

    transfer_reset_sweep();
    finish_run(now_tick + 48'd256, 48'd8, 1'b1);

    credit_excess_case();
    head_port_reset_case();
  endtask

  // TEST: RESET_APB
  task automatic test_reset_apb();
    int        book[$];
    bit [31:0] value;

    configure(1'b1, 10, 16'h0010, 2);
    model.strict = 0;
    model.bound = 64;
    set_time(48'd10000);
    wait_cycles(32);
    for (int h = 0; h < 200; h++) begin
      book.push_back(h);
      arm(h % 2, h, 1'b0, now_tick + (48'd1 << 20) + 48'(h * 64));
    end
    wait_idle();
    gen_quiet = 80;
    gen_offer_pct = 25;
    gen_min_delay = 2000;
    gen_max_delay = 6000;
    gen_arm_pct = 70;
    gen_modify_pct = 20;
    auto_all(1'b1);

    for (int round = 0; round < 8; round++) begin
      int        due[$];
      longint    start_count;
      longint    first_at;
      real       rate;
      bit [31:0] data;
      bit        failed;
      bit        held;

      // an odd or even number of writes ahead of the one that is cut
      apb_write(REG_TOKEN_RATE, 32'h0010);
      apb_write(REG_CTRL, 32'h1);
      if (round % 2 == 1)
        apb_write(REG_TOKEN_DEPTH, 32'd2);
      pclk_cycles(8);

      // in round 0 presetn meets the write itself, which is then held and lands after the reset
      held = 1'b0;
      if (round == 0) begin
        pulse_apb_reset(12.0, 2);
        apb_write(REG_TOKEN_DEPTH, 32'd3);
        held = apb_held;
        $display("reset_apb: the write %s", held ? "met presetn and was held until the reset ended"
                                                   : "completed before presetn");
      end else begin
        apb_write(REG_TOKEN_DEPTH, 32'd3);
        pulse_apb_reset(1.1 + 10.0 * (round - 1), 2);
      end
      if (!held) begin
        wait (!presetn);
        wait (presetn);
      end

      // an access in the first cycle after presetn
      apb_access(1'b0, REG_TOKEN_DEPTH, '0, data, failed);
      if (data != (held ? 32'd3 : RESET_TOKEN_DEPTH) || failed)
        error($sformatf("first access after presetn reads TOKEN_DEPTH 0x%0h (pslverr %0d)%s", data, failed,
                        held ? ", after a write held through the reset" : ""));
      apb_expect(REG_CTRL, 32'h0, "CTRL after presetn");
      apb_expect(REG_TOKEN_RATE, RESET_TOKEN_RATE, "TOKEN_RATE after presetn");
      apb_expect(REG_SLOT_SHIFT, 32'(model.slot_shift), "SLOT_SHIFT after presetn alone");
      pclk_cycles(12);
      apb_read(REG_EXPIRED, value);
      if (value != 32'(model.expired))
        error($sformatf("EXPIRED reads %0d after presetn, %0d were sent", value, model.expired));

      // RUN is clear in the core, so due orders stay. The background traffic
      // pauses meanwhile, because under it the banks alone took up to 424
      // cycles for 33 expiries, and the rate check below could not separate
      // the two token rates.
      auto_all(1'b0);
      wait_idle();
      for (int k = 0; k < 40; k++) begin
        due.push_back(take_handle(k % BANKS));
        arm(k % 2, due[k], 1'b0, now_tick + 48'd8);
      end
      wait_idle();
      start_count = msg_count;
      now_tick = now_tick + 48'd4096;
      wait_cycles(300);
      if (msg_count != start_count)
        error($sformatf("%0d expiries left after presetn cleared RUN", msg_count - start_count));

      // RUN set alone: from a full bucket of 16, 33 expiries need at least 272
      // cycles at the old TOKEN_RATE and 64 at the reset one
      fork
        apb_write(REG_CTRL, 32'h1);
      join_none
      timed_expiries(40, 4000, rate, first_at);
      if (msg_cycles.size() >= 33 && msg_cycles[32] - msg_cycles[0] > 200)
        error($sformatf("33 expiries took %0d cycles after RUN: the core did not take the reset TOKEN_RATE",
                        msg_cycles[32] - msg_cycles[0]));
      wait_cycles(64);
      auto_all(1'b1);
    end

    apb_write(REG_TOKEN_RATE, 32'hFFFF);
    apb_write(REG_TOKEN_DEPTH, 32'd255);
    pclk_cycles(8);
    finish_run(now_tick + (48'd1 << 20) + 48'd16384, 48'd256, 1'b1);
  endtask

  // TEST: RESET_BOTH
  task automatic test_reset_both();
    bit [31:0] value;
    bit [11:0] counters[6] = '{REG_EXPIRED, REG_LOCK_PEAK, REG_REJECTED, REG_LATE_FILLS, REG_LOCK_PEAK, REG_EXPIRED};

    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_offer_pct = 50;
    gen_min_delay = 16;
    gen_max_delay = 1200;

    // both resets at their minimum length from a random state
    for (int round = 0; round < 3; round++) begin
      int shift;
      shift = rng.between(4, 8);
      configure(1'b1, shift, rng.between(16'h0040, 16'hFFFF), rng.between(4, 255));
      credit_mode = rng.chance(50) ? CREDIT_PROMPT : CREDIT_SLOW;
      credit_every = 2;
      // at most 2^(shift-4) ticks a cycle, so that a slot lasts 16 cycles
      run_time(48'(rng.between(1, shift >= 6 ? 4 : 1 << (shift - 4))), 1);
      auto_all(1'b1);
      wait_cycles(rng.between(300, 900));
      auto_all(1'b0);
      apb_read(REG_LOCK_PEAK, value);
      if (value == 0)
        error("LOCK_PEAK reads zero before the resets, so the first reads after them prove nothing");

      // rst_n is released first in even rounds, presetn in odd ones
      begin
        real phase;
        phase = 0.05 * rng.below(20);
        pulse_core_reset(phase, round % 2 == 0 ? 2 : 20);
        pulse_apb_reset(phase, 2);
      end
      wait (pulse_done);
      wait (presetn);

      // First accesses after both resets, back to back. The counts from before
      // the resets must not show, even before the core has sent its first
      // status word. The first response is registered while the APB side
      // still leaves reset, so the second and later ones carry the test.
      foreach (counters[i]) begin
        apb_read(counters[i], value);
        if (value != 0)
          error($sformatf("register 0x%03h reads %0d in access %0d after both resets", counters[i], value, i + 1));
      end

      wait_cycles(2);
      wait_ready();
      if (ready_time < presetn_rise_time)
        error("ports became ready before presetn was released");
      wait_idle();
      run_time('0, 0);
      model.slot_shift = 10;
      pclk_cycles(12);
      apb_expect(REG_CTRL, 32'h0, "CTRL after both resets");
      apb_expect(REG_SLOT_SHIFT, RESET_SLOT_SHIFT, "SLOT_SHIFT after both resets");
      apb_expect(REG_TOKEN_RATE, RESET_TOKEN_RATE, "TOKEN_RATE after both resets");
      apb_expect(REG_TOKEN_DEPTH, RESET_TOKEN_DEPTH, "TOKEN_DEPTH after both resets");
      apb_expect(REG_EXPIRED, 32'h0, "EXPIRED after both resets");
      apb_expect(REG_LATE_FILLS, 32'h0, "LATE_FILLS after both resets");
      apb_read(REG_STATUS, value);
      if (value[1:0] != 2'b01)
        error($sformatf("STATUS reads 0x%0h after both resets", value));

      // Arms while RUN is still clear and the time count moves a slot every
      // cycle. Half are due at once and half lie more than a revolution
      // ahead, and each expires, none before its tick, once RUN is set.
      credit_mode = CREDIT_PROMPT;
      run_time(48'd1 << 10, 1);
      wait_cycles(rng.between(1, 12));
      for (int k = 0; k < 16; k++) begin
        arm(k % 2, take_handle(k % BANKS), 1'b0, k < 8 ? now_tick + 48'd5 : now_tick + (48'd300 << 10));
        wait_cycles(3);
      end
      wait_idle();
      run_time('0, 0);
      apb_write(REG_CTRL, 32'h1);
      pclk_cycles(8);
      drain_book(now_tick + (48'd320 << 10), 48'd1024, 1'b1);
      if (model.live_count() != 0)
        error($sformatf("%0d orders still armed after the drain", model.live_count()));
      check_counters();
    end

    test_mode_resets();
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(8);
    for (int k = 0; k < 16; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd5);
    wait_idle();
    finish_run(now_tick + 48'd2048, 48'd8, 1'b1);

    crossing_stopped_clock_case();
  endtask

  // The same pulses of rst_n and presetn, first in normal and then in test
  // mode. Test mode bypasses the two synchronizer stages and the unit reset
  // registers, so the ports are ready three clk cycles sooner and pready
  // rises two pclk cycles sooner.
  task automatic test_mode_resets();
    longint core_gap[2];
    int     apb_gap[2];

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      @(posedge clk);
      #(0.3);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #(0.3);
      rst_n = 1'b1;
      wait_ready();
      core_gap[mode] = ready_cycle - release_cycle;

      @(posedge pclk);
      #(1.0);
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      #(1.0);
      presetn = 1'b1;
      apb_gap[mode] = 0;
      while (apb_pready !== 1'b1 && apb_gap[mode] < 16) begin
        @(posedge pclk);
        #(APB_SAMPLE_NS);
        apb_gap[mode]++;
      end
      pclk_cycles(12);
    end
    test_mode = 1'b0;

    $display("reset_both: ready %0d and %0d clk cycles after rst_n, pready %0d and %0d pclk cycles after presetn",
             core_gap[0], core_gap[1], apb_gap[0], apb_gap[1]);
    if (core_gap[0] - core_gap[1] != 3)
      error($sformatf("ports ready %0d clk cycles after rst_n in test mode and %0d in normal mode", core_gap[1],
                      core_gap[0]));
    if (apb_gap[0] - apb_gap[1] != 2)
      error($sformatf("pready high %0d pclk cycles after presetn in test mode and %0d in normal mode", apb_gap[1],
                      apb_gap[0]));
  endtask

  // COUNT GOING BACK UNDER THE WALKER
  // The count steps one slot forward and, 1 to 24 cycles later, back to
  // where it was, so that it goes back in each cycle of the walker's move.
  // An order armed further ahead must wait for its own slot, and orders
  // armed after the sweep must leave once their slots end.
  task automatic time_back_sweep();
    bit [47:0] width;
    bit [47:0] origin;
    int        later;

    run_time('0, 0);
    width = 48'd1 << model.slot_shift;
    later = take_handle(3);
    arm(CH_PRS0, later, 1'b0, now_tick + 48'd80 * width);
    wait_idle();
    wait_cycles(40);

    for (int delay = 1; delay <= 24; delay++) begin
      origin = now_tick;
      now_tick = origin + width;
      wait_cycles(delay);
      now_tick = origin;
      wait_cycles(40);
      now_tick = origin + width;
      wait_cycles(40);
    end

    for (int k = 0; k < 8; k++)
      arm(k % 2, take_handle(k), 1'b0, now_tick + 48'(k + 1) * width);
    wait_idle();
    drain_book(now_tick + 48'd100 * width, 48'd2, 1'b0);
    if (model.live_count() != 0)
      error($sformatf("%0d orders still armed after the count went back under the walker", model.live_count()));
  endtask

  // DUE LIST WHILE THE COUNT IS BACK
  // With RUN clear, orders armed with ticks already past wait on the due
  // list of one bank. The count then goes back before their ticks and RUN is
  // set, so every due pop finds its order not due and places it on the due
  // list again, while moving modifies and arms keep the same bank's link
  // queue busy. No order may leave before its tick, and every one leaves
  // once the count passes it. The lateness bound is left unchecked here,
  // because it takes a count that never goes back.
  task automatic due_loop_case(int bank);
    bit [47:0] width;
    bit [47:0] origin;
    int        movers[$];
    int        due[$];
    longint    count_before;

    run_time('0, 0);
    width = 48'd1 << model.slot_shift;
    apb_write(REG_CTRL, 32'h0);
    pclk_cycles(8);
    wait_cycles(100);
    for (int k = 0; k < 6; k++) begin
      movers.push_back(take_handle(bank));
      arm(k % 2, movers[k], 1'b0, now_tick + 48'd600 * width + 48'(k));
    end
    origin = now_tick;
    for (int k = 0; k < 6; k++) begin
      due.push_back(take_handle(bank));
      arm(k % 2, due[k], 1'b0, origin - 48'(k + 2) * width);
    end
    wait_idle();
    wait_cycles(40);

    model.late_check = 0;
    now_tick = origin - 48'd20 * width;
    count_before = msg_count;
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(4);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++) begin
        modify(k % 2, movers[k], 1'b0, now_tick + 48'(700 + 50 * round) * width + 48'(k));
        modify(k % 2, due[k], 1'b0, origin - 48'(k + 2 + round) * width);
      end
      for (int k = 0; k < 4; k++)
        arm(k % 2, take_handle(bank), 1'b0, now_tick + 48'(40 + k) * width);
    end
    wait_idle();
    wait_cycles(200);
    if (msg_count != count_before)
      error($sformatf("%0d expiries while the count stood before every due tick", msg_count - count_before));

    now_tick = origin;
    wait_owed(1'b0, 2000);
    foreach (movers[k])
      cancel(k % 2, movers[k]);
    wait_idle();
    drain_book(now_tick + 48'd64 * width, 48'd2, 1'b0);
    model.late_check = 1;
    if (model.live_count() != 0)
      error($sformatf("%0d orders still armed after the due list was popped with the count back", model.live_count()));
  endtask

  // TEST: CONFIG
  // Reads the status registers back to back while traffic runs. Every value
  // must be one the core had, so no counter steps back and EXPIRED stays
  // within the messages seen, trailing them by at most 120 cycles.
  task automatic status_poll(int reads);
    bit [11:0] address[5] = '{REG_EXPIRED, REG_REJECTED, REG_LATE_FILLS, REG_LOCK_PEAK, REG_STATUS};
    bit [31:0] previous[5] = '{default: '0};
    bit [31:0] value;
    longint    at;

    for (int k = 0; k < reads; k++) begin
      int index;
      index = k % 5;
      apb_read(address[index], value);
      at = cycle;
      if (index < 4 && value < previous[index])
        error($sformatf("status register 0x%03h went back from %0d to %0d", address[index], previous[index], value));
      case (index)
        0: if (value > 32'(expired_log[at - 1]) || value < 32'(expired_log[at - 121]))
             error($sformatf("EXPIRED reads %0d in cycle %0d, the count was %0d 120 cycles before and %0d then", value,
                             at, expired_log[at - 121], expired_log[at - 1]));
        3: if (value > 32'(LOCK_DEPTH))
             error($sformatf("LOCK_PEAK reads %0d with %0d event entries", value, LOCK_DEPTH));
        4: if (value[2:0] != 3'b001 && value[2:0] != 3'b011)
             error($sformatf("STATUS reads 0x%0h while the core runs and the time count moves forward", value));
        default: ;
      endcase
      previous[index] = value;
    end
  endtask

  task automatic test_config();
    bit [11:0] unlisted[$];
    bit [31:0] value;
    bit        failed;
    longint    start_count;

    apb_expect(REG_CTRL, 32'h0, "CTRL");
    apb_expect(REG_SLOT_SHIFT, RESET_SLOT_SHIFT, "SLOT_SHIFT");
    apb_expect(REG_TOKEN_RATE, RESET_TOKEN_RATE, "TOKEN_RATE");
    apb_expect(REG_TOKEN_DEPTH, RESET_TOKEN_DEPTH, "TOKEN_DEPTH");
    apb_expect(REG_STATUS, 32'h1, "STATUS");
    apb_expect(REG_EXPIRED, 32'h0, "EXPIRED");
    apb_expect(REG_REJECTED, 32'h0, "REJECTED");
    apb_expect(REG_LATE_FILLS, 32'h0, "LATE_FILLS");
    apb_expect(REG_LOCK_PEAK, 32'h0, "LOCK_PEAK");

    // field widths
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_write(REG_SLOT_SHIFT, 32'hFFFF_FFFB);
    apb_write(REG_TOKEN_RATE, 32'hFFFF_FFFF);
    apb_write(REG_TOKEN_DEPTH, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, "CTRL written with ones");
    apb_expect(REG_SLOT_SHIFT, 32'h1B, "SLOT_SHIFT written with 27 and ones above the field");
    apb_expect(REG_TOKEN_RATE, 32'hFFFF, "TOKEN_RATE written with ones");
    apb_expect(REG_TOKEN_DEPTH, 32'hFF, "TOKEN_DEPTH written with ones");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_SLOT_SHIFT, 32'h4);
    apb_write(REG_TOKEN_RATE, 32'h0);
    apb_write(REG_TOKEN_DEPTH, 32'h0);
    apb_expect(REG_CTRL, 32'h0, "CTRL written with zeros");
    apb_expect(REG_SLOT_SHIFT, 32'h4, "SLOT_SHIFT written with 4 and zeros above the field");
    apb_expect(REG_TOKEN_RATE, 32'h0, "TOKEN_RATE written with zeros");
    apb_expect(REG_TOKEN_DEPTH, 32'h0, "TOKEN_DEPTH written with zeros");

    // read-only registers ignore writes
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_EXPIRED, 32'h1234);
    apb_write(REG_REJECTED, 32'h1234);
    apb_write(REG_LATE_FILLS, 32'h1234);
    apb_write(REG_LOCK_PEAK, 32'h3F);
    apb_expect(REG_EXPIRED, 32'h0, "EXPIRED after a write");
    apb_expect(REG_REJECTED, 32'h0, "REJECTED after a write");
    apb_expect(REG_LATE_FILLS, 32'h0, "LATE_FILLS after a write");
    apb_expect(REG_LOCK_PEAK, 32'h0, "LOCK_PEAK after a write");

    // unlisted addresses
    unlisted = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], '0, value, failed);
      if (!failed || value != 0)
        error($sformatf("read of unlisted 0x%03h gives 0x%0h with pslverr %0d", unlisted[i], value, failed));
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, value, failed);
      if (!failed)
        error($sformatf("write to unlisted 0x%03h gives no pslverr", unlisted[i]));
    end
    apb_expect(REG_CTRL, 32'h0, "CTRL after unlisted writes");
    apb_expect(REG_SLOT_SHIFT, 32'h4, "SLOT_SHIFT after unlisted writes");
    apb_expect(REG_TOKEN_RATE, 32'h0, "TOKEN_RATE after unlisted writes");
    apb_expect(REG_TOKEN_DEPTH, 32'h0, "TOKEN_DEPTH after unlisted writes");

    slot_shift_range_case();

    // writes while the core runs
    configure(1'b1, 5, 16'hFFFF, 255);
    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_offer_pct = 60;
    gen_min_delay = 32;
    gen_max_delay = 900;
    gen_arm_pct = 85;
    gen_modify_pct = 10;
    gen_full_pct = 10;
    gen_disarm_pct = 10;
    set_time(48'd20000);
    run_time(48'd1, 1);
    auto_all(1'b1);
    wait_cycles(1200);

    // back-to-back writes land in every cycle of the previous transfer, and the last one holds
    apb_write(REG_TOKEN_DEPTH, 32'd2);
    for (int k = 0; k < 12; k++)
      apb_write(REG_TOKEN_RATE, 32'h8000 >> k);
    apb_expect(REG_TOKEN_RATE, 32'h0010, "TOKEN_RATE after back-to-back writes");
    pclk_cycles(8);
    wait_cycles(40);
    start_count = msg_count;
    wait_cycles(480);
    if (msg_count - start_count > 34)
      error($sformatf("%0d expiries in 480 cycles at TOKEN_RATE 0x10", msg_count - start_count));
    $display("config: %0d expiries in 480 cycles at 1/16 token a cycle", msg_count - start_count);

    // back-to-back status reads trail the messages by a few pclk cycles
    begin
      bit [31:0] previous;
      previous = '0;
      for (int k = 0; k < 24; k++) begin
        longint at;
        apb_read(REG_EXPIRED, value);
        at = cycle;
        if (value < previous)
          error($sformatf("EXPIRED went back from %0d to %0d", previous, value));
        if (value > 32'(expired_log[at - 1]) || value < 32'(expired_log[at - 121]))
          error($sformatf("EXPIRED reads %0d in cycle %0d, the count was %0d 120 cycles before and %0d then", value, at,
                          expired_log[at - 121], expired_log[at - 1]));
        previous = value;
      end
    end

    apb_write(REG_CTRL, 32'h0);
    pclk_cycles(8);
    wait_cycles(16);
    start_count = msg_count;
    wait_cycles(400);
    if (msg_count != start_count)
      error($sformatf("%0d expiries with RUN clear", msg_count - start_count));

    // kills of orders that wait in the time queue while RUN is clear
    auto_all(1'b0);
    wait_idle();
    wait_cycles(80);
    begin
      int killed;
      killed = 0;
      for (int h = 0; h < ORDERS && killed < 12; h++) begin
        if (model.is_live(h) && !model.current[h].session && busy_until[h] < cycle
            && tick_reached(now_tick, slot_end(model.current[h].tick, model.slot_shift))) begin
          case (killed % 4)
            0: cancel(CH_PRS0, h);
            1: fill(h, 1'b1);
            2: trigger(h, 1'b1);
            default: modify(CH_PRS1, h, 1'b0, now_tick + 48'd2000);
          endcase
          killed++;
        end
      end
      wait_idle();
      $display("config: %0d queued orders killed with RUN clear", killed);
    end
    auto_all(1'b1);

    apb_write(REG_TOKEN_RATE, 32'hFFFF);
    apb_write(REG_TOKEN_DEPTH, 32'd255);
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(4);
    wait_cycles(200);
    status_poll(48);

    // late fills on orders that are not due
    auto_all(1'b0);
    wait_idle();
    for (int k = 0; k < 3; k++) begin
      int h;
      h = take_handle(k + 2);
      arm(CH_PRS0, h, 1'b0, now_tick + 48'd3000);
      wait_idle();
      wait_cycles(12);
      fill(h, k == 2, now_tick + 48'd3500);
      wait_idle();
    end
    finish_run(now_tick + 48'd4096, 48'd8, 1'b1);

    // time count going back
    apb_read(REG_STATUS, value);
    if (value[2])
      error("STATUS shows the time count went back before it did");
    now_tick = now_tick - 48'd10;
    wait_cycles(4);
    pclk_cycles(8);
    apb_read(REG_STATUS, value);
    if (!value[2])
      error("STATUS does not show that the time count went back");

    // the flag holds while the count runs forward again
    now_tick = now_tick + 48'd1000;
    run_time(48'd1, 1);
    pclk_cycles(8);
    apb_read(REG_STATUS, value);
    if (!value[2])
      error("STATUS cleared the time count went back without rst_n");
    time_back_sweep();
    due_loop_case(2);

    // The count steps back in every cycle up to two cycles after the release
    // of rst_n. The synchronizer and the unit reset registers still hold the
    // core in reset then, so none of these steps may set the flag.
    run_time('0, 0);
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    wait_cycles(4);
    for (int k = 0; k < 6; k++) begin
      now_tick = now_tick - 48'd1000;
      if (k == 3) begin
        #(0.3);
        rst_n = 1'b1;
      end
      wait_cycles(1);
    end
    wait_ready();
    pclk_cycles(12);
    for (int k = 0; k < 16; k++) begin
      if (k == 8) begin
        now_tick = now_tick + 48'd100_000;
        run_time(48'd1, 1);
      end
      apb_read(REG_STATUS, value);
      if (value[2])
        error($sformatf("STATUS reads 0x%0h after rst_n with the time count steady or moving forward", value));
    end
    now_tick = now_tick - 48'd10;
    wait_cycles(4);
    pclk_cycles(8);
    for (int k = 0; k < 4; k++) begin
      if (k == 2)
        now_tick = now_tick + 48'd500;
      apb_read(REG_STATUS, value);
      if (!value[2])
        error($sformatf("STATUS reads 0x%0h after the time count went back following rst_n", value));
    end
  endtask

  // EMPTY DRAINING LIST IN EACH BANK
  // One bank holds no session order at a close and carries the due time
  // orders, while the others drain uneven lists into a session queue that the
  // held credits keep full. Time expiries must keep leaving.
  task automatic empty_bank_close_case(int empty_bank);
    int        counts[BANKS] = '{1, 3, 0, 45, 6, 70, 1, 30};
    bit [31:0] status;
    longint    owed_since;

    for (int bank = 0; bank < BANKS; bank++) begin
      int rotated;
      rotated = (bank - empty_bank + 2 + BANKS) % BANKS;
      for (int i = 0; i < counts[rotated]; i++)
        arm(i % 2, take_handle(bank), 1'b1, now_tick + 48'd50000);
    end
    for (int i = 0; i < 12; i++)
      arm(i % 2, take_handle(empty_bank), 1'b0, now_tick + 48'd200 + 48'(rng.below(600)));
    wait_idle();
    wait_cycles(40);
    credit_mode = CREDIT_HOLD;
    credit_release = 0;
    market = MKT_CLOSED;
    wait_cycles(80);
    market = MKT_OPEN;
    wait_cycles(1200);
    credit_mode = CREDIT_SLOW;
    credit_every = 4;
    owed_since = cycle;
    for (int waited = 0; waited < 12000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      if (model.owed(now_tick, 1'b0) == 0)
        owed_since = cycle;
      else if (cycle - (last_time_msg_cycle > owed_since ? last_time_msg_cycle : owed_since) > 400)
        error($sformatf("no time expiry for %0d cycles during a close with bank %0d empty, %0d time orders due",
                        cycle - last_time_msg_cycle, empty_bank, model.owed(now_tick, 1'b0)));
      wait_cycles(48);
    end
    if (status[1])
      error($sformatf("the session drain with bank %0d empty did not finish", empty_bank));
    wait_cycles(64);
    model.drain_finished();
    wait_owed(1'b1, 8000);
    credit_mode = CREDIT_PROMPT;
  endtask

  task automatic empty_bank_sweep();
    int banks[7] = '{0, 1, 3, 4, 5, 6, 7};
    run_time(48'd1, 1);
    foreach (banks[i])
      empty_bank_close_case(banks[i]);
    finish_run(now_tick + 48'd4096, 48'd4, 1'b1);
  endtask

  // ARMS WAITING AT A CLOSE
  // Moving modifies hold the list credits of one bank, so session arms
  // offered behind them still wait in the parser heads and the lanes when
  // the close comes. Every arm accepted more than the settle bound before
  // the close belongs to the closing session and must expire with it.
  task automatic waiting_arms_close_case(int bank, int moves, int count, int gap);
    int        movers[$];
    longint    last;
    bit [31:0] status;

    for (int i = 0; i < moves; i++) begin
      movers.push_back(take_handle(bank));
      arm(i % 2, movers[i], 1'b0, now_tick + 48'd40000);
    end
    wait_idle();
    wait_cycles(40);

    for (int i = 0; i < moves; i++)
      modify(i % 2, movers[i], 1'b0, now_tick + 48'd20000 + 48'(i * 64));
    for (int i = 0; i < count; i++)
      arm(i % 2, take_handle(bank), 1'b1, now_tick + 48'd50000);
    wait_idle();
    last = last_accept[CH_PRS0] > last_accept[CH_PRS1] ? last_accept[CH_PRS0] : last_accept[CH_PRS1];
    while (cycle < last + gap - 1)
      wait_cycles(1);
    market = MKT_CLOSED;
    wait_cycles(80);
    market = MKT_OPEN;

    for (int waited = 0; waited < 6000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      wait_cycles(48);
    end
    if (status[1])
      error($sformatf("the drain after %0d arms behind %0d moves in bank %0d did not finish", count, moves, bank));
    wait_cycles(64);
    model.drain_finished();
    wait_owed(1'b1, 4000);
    foreach (movers[i])
      cancel(i % 2, movers[i]);
    wait_idle();
  endtask

  // The arrival stamps are 16-bit cycle counts compared by the sign of their
  // difference. The cases run once as the stamp's top bit rises (cycle
  // 32,768 after rst_n) and once more with it set, from cycle 33,000. The
  // counts of 7 and 9 arms leave the last waiting arm in the other lane.
  task automatic waiting_arms_sweep();
    int moves[8]  = '{4, 6, 8, 4, 4, 6, 8, 4};
    int counts[8] = '{8, 8, 8, 8, 7, 7, 9, 9};
    int gaps[8]   = '{9, 12, 20, 30, 9, 12, 20, 30};

    model.strict = 1;
    model.bound = 8;
    credit_mode = CREDIT_PROMPT;
    run_time(48'd1, 1);
    for (int half = 0; half < 2; half++) begin
      if (half == 1)
        while ((cycle - release_cycle) % 65536 < 33000)
          wait_cycles(1);
      foreach (moves[i]) begin
        longint errors_before;
        errors_before = bench_errors + model.errors;
        waiting_arms_close_case((i + 2 * half) % BANKS, moves[i], counts[i], gaps[i]);
        $display("session: %0d arms to bank %0d behind %0d moves, close %0d cycles after the last acceptance, stamp %0d, %0d errors",
                 counts[i], (i + 2 * half) % BANKS, moves[i], gaps[i], (cycle - release_cycle) % 65536,
                 bench_errors + model.errors - errors_before);
      end
    end
    finish_run(now_tick + 48'd4096, 48'd4, 1'b1);
  endtask

  // FIRST HEAD-TABLE CONTENTION AFTER RST_N
  // Right after rst_n the odd banks place orders into one level 1 slot in
  // pairs that reach the level 1 and 2 table together, and the cascade pops
  // them together again. Every order expires in its slot.
  task automatic head_port_reset_case();
    int        banks[4] = '{1, 5, 3, 7};
    bit [47:0] period;

    configure(1'b1, 4, 16'hFFFF, 255);
    credit_mode = CREDIT_PROMPT;
    run_time('0, 0);
    for (int round = 0; round < 2; round++) begin
      pulse_core_reset(0.3, 2);
      wait (pulse_done);
      wait_cycles(2);
      wait_ready();
      period = ((now_tick >> 12) + 48'd2) << 12;
      for (int k = 0; k < 16; k++)
        arm(k % 2, take_handle(banks[(k + 2 * round) % 4]), 1'b0, period + 48'(k * 7));
      wait_idle();
      drain_book(period + 48'd4096, 48'd4, 1'b0);
      if (model.live_count() != 0)
        error($sformatf("%0d orders of the odd banks still armed after the cascade that followed rst_n",
                        model.live_count()));
    end
    finish_run(now_tick + 48'd256, 48'd8, 1'b1);
  endtask

  // SLOT_SHIFT RANGE
  // Writes below, at and above the accepted range, then arms that must expire
  // at the smallest value while the time count runs one tick a cycle.
  task automatic slot_shift_range_case();
    bit [31:0] writes[9] = '{32'd3, 32'd4, 32'd28, 32'd27, 32'd2, 32'd0, 32'd1, 32'd31, 32'd10};
    bit [31:0] held;
    bit [31:0] value;
    bit        failed;
    bit [47:0] last_tick;
    longint    count_before;

    held = 32'd4;
    foreach (writes[i]) begin
      bit accepted;
      accepted = writes[i] >= SLOT_SHIFT_MIN && writes[i] <= SLOT_SHIFT_MAX;
      apb_access(1'b1, REG_SLOT_SHIFT, writes[i], value, failed);
      if (failed == accepted)
        error($sformatf("SLOT_SHIFT write of %0d gives pslverr %0d", writes[i], failed));
      if (accepted)
        held = writes[i];
      apb_expect(REG_SLOT_SHIFT, held, $sformatf("SLOT_SHIFT after a write of %0d", writes[i]));
    end

    configure(1'b1, SLOT_SHIFT_MIN, 16'hFFFF, 255);
    model.strict = 0;
    model.bound = 64;
    credit_mode = CREDIT_PROMPT;
    set_time(48'd5000);
    run_time(48'd1, 1);
    wait_cycles(64);
    for (int k = 0; k < 24; k++) begin
      last_tick = now_tick + 48'd40 + 48'(k * 23);
      arm(k % 2, take_handle(k % BANKS), 1'b0, last_tick);
      wait_cycles(k % 3);
    end
    wait_idle();
    count_before = msg_count;
    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    while (!tick_reached(now_tick, last_tick + 48'd200))
      wait_cycles(1);
    record_messages = 1'b0;
    if (msg_count - count_before != 24)
      error($sformatf("%0d of 24 orders expired within 200 ticks of the last tick at SLOT_SHIFT %0d",
                      msg_count - count_before, SLOT_SHIFT_MIN));
    $display("config: %0d of 24 orders expired at SLOT_SHIFT %0d with the time count running",
             msg_count - count_before, SLOT_SHIFT_MIN);
    run_time('0, 0);
    wait_owed(1'b0, 4000);
    wait_quiet(64, 2000);
  endtask

  // CREDITS RETURNED BEYOND EXP_CREDITS
  // Excess credits are dropped and flagged in STATUS[3] until rst_n, so the
  // block never sends more than EXP_CREDITS messages ahead of the receiver.
  task automatic credit_excess_case();
    bit [31:0] value;
    longint    count_before;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.strict = 0;
    model.bound = 64;
    credit_mode = CREDIT_PROMPT;
    run_time('0, 0);
    while (owed_credits > 0)
      wait_cycles(1);
    wait_cycles(4);
    pclk_cycles(8);
    apb_read(REG_STATUS, value);
    if (value[3])
      error($sformatf("STATUS reads 0x%0h before any excess credit", value));

    // three excess credits, then eight messages at most while credits are held
    extra_credits = 3;
    wait_cycles(8);
    pclk_cycles(8);
    apb_read(REG_STATUS, value);
    if (!value[3])
      error($sformatf("STATUS reads 0x%0h after three excess credits", value));
    credit_mode = CREDIT_HOLD;
    credit_release = 0;
    count_before = msg_count;
    for (int k = 0; k < 12; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick);
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + (48'd2 << model.slot_shift);
    wait_cycles(400);
    if (msg_count - count_before != EXP_CREDITS)
      error($sformatf("%0d messages on held credits after three excess ones, the receiver has %0d buffers",
                      msg_count - count_before, EXP_CREDITS));
    credit_mode = CREDIT_PROMPT;
    wait_owed(1'b0, 2000);
    while (owed_credits > 0)
      wait_cycles(1);

    // nine more excess credits must not stop the channel either
    extra_credits = 9;
    wait_cycles(16);
    count_before = msg_count;
    for (int k = 0; k < 12; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick);
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + (48'd2 << model.slot_shift);
    wait_owed(1'b0, 2000);
    if (msg_count - count_before != 12)
      error($sformatf("%0d of 12 orders expired after nine excess credits", msg_count - count_before));

    // the flag holds until rst_n
    pclk_cycles(8);
    apb_read(REG_STATUS, value);
    if (!value[3])
      error($sformatf("STATUS reads 0x%0h after more messages, the excess flag was lost", value));
    while (owed_credits > 0)
      wait_cycles(1);
    pulse_core_reset(0.3, 2);
    wait (pulse_done);
    wait_cycles(2);
    wait_ready();
    pclk_cycles(12);
    apb_read(REG_STATUS, value);
    if (value[3])
      error($sformatf("STATUS reads 0x%0h after rst_n", value));
    $display("reset_core: %0d excess credits returned, STATUS[3] cleared by rst_n", excess_credits);
    for (int k = 0; k < 8; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd40);
    wait_idle();
    finish_run(now_tick + 48'd1024, 48'd8, 1'b1);
  endtask

  // CROSSING WITH ONE CLOCK STOPPED
  // Each reset alone while the other side's clock is stopped, then rst_n
  // while the APB side is held in reset with pclk stopped and a configuration
  // word in flight. In the last case the core must wait for the APB side.
  // rst_n clears the core's status request and word at once, also with clk
  // stopped, and the pclk side then sees no request. Until the core sends a
  // word again, every status register keeps the word taken before the stop.
  task automatic stopped_clock_core_reset();
    bit [11:0] address[5] = '{REG_EXPIRED, REG_REJECTED, REG_LATE_FILLS, REG_LOCK_PEAK, REG_STATUS};
    bit [31:0] held[5];
    bit [31:0] value;

    wait_cycles(200);
    pclk_cycles(12);
    foreach (address[i])
      apb_read(address[i], held[i]);
    if (held[0] != 32'(model.expired) || held[3] == 0)
      error($sformatf("EXPIRED reads %0d and LOCK_PEAK %0d before rst_n with clk stopped, %0d messages were sent",
                      held[0], held[3], model.expired));

    clk_stopped = 1'b1;
    pclk_cycles(8);
    #(1.0);
    rst_n = 1'b0;
    for (int round = 0; round < 3; round++)
      foreach (address[i]) begin
        apb_read(address[i], value);
        if (value != held[i])
          error($sformatf("register 0x%03h reads 0x%0h while rst_n holds the core with clk stopped, 0x%0h before",
                          address[i], value, held[i]));
      end

    clk_stopped = 1'b0;
    wait_cycles(4);
    #(0.3);
    rst_n = 1'b1;
    wait_ready();
    pclk_cycles(12);
    apb_expect(REG_EXPIRED, 32'h0, "EXPIRED after rst_n with clk stopped");
    apb_expect(REG_LOCK_PEAK, 32'h0, "LOCK_PEAK after rst_n with clk stopped");
  endtask

  task automatic crossing_stopped_clock_case();
    int        book[$];
    longint    count_before;
    realtime   restart_time;

    configure(1'b1, 10, 16'hFFFF, 255);
    model.strict = 0;
    model.bound = 64;
    credit_mode = CREDIT_PROMPT;
    run_time('0, 0);
    for (int k = 0; k < 8; k++) begin
      book.push_back(take_handle(k % BANKS));
      arm(k % 2, book[k], 1'b0, now_tick + 48'd6000 + 48'(k * 300));
    end
    wait_idle();
    wait_cycles(16);

    // presetn alone, clk stopped
    clk_stopped = 1'b1;
    #(3.0 * period_ns);
    pulse_apb_reset(1.0, 2);
    wait (!presetn);
    wait (presetn);
    apb_expect(REG_CTRL, 32'h0, "CTRL after presetn with clk stopped");
    apb_expect(REG_TOKEN_RATE, RESET_TOKEN_RATE, "TOKEN_RATE after presetn with clk stopped");
    apb_write(REG_TOKEN_RATE, 32'hFFFF);
    apb_write(REG_TOKEN_DEPTH, 32'd255);
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(4);
    clk_stopped = 1'b0;
    pclk_cycles(8);
    wait_cycles(4);
    if (model.live_count() != book.size())
      error($sformatf("%0d of %0d orders armed after presetn with clk stopped", model.live_count(), book.size()));
    count_before = msg_count;
    drain_book(now_tick + 48'd12000, 48'd16, 1'b0);
    if (msg_count - count_before != book.size())
      error($sformatf("%0d of %0d orders expired after presetn with clk stopped", msg_count - count_before,
                      book.size()));

    stopped_clock_core_reset();

    // rst_n alone, pclk stopped with the crossing idle
    pclk_cycles(2);
    #(1.0);
    pclk_stopped = 1'b1;
    wait_cycles(8);
    pulse_core_reset(0.3, 2);
    wait (pulse_done);
    wait_cycles(CLEAR_CYCLES + 200);
    if (ready_cycle != 0)
      error("ports ready after rst_n while pclk is stopped, before any reload");
    pclk_stopped = 1'b0;
    restart_time = $realtime;
    wait_ready();
    if (ready_time < restart_time)
      error("ports ready before pclk restarted after rst_n");
    pclk_cycles(12);
    apb_expect(REG_EXPIRED, 32'h0, "EXPIRED after rst_n with pclk stopped");
    for (int k = 0; k < 8; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd100);
    wait_idle();
    count_before = msg_count;
    drain_book(now_tick + 48'd4096, 48'd16, 1'b0);
    if (msg_count - count_before != 8)
      error($sformatf("%0d of 8 orders expired after rst_n with pclk stopped: the reload missed RUN",
                      msg_count - count_before));

    // rst_n while presetn holds the APB side with pclk stopped, a word in flight
    apb_write(REG_TOKEN_DEPTH, 32'd200);
    @(posedge pclk);
    @(posedge pclk);
    #(1.0);
    pclk_stopped = 1'b1;
    #(20.0);
    presetn = 1'b0;
    wait_cycles(8);
    pulse_core_reset(0.3, 2);
    wait (pulse_done);
    wait_cycles(CLEAR_CYCLES + 200);
    if (ready_cycle != 0)
      error("ports ready after rst_n while presetn holds the APB side with pclk stopped");
    pclk_stopped = 1'b0;
    pclk_cycles(2);
    #(1.0);
    presetn = 1'b1;
    restart_time = $realtime;
    wait_ready();
    $display("reset_both: ready %0.1f ns after presetn ended, pclk stopped before it", ready_time - restart_time);
    if (ready_time < restart_time)
      error("ports ready before presetn was released");
    model.slot_shift = 10;
    pclk_cycles(12);
    apb_expect(REG_CTRL, 32'h0, "CTRL after presetn and rst_n with pclk stopped");
    apb_expect(REG_TOKEN_DEPTH, RESET_TOKEN_DEPTH, "TOKEN_DEPTH after presetn and rst_n with pclk stopped");

    // the reload carried RUN clear, so due orders stay until it is set
    for (int k = 0; k < 8; k++)
      arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd8);
    wait_idle();
    count_before = msg_count;
    now_tick = now_tick + 48'd4096;
    wait_cycles(300);
    if (msg_count != count_before)
      error($sformatf("%0d expiries with RUN clear after presetn and rst_n with pclk stopped",
                      msg_count - count_before));
    apb_write(REG_TOKEN_RATE, 32'hFFFF);
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(8);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // CASES BEYOND THE SIGN-OFF TWELVE
  // The passing cases run within the sign-off runs (folded_cases below), and
  // make -f tb/depth.mk bench-misses runs the listed misses.

  // TEST: FAR_ARMS
  // Three arms of one bank about 60,000 ticks ahead, then an arm of an order
  // that is due at once, in the same bank. The time count then steps two
  // slots and stands still. The due order must leave within its slot's drain
  // time. It is run with the due tick in the present slot and in the next
  // one, which the walker can pass over while the order still waits to be
  // placed. The second part runs the count at one tick every four cycles and
  // reports how long the same order takes.
  task automatic far_arms_case(int bank, int far_count, int ahead, output longint delay, output longint late_ticks);
    int        due;
    int        far[$];
    longint    crossing;
    bit [47:0] due_tick;

    due = take_handle(bank);
    for (int k = 0; k < far_count; k++) begin
      far.push_back(take_handle(bank));
      arm(k % 2, far[k], 1'b0, now_tick + 48'd60000);
    end
    due_tick = now_tick + (48'(ahead) << model.slot_shift);
    arm(CH_PRS0, due, 1'b0, due_tick);
    wait_idle();
    wait_cycles(8);
    now_tick = now_tick + (48'd2 << model.slot_shift);
    crossing = cycle;

    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    delay = -1;
    for (int waited = 0; waited < 4000 && delay < 0; waited++) begin
      wait_cycles(1);
      foreach (msg_handles[i])
        if (msg_handles[i] == due) begin
          delay = msg_cycles[i] - crossing;
          late_ticks = longint'(msg_ticks[i] - slot_end(due_tick, model.slot_shift));
        end
    end
    record_messages = 1'b0;
    foreach (far[k])
      cancel(k % 2, far[k]);
    wait_idle();
  endtask

  task automatic test_far_arms();
    longint delay;
    longint late_ticks;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd1000);
    wait_cycles(100);

    // count standing still after the step
    for (int ahead = 0; ahead < 2; ahead++) begin
      far_arms_case(5, 3, ahead, delay, late_ticks);
      if (delay < 0)
        error($sformatf("far arms: the due order %0d slots ahead did not leave within 4,000 cycles with the time count standing still",
                        ahead));
      else if (delay > 100)
        error($sformatf("far arms: the due order %0d slots ahead left %0d cycles after its slot ended", ahead, delay));
      $display("far_arms: count stopped, due order %0d slots ahead left after %0d cycles (-1: not within 4,000)", ahead,
               delay);
      now_tick = now_tick + (48'd2 << model.slot_shift);
      wait_owed(1'b0, 400);
    end

    // count running at a quarter tick a cycle
    run_time(48'd1, 4);
    far_arms_case(5, 3, 0, delay, late_ticks);
    $display("far_arms: count running, due order left after %0d cycles, %0d ticks after its slot end", delay,
             late_ticks);
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: LATE_ARMS
  // Session arms offered back to back to one bank outrun its list credits,
  // so several of them still wait ahead of the lock table when the close
  // comes. Every arm accepted more than the settle bound before the close
  // belongs to the closing session and must expire with it.
  task automatic late_arm_close_case(int bank, int count, int gap);
    bit [31:0] status;
    longint    last;

    for (int i = 0; i < count; i++)
      arm(i % 2, take_handle(bank), 1'b1, now_tick + 48'd50000);
    wait_idle();
    last = last_accept[CH_PRS0] > last_accept[CH_PRS1] ? last_accept[CH_PRS0] : last_accept[CH_PRS1];
    while (cycle < last + gap - 1)
      wait_cycles(1);
    market = MKT_CLOSED;
    wait_cycles(80);
    market = MKT_OPEN;

    for (int waited = 0; waited < 6000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      wait_cycles(48);
    end
    if (status[1])
      error($sformatf("the drain after %0d arms to bank %0d did not finish", count, bank));
    wait_cycles(64);
    model.drain_finished();
    wait_owed(1'b1, 4000);
  endtask

  // In the first case the close comes while every session list is still
  // empty and both placements wait in the bank. The other two are 24 arms
  // with the close 17 and 40 cycles after the last acceptance. +late_case=N
  // runs case N alone, because orders lost in one case can hide the next.
  task automatic test_late_arms();
    int     counts[3] = '{2, 24, 24};
    int     gaps[3]   = '{9, 17, 40};
    int     only;
    longint errors_before;

    if (!$value$plusargs("late_case=%d", only))
      only = -1;
    configure(1'b1, 4, 16'h0100, 8);
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);

    foreach (counts[i])
      if (only < 0 || only == i) begin
        errors_before = bench_errors + model.errors;
        late_arm_close_case((i + 2) % BANKS, counts[i], gaps[i]);
        $display("late_arms: case %0d, %0d arms to bank %0d, close %0d cycles after the last acceptance, %0d errors",
                 i, counts[i], (i + 2) % BANKS, gaps[i], bench_errors + model.errors - errors_before);
      end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // TEST: OVERDUE
  // The time count stands still and the walker has reached now_slot. Orders
  // armed then with a tick in an earlier slot are due at once and must leave
  // within the lateness bound, from the slot before the walker's, from one
  // several slots back and from the previous level 1 period. An order in the
  // walker's own slot is not due and must wait for the count to pass it.
  task automatic overdue_case(int bank, bit [47:0] back, int limit, output longint took);
    int        h;
    longint    accepted;
    bit [47:0] width;

    width = 48'd1 << model.slot_shift;
    h = take_handle(bank);
    arm(bank % 2, h, 1'b0, ((now_tick >> model.slot_shift) << model.slot_shift) - back * width + 48'd3);
    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    wait_idle();
    accepted = last_accept[bank % 2];
    took = -1;
    for (int waited = 0; waited < limit && took < 0; waited++) begin
      wait_cycles(1);
      foreach (msg_handles[i])
        if (msg_handles[i] == h)
          took = msg_cycles[i] - accepted;
    end
    record_messages = 1'b0;
  endtask

  task automatic test_overdue();
    bit [47:0] backs[4] = '{48'd1, 48'd3, 48'd40, 48'd300};
    longint    took;
    int        h;
    bit [47:0] width;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd20000);
    wait_cycles(200);
    width = 48'd1 << model.slot_shift;

    // due at once, the count standing still
    foreach (backs[i]) begin
      overdue_case(i + 2, backs[i], 2000, took);
      $display("overdue: order %0d slots back left %0d cycles after its acceptance (-1: not within 2,000)", backs[i],
               took);
      if (took < 0)
        error($sformatf("overdue order %0d slots behind the walker did not leave within 2,000 cycles", backs[i]));
    end

    // the same behind three far arms of its bank, with the walker already at now_slot
    for (int k = 0; k < 3; k++)
      arm(k % 2, take_handle(6), 1'b0, now_tick + 48'd60000);
    overdue_case(6, 48'd2, 2000, took);
    $display("overdue: order behind three far arms left %0d cycles after its acceptance", took);
    if (took < 0)
      error("overdue order behind three far arms did not leave within 2,000 cycles");

    // in the walker's own slot, not due until the count passes the slot
    h = take_handle(1);
    arm(CH_PRS1, h, 1'b0, now_tick);
    wait_idle();
    wait_cycles(400);
    if (!model.is_live(h))
      error("an order of the present slot left while the count stood still");
    now_tick = now_tick + width;
    wait_owed(1'b0, 400);
    finish_run(now_tick + 48'd65536, 48'd16, 1'b1);
  endtask

  // TEST: SHIFT_CHANGE
  // SLOT_SHIFT is written while RUN stays set and no order is armed, which
  // the interface allows, first to a smaller value and then to a larger one.
  // Arms follow each write as soon as the core has taken it, due within
  // eight slots, with the count running at a rate that keeps a slot 32
  // cycles long. Every order must leave at its slot's end within the
  // lateness bound, which the model checks on each expiry, so the walker
  // must take up the new slot numbering at once: left at the old number it
  // lies far behind the new one (a smaller value) or far ahead of it (a
  // larger one).
  task automatic test_shift_change();
    int shifts[2] = '{5, 13};

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time(48'd1 << 24);
    run_time(48'd32, 1);
    wait_cycles(400);

    foreach (shifts[i]) begin
      bit [47:0] width;
      configure(1'b1, shifts[i], 16'hFFFF, 255);
      width = 48'd1 << shifts[i];
      run_time(width >> 5, 1);
      for (int k = 0; k < 32; k++)
        arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd8 + 48'(rng.below(32'(8 * width))));
      wait_idle();
      wait_cycles(10 * 32);
      wait_owed(1'b0, 2000);
      if (model.live_count() != 0)
        error($sformatf("%0d orders still armed %0d cycles after the arms at SLOT_SHIFT %0d", model.live_count(),
                        10 * 32 + 2000, shifts[i]));
      $display("shift_change: SLOT_SHIFT %0d, 32 arms, %0d expiries so far", shifts[i], model.expired);
    end
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: OVERDUE_STREAM
  // Bursts of arms with ticks already past, back to back into one bank,
  // while the count runs at one tick a cycle in slots of 1,024 ticks. Orders
  // of the other banks fall due in the slots meanwhile. Every order must
  // leave within the lateness bound, which the model checks on each expiry,
  // so an overdue order may not wait for the end of the walker's slot.
  task automatic test_overdue_stream();
    bit [47:0] width;
    int        stream[$];

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time(48'd1 << 20);
    wait_cycles(200);
    width = 48'd1 << model.slot_shift;
    run_time(48'd1, 1);

    // the rest of the book, due over the next three slots
    for (int k = 0; k < 96; k++)
      arm(k % 2, take_handle(k % 7 < 3 ? k % 7 : k % 7 + 1), 1'b0, now_tick + 48'd40 + 48'(rng.below(3 * 1024)));
    wait_idle();

    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 12; k++) begin
        stream.push_back(take_handle(3));
        arm(k % 2, stream[$], 1'b0, now_tick - width * 48'(1 + k % 3) - 48'(k));
      end
      wait_idle();
      wait_cycles(rng.below(300));
    end
    $display("overdue_stream: %0d overdue arms to bank 3, %0d orders due elsewhere", stream.size(), 96);
    wait_owed(1'b0, 4000);
    run_time('0, 0);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: PLACE_STREAM
  // Orders of bank 2 fall due with the count standing still, while arms
  // into later slots of the same bank are offered back to back on both
  // parser channels. A walker drain starts only with the bank's link queue
  // empty, so the stream holds the drain, and with it every later slot of
  // every bank, for as long as the queue stays nonempty. The lateness bound
  // does not charge placements accepted after an order's start.
  task automatic test_place_stream();
    int due[$];

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd4000);
    wait_cycles(200);
    for (int k = 0; k < 16; k++) begin
      due.push_back(take_handle(k < 8 ? 2 : k % 8));
      arm(k % 2, due[$], 1'b0, now_tick + 48'd20 + 48'(k));
    end
    wait_idle();
    wait_cycles(32);
    for (int k = 0; k < 200; k++)
      arm(k % 2, take_handle(2), 1'b0, now_tick + 48'd3000 + 48'(k * 7));
    wait_cycles(8);
    now_tick = now_tick + 48'd64;
    wait_idle();
    wait_owed(1'b0, 4000);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: CASCADE_MOVES
  // Bank 3 takes a level 1 cascade of 128 orders, all due in slot 0 of the
  // new period, while both parser channels move 96 other orders of the bank
  // between two later periods, so its four list credits stay taken. Each
  // popped node's insertion must run ahead of the queued moves, or every
  // cascade pop waits behind up to four of them and the slot's expiries
  // miss the lateness bound (design review, R3V-3).
  task automatic test_cascade_moves();
    bit [47:0] boundary;
    int        handles[$];

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd4000);
    wait_cycles(200);
    model.strict = 0;
    model.bound = 64;
    for (int i = 0; i < ORDERS / BANKS; i++)
      handles.push_back(i * BANKS + 3);
    boundary = ((now_tick + 48'd12288) >> 12) << 12;
    for (int i = 0; i < 128; i++)
      arm(i % 2, handles[i], 1'b0, boundary + 48'(i % 16));
    for (int i = 128; i < 224; i++)
      arm(i % 2, handles[i], 1'b0, boundary + 48'd8192 + 48'((i * 37) % 4096));
    wait_idle();
    wait_cycles(64);
    while (tick_reached(boundary - 48'd64, now_tick)) begin
      now_tick = now_tick + 48'd256;
      wait_cycles(1);
    end
    now_tick = boundary - 48'd4;
    wait_cycles(200);

    // moves between the second and the third period after the boundary
    for (int round = 0; round < 6; round++)
      for (int i = 128; i < 224; i++)
        modify(i % 2, handles[i], 1'b0, boundary + 48'd4096 * 48'(3 - round % 2) + 48'((i * 53 + round * 97) % 4096));
    wait_cycles(8);
    now_tick = boundary + 48'd17;
    wait_idle(20000);
    wait_owed(1'b0, 8000);
    model.strict = 1;
    model.bound = 8;
    finish_run(boundary + 48'd20480, 48'd16, 1'b1);
  endtask

  // TEST: CANCEL_STREAM
  // Slots of 64 ticks. Eight orders of bank 0 fall due in one slot while
  // both parser channels offer arms into later slots and cancels of them,
  // all to bank 0, as fast as the bank takes them. Each channel cancels its
  // own arms, so a cancel never overtakes its arm. The count then steps
  // past the slot and stands still. The walker's drain of bank 0 must win
  // starts against the placements, and every expiry must meet the bound.
  task automatic test_cancel_stream();
    int armed[2][$];
    int sent;

    // slot 16 of a level 1 period, so that neither the due slot nor the
    // stream reaches the next period and no cascade term enters the bound
    configure(1'b1, 6, 16'hFFFF, 255);
    set_time((48'd1 << 16) + 48'd1024);
    wait_cycles(200);
    for (int k = 0; k < 8; k++)
      arm(k % 2, take_handle(0), 1'b0, now_tick + 48'd64 + 48'(k * 5));
    wait_idle();
    wait_cycles(32);

    sent = 0;
    while (sent < 1500) begin
      for (int ch = 0; ch < 2; ch++) begin
        if (queued[ch].size() >= 2 || sent >= 1500)
          continue;
        if (armed[ch].size() >= 8) begin
          cancel(ch, armed[ch].pop_front());
        end else begin
          armed[ch].push_back(take_handle(0));
          arm(ch, armed[ch][$], 1'b0, now_tick + 48'd3000 + 48'(rng.below(4000)));
        end
        sent++;
        if (sent == 64)
          now_tick = now_tick + 48'd128;
      end
      wait_cycles(1);
    end
    wait_idle();
    $display("cancel_stream: %0d commands to bank 0, %0d orders expired", sent, model.expired);
    wait_owed(1'b0, 4000);
    finish_run(now_tick + 48'd8192, 48'd4, 1'b1);
  endtask

  // TEST: DRAIN_RACE
  // Session orders of one bank are on their list when the market closes,
  // and a session arm of the next bank is accepted a few cycles before or
  // after the close, behind three far arms of that bank. Over the offsets
  // and the number of resident orders, the arm's insertion onto its
  // empty draining list meets the pop that empties the other bank's list,
  // after which every draining list shows empty. Each order must expire
  // with the close that its acceptance gives it, and a second close catches
  // one left behind on its list.
  task automatic drain_race_case(int bank, int offset, int resident);
    bit [31:0] status;
    int        late_arm;
    int        other;
    longint    accepted;

    other = (bank + 1) % BANKS;
    for (int k = 0; k < resident; k++)
      arm(k % 2, take_handle(bank), 1'b1, now_tick + 48'd50000);
    wait_idle();
    wait_cycles(40);
    for (int k = 0; k < 3; k++)
      arm(CH_PRS1, take_handle(other), 1'b0, now_tick + 48'd60000 + 48'(k));
    late_arm = take_handle(other);
    if (offset < 0) begin
      wait_idle();
      market = MKT_CLOSED;
      wait_cycles(-offset);
      arm(CH_PRS1, late_arm, 1'b1, now_tick + 48'd50000);
      wait_idle();
    end else begin
      arm(CH_PRS1, late_arm, 1'b1, now_tick + 48'd50000);
      wait_idle();
      accepted = last_accept[CH_PRS1];
      while (cycle < accepted + offset - 1)
        wait_cycles(1);
      market = MKT_CLOSED;
    end
    wait_cycles(40);
    market = MKT_OPEN;

    for (int close = 0; close < 2; close++) begin
      for (int waited = 0; waited < 4000; waited += 64) begin
        apb_read(REG_STATUS, status);
        if (!status[1])
          break;
        wait_cycles(48);
      end
      if (status[1])
        error($sformatf("drain race: the drain at offset %0d did not finish", offset));
      wait_cycles(32);
      model.drain_finished();
      if (close == 0) begin
        market = MKT_CLOSED;
        wait_cycles(40);
        market = MKT_OPEN;
      end
    end
    wait_owed(1'b1, 600);
  endtask

  // Six offsets from 2 cycles after the close to 30 before it, four of them
  // in the stretch of 0 to 16 cycles where the race falls.
  task automatic test_drain_race();
    int     offsets[6] = '{-2, 0, 4, 9, 16, 30};
    longint errors_before;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    for (int resident = 1; resident <= 3; resident++)
      foreach (offsets[i]) begin
        errors_before = bench_errors + model.errors;
        drain_race_case((offsets[i] + resident) % BANKS, offsets[i], resident);
        if (bench_errors + model.errors != errors_before)
          $display("drain_race: %0d resident, close %0d cycles after the arm, %0d errors", resident, offsets[i],
                   bench_errors + model.errors - errors_before);
      end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // TEST: PARTIAL_STREAM
  // Partial fills of sixteen far orders of bank 4 are offered back to back,
  // so each of the bank's event credits is granted again as soon as it comes
  // back. Eight orders of the same bank fall due while the stream runs. The
  // bank's state port then always holds or expects an event, and a pop or
  // confirm that waited for a cycle with no event queued or arriving would
  // wait for the whole stream, while the bound charges 2 cycles an event.
  task automatic test_partial_stream();
    int     targets[$];
    int     due[$];
    longint step_cycle;
    longint stream_end;

    // slot 16 of a level 1 period, away from any cascade
    configure(1'b1, 6, 16'hFFFF, 255);
    set_time((48'd1 << 16) + 48'd1024);
    wait_cycles(200);
    for (int k = 0; k < 16; k++) begin
      targets.push_back(take_handle(4));
      arm(k % 2, targets[k], 1'b0, now_tick + 48'd60000 + 48'(k));
    end
    for (int k = 0; k < 8; k++) begin
      due.push_back(take_handle(4));
      arm(k % 2, due[k], 1'b0, now_tick + 48'd64 + 48'(k * 5));
    end
    wait_idle();
    wait_cycles(32);

    for (int i = 0; i < 1000; i++)
      fill(targets[i % targets.size()], 1'b0);
    wait_cycles(200);
    now_tick = now_tick + 48'd128;
    step_cycle = cycle;
    wait_idle(4000);
    stream_end = last_accept[CH_FILL] - step_cycle;
    wait_owed(1'b0, 2000);
    $display("partial_stream: fills accepted until %0d cycles after the step, the last due order left after %0d",
             stream_end, last_time_msg_cycle - step_cycle);
    foreach (targets[k])
      cancel(k % 2, targets[k]);
    wait_idle();
    finish_run(now_tick + 48'd8192, 48'd8, 1'b1);
  endtask

  // TEST: MOVED_SLOTS
  // Slots of 32 ticks. One order in each of the 96 slots after the walker's,
  // spread over the banks, and eight orders in the slot after them. The
  // count then steps past all of them and stands still, so the walker
  // sweeps the 96 slots while the eight orders are already due. Each of the
  // 96 orders is moved to a far slot by a modify that lands shortly before
  // the walker reaches its slot, one every 24 cycles, so that the drain
  // still finds the node there and places it again. No expiry leaves from
  // those slots and no node in them is dead, yet the walker stops at each.
  task automatic test_moved_slots();
    int        moved[$];
    int        due[$];
    bit [47:0] base;
    longint    step_cycle;

    // slot 8 of the third level 1 period, so that the sweep stays in it
    configure(1'b1, 5, 16'hFFFF, 255);
    base = (48'd2 << 13) + (48'd8 << 5);
    set_time(base);
    wait_cycles(200);
    for (int k = 0; k < 96; k++) begin
      moved.push_back(take_handle(k % BANKS));
      arm(k % 2, moved[k], 1'b0, base + (48'(k + 1) << 5) + 48'd7);
    end
    for (int k = 0; k < 8; k++) begin
      due.push_back(take_handle(k));
      arm(k % 2, due[k], 1'b0, base + (48'd97 << 5) + 48'(k));
    end
    wait_idle();
    wait_cycles(32);

    now_tick = base + (48'd98 << 5);
    step_cycle = cycle;
    for (int k = 0; k < 96; k++) begin
      while (cycle < step_cycle + 24 * (k + 1) - 16)
        wait_cycles(1);
      modify(k % 2, moved[k], 1'b0, now_tick + 48'd60000 + 48'(k));
    end
    wait_idle();
    wait_owed(1'b0, 4000);
    $display("moved_slots: 96 orders moved, %0d expiries, the last due order left %0d cycles after the step",
             model.expired, last_time_msg_cycle - step_cycle);
    foreach (moved[k])
      cancel(k % 2, moved[k]);
    wait_idle();
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: HEAD_MOVES
  // Bank 0 takes 96 arms into one level 0 slot, then moves them to a later
  // slot newest first, one modify a cycle offered on prs0. Every moved node
  // is then the head of its list and, but for the last, has a next node.
  // Such a move costs 6 link accesses (node read 1, unlink 2, insert 3), and
  // its unlink must not touch the next node. The mean cycles a move over the
  // middle three quarters of the batch must stay within HEAD_MOVE_CYCLES,
  // which keeps it below the 8 of a move from inside a list.
  localparam real HEAD_MOVE_CYCLES = 7.0;

  task automatic test_head_moves();
    bit [95:0] batch[$];
    int        channel[$];
    int        handles[$];
    bit [47:0] base;
    real       rate;
    real       cycles_per_move;

    configure(1'b1, 5, 16'hFFFF, 255);
    base = (48'd2 << 13) + (48'd8 << 5);
    set_time(base);
    wait_cycles(200);
    for (int k = 0; k < 96; k++) begin
      handles.push_back(take_handle(0));
      arm(CH_PRS0, handles[k], 1'b0, base + (48'd40 << 5) + 48'(k % 32));
    end
    wait_idle();
    wait_cycles(64);

    channel = '{CH_PRS0};
    for (int k = 95; k >= 0; k--)
      batch.push_back(parser_word(OP_MODIFY, handles[k], gen_used[handles[k]], 1'b0, base + (48'd80 << 5) + 48'(k % 32)));
    timed_batch(batch, channel, rate);
    cycles_per_move = rate > 0.0 ? 1.0 / rate : 0.0;
    $display("head_moves: 96 head moves in bank 0 at %0.2f cycles a move (limit %0.1f)", cycles_per_move,
             HEAD_MOVE_CYCLES);
    if (rate == 0.0 || cycles_per_move > HEAD_MOVE_CYCLES)
      error($sformatf("head moves take %0.2f cycles each, more than %0.1f", cycles_per_move, HEAD_MOVE_CYCLES));

    foreach (handles[k])
      cancel(CH_PRS0, handles[k]);
    wait_idle();
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: HIGH_MARK
  // The receiver holds its credits, so nothing leaves the queues. Bank 7 then
  // pops 31 orders, from a walker drain, from its due list and at a session
  // close, which takes the queue to its high mark and one entry past it. The
  // bank has no placement queued, so its pop at the high mark must still
  // start and take the 31st entry. A mark sent to every order long after its
  // pop then finds it expiring, and no expiry may carry the trigger bit.
  localparam int HIGH_MARK_ORDERS = 31;

  task automatic high_mark_pops(int kind, output int marked, output int missing);
    string     kinds[3] = '{"walker drain", "due list", "session drain"};
    int        orders[$];
    bit [47:0] width;
    bit [47:0] slot_start;
    longint    messages;

    credit_mode = CREDIT_HOLD;
    use_up_credits();
    width = 48'd1 << model.slot_shift;
    slot_start = (now_tick >> model.slot_shift) << model.slot_shift;

    // arms of bank 7
    for (int k = 0; k < HIGH_MARK_ORDERS; k++) begin
      bit [47:0] tick;
      orders.push_back(take_handle(7));
      case (kind)
        0: tick = slot_start + 2 * width + 48'(k);
        1: tick = slot_start - 2 * width + 48'(k);
        default: tick = slot_start + 48'd100000;
      endcase
      arm(k % 2, orders[k], kind == 2, tick);
    end
    wait_idle();
    wait_cycles(16);

    // pops up to the high mark
    if (kind == 0)
      now_tick = slot_start + 4 * width;
    if (kind == 2) begin
      market = MKT_CLOSED;
      wait_cycles(80);
      market = MKT_OPEN;
    end
    // About twice the pops' own time, at 8 cycles a pop and 24 a session pop.
    wait_cycles(kind == 2 ? 1600 : 800);

    // marks after the pops
    foreach (orders[k])
      trigger(orders[k], 1'b0);
    wait_idle();
    wait_cycles(32);

    // credits back
    messages = msg_count;
    record_start();
    credit_mode = CREDIT_PROMPT;
    wait_messages(messages + HIGH_MARK_ORDERS, 2000);
    wait_cycles(32);
    record_messages = 1'b0;
    marked = 0;
    missing = 0;
    foreach (orders[k]) begin
      int trig;
      trig = expiry_trig(orders[k], gen_used[orders[k]]);
      if (trig < 0)
        missing++;
      else if (trig == 1)
        marked++;
    end
    $display("high_mark: %s, %0d orders of bank 7 popped with credits held, %0d expiries carry the later mark, %0d missing",
             kinds[kind], HIGH_MARK_ORDERS, marked, missing);
  endtask

  task automatic test_high_mark();
    configure(1'b1, 5, 16'hFFFF, 255);
    set_time(48'd8000);
    wait_cycles(32);
    for (int kind = 0; kind < 3; kind++) begin
      int marked;
      int missing;
      high_mark_pops(kind, marked, missing);
      if (marked > 0 || missing > 0)
        error($sformatf("high_mark: %0d of %0d orders of bank 7 were not popped at the high mark with no placement queued",
                        marked + missing, HIGH_MARK_ORDERS));
    end
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: WRAP_RUN
  // The count runs at one tick a cycle from 4,000 ticks below 2^48 across
  // the wrap of the tick, with SLOT_SHIFT 5 and 120 orders due every 60
  // ticks on both sides of it. The upper bits of tc_time carry, so the
  // count never goes back. Every order must leave within the lateness
  // bound, which the model checks on each expiry. The count is set with RUN
  // clear, so that the walker follows it before the first run, because in
  // ticks the jump is a step back. RUN is set once the model takes the
  // walker to have caught up.
  localparam bit [47:0] WRAP_FIRST_TICK = 48'hFFFF_FFFF_F1FF;   // 3,585 ticks below 2^48

  function void wrap_spread(int first, int last, output longint low, output longint high);
    low = -1;
    high = -1;
    foreach (msg_handles[i])
      if (msg_handles[i] >= first && msg_handles[i] <= last) begin
        bit [47:0] after;
        after = msg_ticks[i] - (WRAP_FIRST_TICK + 48'(msg_handles[i]) * 48'd60);
        if (low < 0 || longint'(after) < low)
          low = longint'(after);
        if (longint'(after) > high)
          high = longint'(after);
      end
  endfunction

  task automatic test_wrap_run();
    longint low;
    longint high;
    int     count;

    configure(1'b0, 5, 16'hFFFF, 255);
    set_time(48'hFFFF_FFFF_F060);
    wait_cycles(8200);
    configure(1'b1, 5, 16'hFFFF, 255);
    wait_cycles(100);
    run_time(48'd1, 1);

    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    for (int k = 0; k < 120; k++)
      arm(k % 2, k, 1'b0, WRAP_FIRST_TICK + 48'(k) * 48'd60);
    wait_idle();
    while (!tick_reached(now_tick, 48'd3555 + 48'd64))
      wait_cycles(1);
    wait_owed(1'b0, 6000);
    record_messages = 1'b0;

    count = 0;
    foreach (msg_handles[i])
      if (msg_handles[i] < 120)
        count++;
    wrap_spread(0, 59, low, high);
    $display("wrap_run: 60 orders due before the wrap left %0d to %0d ticks after their ticks", low, high);
    wrap_spread(60, 119, low, high);
    $display("wrap_run: 60 orders due after the wrap left %0d to %0d ticks after their ticks", low, high);
    $display("wrap_run: %0d of 120 orders expired, time count 0x%0h_%0h", count, time_high, now_tick);
    if (count != 120)
      error($sformatf("%0d of 120 orders due across the wrap of the tick expired", count));
    run_time('0, 0);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: WRAP_PAST
  // Just after a wrap of the tick, with the count near 1,000,000, orders
  // are armed with ticks 2^20 to 2^35 ticks behind it. Their ticks lie near
  // 2^48 and are in the past by the sign of the difference, so each order
  // starts at its acceptance and must leave within the lateness bound.
  task automatic test_wrap_past();
    int     handles[$];
    longint offered;
    longint last;
    int     count;

    configure(1'b0, 10, 16'hFFFF, 255);
    time_high = 16'd1;
    set_time(48'd1_000_000);
    wait_cycles(8200);
    configure(1'b1, 10, 16'hFFFF, 255);
    wait_cycles(100);
    run_time(48'd1, 1);

    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    record_messages = 1'b1;
    offered = cycle;
    for (int k = 0; k < 16; k++) begin
      handles.push_back(take_handle(k % BANKS));
      arm(k % 2, handles[k], 1'b0, now_tick - (48'd1 << (20 + k)));
    end
    wait_idle();
    wait_owed(1'b0, 4000);
    record_messages = 1'b0;

    count = 0;
    last = -1;
    foreach (msg_handles[i])
      foreach (handles[k])
        if (msg_handles[i] == handles[k]) begin
          count++;
          last = msg_cycles[i] - offered;
        end
    $display("wrap_past: %0d of 16 orders with ticks 2^20 to 2^35 behind the count expired, the last %0d cycles after the arms were offered (-1: none)",
             count, last);
    if (count != 16)
      error($sformatf("%0d of 16 orders armed with ticks in the past across the wrap expired", count));
    run_time('0, 0);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: WRAP_HALF
  // The count runs at one tick a cycle across tick 2^47, where the slot
  // number carries into bit 47 of the tick, first at SLOT_SHIFT 10 and then
  // at SLOT_SHIFT 5. Orders are due on both sides of it. While the walker
  // stands in the last slot below 2^47, orders are armed three slots, one
  // level 1 period and two level 1 periods ahead across it, and once the
  // count has crossed, orders are armed with ticks behind it across 2^47.
  // Every order must leave within the lateness bound, which the model
  // checks, and the orders armed ahead of their slots must leave in slot
  // order.
  localparam bit [47:0] HALF_TICK = 48'd1 << 47;

  task automatic wrap_half_pass(int shift);
    bit [47:0] width;
    bit [47:0] ticks[$];
    int        handles[$];
    bit [47:0] ahead[3];
    bit [47:0] behind[4];
    int        on_time;        // orders armed ahead of their slots
    int        total;
    int        count;
    int        disorder;
    bit [47:0] last_slot;
    bit [47:0] offered;
    bit [47:0] placed;

    width = 48'd1 << shift;
    configure(1'b0, shift, 16'hFFFF, 255);

    // The upper bits of tc_time carry, so the count never steps back.
    if (now_tick > HALF_TICK - 48'd6000)
      time_high = time_high + 16'd1;
    set_time(HALF_TICK - 48'd6000);
    wait_cycles(8200);
    configure(1'b1, shift, 16'hFFFF, 255);
    wait_cycles(100);

    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    msg_words.delete();
    record_messages = 1'b1;
    run_time(48'd1, 1);

    // due on both sides
    for (int k = 0; k < 16; k++) begin
      ticks.push_back(HALF_TICK - 48'd4800 + 48'(k) * 48'd640);
      handles.push_back(take_handle(k % BANKS));
      arm(k % 2, handles[k], 1'b0, ticks[k]);
    end
    wait_idle();

    // walker in the last slot below 2^47
    ahead[0] = HALF_TICK + 48'd3 * width - (width >> 4);
    ahead[1] = HALF_TICK + 48'd100 * width + 48'd5;
    ahead[2] = HALF_TICK + 48'd356 * width + 48'd7;
    while (!tick_reached(now_tick, HALF_TICK - width + 48'd8))
      wait_cycles(1);
    offered = HALF_TICK - now_tick;
    for (int k = 0; k < 3; k++) begin
      ticks.push_back(ahead[k]);
      handles.push_back(take_handle((k + 3) % BANKS));
      arm(k % 2, handles[16 + k], 1'b0, ahead[k]);
    end
    wait_idle();
    placed = HALF_TICK - now_tick;
    on_time = ticks.size();
    $display("wrap_half: SLOT_SHIFT %0d, arms 3 slots, 1 and 2 level 1 periods ahead offered %0d ticks before 2^47, accepted by %0d before",
             shift, offered, placed);
    if (tick_reached(now_tick, HALF_TICK))
      error($sformatf("the arms ahead across 2^47 at SLOT_SHIFT %0d were accepted after the count crossed", shift));

    // ticks behind the count across 2^47
    behind = '{HALF_TICK - 48'd1, HALF_TICK - width - 48'd1, HALF_TICK - 48'd300 * width, HALF_TICK - (48'd1 << 20)};
    while (!tick_reached(now_tick, HALF_TICK + (width >> 1)))
      wait_cycles(1);
    for (int k = 0; k < 4; k++) begin
      ticks.push_back(behind[k]);
      handles.push_back(take_handle((k + 6) % BANKS));
      arm(k % 2, handles[on_time + k], 1'b0, behind[k]);
    end
    wait_idle();

    // A slot must last at least 32 cycles, so the count runs faster only at
    // SLOT_SHIFT 10, to reach the second level 1 period in a short run.
    if (shift > 5)
      run_time(width >> 6, 1);
    while (!tick_reached(now_tick, ahead[2] + 48'd2 * width))
      wait_cycles(1);
    wait_owed(1'b0, 6000);
    record_messages = 1'b0;
    run_time('0, 0);

    total = ticks.size();
    count = 0;
    disorder = 0;
    last_slot = '0;
    foreach (msg_words[i])
      for (int k = 0; k < total; k++)
        if (msg_handles[i] == handles[k] && msg_words[i][47:0] == ticks[k]) begin
          count++;
          if (k < on_time) begin
            if ((ticks[k] >> shift) < last_slot)
              disorder++;
            else
              last_slot = ticks[k] >> shift;
          end
          if (k >= 16 && k < on_time)
            $display("wrap_half: SLOT_SHIFT %0d, order at 2^47+%0d left at 2^47+%0d", shift, ticks[k] - HALF_TICK,
                     msg_ticks[i] - HALF_TICK);
        end
    $display("wrap_half: SLOT_SHIFT %0d, %0d of %0d orders expired, %0d out of slot order, time count 0x%0h_%0h", shift,
             count, total, disorder, time_high, now_tick);
    if (count != total)
      error($sformatf("%0d of %0d orders due across tick 2^47 at SLOT_SHIFT %0d expired", count, total, shift));
    if (disorder != 0)
      error($sformatf("%0d orders across tick 2^47 at SLOT_SHIFT %0d left after a later slot", disorder, shift));
  endtask

  task automatic test_wrap_half();
    wrap_half_pass(10);
    wrap_half_pass(5);
    finish_run(now_tick + 48'd4096, 48'd16, 1'b1);
  endtask

  // TEST: RESET_APB_WIDTH
  // The count runs at 384 ticks a cycle under SLOT_SHIFT 13, so a slot lasts
  // 21 cycles, and would last under three at the reset width. presetn alone
  // comes in mid-traffic with no arm or modify in flight, and the host then
  // sets RUN and leaves SLOT_SHIFT as it reads. Every order armed before and
  // after the reset must still leave.
  task automatic test_reset_apb_width();
    bit [31:0] value;
    longint    errors_before;

    model.strict = 0;
    model.bound = 64;
    gen_quiet = 80;
    gen_offer_pct = 30;
    gen_min_delay = 8192;
    gen_max_delay = 3_000_000;   // level 0 ends 2^21 ticks ahead at this width
    set_time(48'd1 << 24);

    for (int round = 0; round < 3; round++) begin
      int pulse_cycles;
      int traffic_cycles;

      errors_before = bench_errors + model.errors;
      configure(1'b1, 13, 16'hFFFF, 255);
      credit_mode = CREDIT_PROMPT;
      run_time(48'd384, 1);
      auto_all(1'b1);
      traffic_cycles = rng.between(3000, 5000);
      wait_cycles(traffic_cycles);

      // parser channels quiet, fills and triggers go on
      auto_on[CH_PRS0] = 1'b0;
      auto_on[CH_PRS1] = 1'b0;
      while (offer_valid[CH_PRS0] || offer_valid[CH_PRS1])
        wait_cycles(1);
      wait_cycles(64);
      pulse_cycles = rng.between(2, 3);
      pulse_apb_reset(0.5 + 0.1 * rng.below(90), pulse_cycles);
      wait (!presetn);
      wait (presetn);

      apb_read(REG_SLOT_SHIFT, value);
      if (value != 32'(model.slot_shift))
        error($sformatf("SLOT_SHIFT reads %0d after presetn alone, the core uses %0d", value, model.slot_shift));
      apb_expect(REG_CTRL, 32'h0, "CTRL after presetn alone");
      apb_write(REG_CTRL, 32'h1);
      auto_all(1'b1);
      wait_cycles(rng.between(2000, 3000));

      auto_all(1'b0);
      wait_idle();
      apb_write(REG_TOKEN_RATE, 32'hFFFF);
      apb_write(REG_TOKEN_DEPTH, 32'd255);
      drain_book(now_tick + 48'd3_200_000, 48'd512, 1'b0);
      if (model.live_count() != 0)
        error($sformatf("%0d orders still armed after the drain", model.live_count()));
      $display("reset_apb_width: round %0d, presetn of %0d pclk cycles after %0d cycles, SLOT_SHIFT reads %0d, %0d expiries so far, %0d errors",
               round, pulse_cycles, traffic_cycles, value, model.expired, bench_errors + model.errors - errors_before);
      if (bench_errors + model.errors != errors_before)
        break;
    end
    if (bench_errors + model.errors == 0)
      finish_run(now_tick + 48'd65536, 48'd512, 1'b1);
  endtask

  // TEST: RELOAD_WIDTH
  // presetn soon after a short rst_n at SLOT_SHIFT 13. The core takes no word
  // during presetn, so ports that become ready before presetn ends show that
  // it took its reload word at 13 and placed arms with it, and SLOT_SHIFT
  // must then keep 13. In rounds 0 to 3 pclk runs and presetn lasts past the
  // state clear. In rounds 4 to 7 pclk stops through rst_n and the clear, and
  // presetn follows the first ready cycle.
  task automatic test_reload_width();
    real delays[4] = '{15.0, 25.0, 30.0, 40.0};   // presetn after rst_n, pclk running

    model.strict = 0;
    model.bound = 64;
    credit_mode = CREDIT_PROMPT;
    set_time(48'd1 << 24);
    run_time('0, 0);

    for (int round = 0; round < 8; round++) begin
      bit        stopped;
      bit        taken;
      string     word;
      bit [31:0] value;
      int        expected;
      longint    errors_before;
      longint    count_before;

      errors_before = bench_errors + model.errors;
      stopped = round >= 4;
      configure(1'b1, 13, 16'hFFFF, 255);

      if (!stopped) begin
        @(posedge pclk);
        #(9.0);
        pulse_core_reset(0.0, 2);
        pulse_apb_reset(delays[round], 48);
        wait (!rst_n);
        wait (!presetn);
        wait_ready();
      end else begin
        pclk_cycles(2);
        #(1.0);
        pclk_stopped = 1'b1;
        wait_cycles(8);
        pulse_core_reset(0.3, 2);
        wait (pulse_done);
        wait_cycles(CLEAR_CYCLES + 40);
        for (int k = 0; k < 16; k++)
          arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd16384 + 48'(k * 1500));
        pclk_stopped = 1'b0;
        wait_ready();
        wait_cycles(round - 4);
        pulse_apb_reset(0.3, 2);
        wait (!presetn);
      end

      // ready during presetn means that the core took its word before it
      taken = !presetn;
      word = taken ? "taken" : "not taken";
      expected = taken ? 13 : RESET_SLOT_SHIFT;
      model.slot_shift = expected;
      if (!stopped)
        for (int k = 0; k < 16; k++)
          arm(k % 2, take_handle(k % BANKS), 1'b0, now_tick + 48'd16384 + 48'(k * 1500));
      wait_idle();
      wait (presetn);

      pclk_cycles(12);
      apb_read(REG_SLOT_SHIFT, value);
      if (value != 32'(expected))
        error($sformatf("SLOT_SHIFT reads %0d after presetn, with the reload word %s before it", value, word));
      apb_expect(REG_CTRL, 32'h0, "CTRL after presetn");
      apb_write(REG_CTRL, 32'h1);
      pclk_cycles(8);
      count_before = msg_count;
      drain_book(now_tick + 48'd65536, 48'd1 << (expected - 5), 1'b0);
      if (msg_count - count_before != 16)
        error($sformatf("%0d of 16 orders expired after presetn", msg_count - count_before));
      $display("reload_width: round %0d, pclk %s, reload word %s before presetn, SLOT_SHIFT reads %0d, %0d errors",
               round, stopped ? "stopped" : "running", word, value, bench_errors + model.errors - errors_before);
    end
    finish_run(now_tick + 48'd4096, 48'd256, 1'b1);
  endtask

  // TEST: RESET_EDGE
  // rst_n falls half a cycle before a clk edge while all four channels offer
  // with ready high and expiries leave. No ready and no exp_valid may be high
  // at that edge. Each round judges the outputs 50 ps before the edge.
  task automatic test_reset_edge();
    int ready_rounds;
    int valid_rounds;
    int valid_chances;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.strict = 0;
    model.bound = 64;
    gen_quiet = 40;
    gen_offer_pct = 60;
    gen_min_delay = 16;
    gen_max_delay = 160;
    gen_full_pct = 5;
    gen_disarm_pct = 5;
    credit_mode = CREDIT_PROMPT;
    set_time(48'd4096);
    run_time(48'd1, 1);
    auto_all(1'b1);
    wait_cycles(400);

    if (powerup_outputs != '0)
      error($sformatf("readies and exp_valid read %b before the first clk edge with rst_n low", powerup_outputs));

    ready_rounds = 0;
    valid_rounds = 0;
    valid_chances = 0;
    for (int round = 0; round < 16; round++) begin
      bit [3:0] valid_now;
      bit [3:0] ready_now;
      bit [3:0] ready_edge;
      bit       expiry_edge;
      int       waited;

      // a cycle whose edge sees all four transfers, and an expiry where one comes
      waited = 0;
      do begin
        @(posedge clk);
        #(DRIVE_NS + SAMPLE_NS + 0.05);
        valid_now = {me_trig_valid, me_fill_valid, prs1_valid, prs0_valid};
        ready_now = {me_trig_ready === 1'b1, me_fill_ready === 1'b1, prs1_ready === 1'b1, prs0_ready === 1'b1};
        waited++;
      end while (!(valid_now == 4'hF && ready_now == 4'hF && (exp_valid === 1'b1 || waited > 400)) && waited < 2000);
      if (waited >= 2000) begin
        error("no cycle with all four channels offering and ready");
        break;
      end
      if (exp_valid === 1'b1)
        valid_chances++;

      #(period_ns / 2.0 - (DRIVE_NS + SAMPLE_NS + 0.05));
      rst_n = 1'b0;
      #(period_ns / 2.0 - 0.05);
      ready_edge = {me_trig_ready === 1'b1, me_fill_ready === 1'b1, prs1_ready === 1'b1, prs0_ready === 1'b1};
      expiry_edge = exp_valid === 1'b1;
      if (ready_edge != '0) begin
        ready_rounds++;
        error($sformatf("readies %b at the clk edge half a cycle after rst_n fell (round %0d)", ready_edge, round));
      end
      if (expiry_edge) begin
        valid_rounds++;
        error($sformatf("exp_valid high at the clk edge half a cycle after rst_n fell (round %0d)", round));
      end

      wait_cycles(2 + rng.below(3));
      #(0.3);
      rst_n = 1'b1;
      wait_ready();
      wait_cycles(rng.between(100, 300));
    end
    $display("reset_edge: 16 rounds, readies high at the edge in %0d, exp_valid high in %0d of %0d with a message",
             ready_rounds, valid_rounds, valid_chances);
    finish_run(now_tick + 48'd4096, 48'd8, 1'b1);
  endtask

  // SESSION CLOSES AGAINST A WAITING POP
  // Partial fills of far time orders of one bank, one offered every other
  // cycle. The bank's event credits then come back only to be granted
  // again, so the state port never falls idle and a node popped in that
  // bank waits in the pop FIFO for its state operation while the events go
  // ahead of it.
  task automatic fill_stream(int targets[$], int cycles);
    for (int i = 0; i < cycles; i += 2) begin
      fill(targets[(i / 2) % targets.size()], 1'b0);
      wait_cycles(2);
    end
  endtask

  function automatic void arm_targets(int bank, ref int targets[$]);
    targets.delete();
    for (int k = 0; k < 6; k++) begin
      targets.push_back(take_handle(bank));
      arm(CH_PRS1, targets[k], 1'b0, now_tick + 48'd60000 + 48'(k));
    end
  endfunction

  task automatic wait_drain_end(string what);
    bit [31:0] status;
    for (int waited = 0; waited < 4000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      wait_cycles(48);
    end
    if (status[1])
      error($sformatf("%s: the session drain did not finish", what));
    wait_cycles(32);
    model.drain_finished();
  endtask

  // A cancelled handle leaves a dead node in a slot that ends while the
  // fills run, and the walker's drain pops it. The handle is armed again as
  // a session order in the close cycle, a given number of ticks after the
  // slot's end, so it joins the closing session. Its placement is skipped
  // while the node waits in the pop FIFO, and the pop's state operation
  // places it only after the close window. A second close catches an order
  // left on the list of the first.
  task automatic rearm_close_case(int bank, int delay);
    int        targets[$];
    int        handle;
    bit [47:0] tick;
    bit [47:0] slot_over;

    arm_targets(bank, targets);
    handle = take_handle(bank);
    tick = now_tick + 48'd40;
    arm(CH_PRS0, handle, 1'b0, tick);
    wait_idle();
    wait_cycles(8);
    cancel(CH_PRS0, handle);
    wait_idle();
    slot_over = slot_end(tick, model.slot_shift);
    while (!tick_reached(now_tick, slot_over - 48'd16))
      wait_cycles(1);

    fork
      fill_stream(targets, 96);
      begin
        while (!tick_reached(now_tick, slot_over + 48'(delay)))
          wait_cycles(1);
        market = MKT_CLOSED;
        arm(CH_PRS0, handle, 1'b1, now_tick + 48'd50000);
        wait_cycles(40);
        market = MKT_OPEN;
      end
    join

    wait_drain_end("rearm_close");
    market = MKT_CLOSED;
    wait_cycles(40);
    market = MKT_OPEN;
    wait_drain_end("rearm_close");
    wait_owed(1'b1, 600);
    foreach (targets[k])
      cancel(CH_PRS1, targets[k]);
    wait_idle();
  endtask

  task automatic test_rearm_close();
    int     delays[4] = '{4, 8, 12, 16};
    longint errors_before;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.exact_close = 1;
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    foreach (delays[i]) begin
      errors_before = bench_errors + model.errors;
      rearm_close_case(2 * i + 1, delays[i]);
      $display("rearm_close: bank %0d, close %0d ticks after the slot of the dead node ended, %0d errors", 2 * i + 1,
               delays[i], bench_errors + model.errors - errors_before);
    end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // A session order is popped by the drain of a close while the fills run.
  // A modify accepted after the close moves it to the next session and is
  // written before the pop's state operation, so its placement is skipped.
  // A second close follows, and the pop's state operation places the order
  // on the second close's list only once the fills stop. The second close
  // must expire it.
  task automatic pop_across_closes_case(int bank, int modify_at, int second_at);
    int targets[$];
    int handle;

    arm_targets(bank, targets);
    handle = take_handle(bank);
    arm(CH_PRS0, handle, 1'b1, now_tick + 48'd50000);
    wait_idle();
    wait_cycles(40);

    fork
      fill_stream(targets, 120);
      begin
        wait_cycles(16);
        for (int step = 0; step <= second_at; step++) begin
          if (step == 0 || step == second_at)
            market = MKT_CLOSED;
          else
            market = MKT_OPEN;
          if (step == modify_at)
            modify(CH_PRS0, handle, 1'b1, now_tick + 48'd50000);
          wait_cycles(1);
        end
        market = MKT_OPEN;
      end
    join

    wait_drain_end("pop_across_closes");
    wait_owed(1'b1, 600);
    foreach (targets[k])
      cancel(CH_PRS1, targets[k]);
    wait_idle();
  endtask

  task automatic test_pop_across_closes();
    int     modify_ats[4] = '{2, 4, 6, 10};
    int     second_ats[4] = '{8, 12, 20, 16};
    longint errors_before;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.exact_close = 1;
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    foreach (modify_ats[i]) begin
      errors_before = bench_errors + model.errors;
      pop_across_closes_case(2 * i + 1, modify_ats[i], second_ats[i]);
      $display("pop_across_closes: bank %0d, modify %0d and second close %0d cycles after the first, %0d errors",
               2 * i + 1, modify_ats[i], second_ats[i], bench_errors + model.errors - errors_before);
    end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // A close opens a drain with no session order to drain, and a second
  // close follows while that drain runs, so it is held until the drain
  // ends. A session arm accepted between the two closes reaches its bank
  // near the end of the first close's window, behind partial fills of other
  // orders there. It belongs to the second close, which must expire it
  // whether the arm is written before the held close takes effect or after.
  // The sweep moves the arm and the fills across the window's end.
  task automatic held_close_case(int bank, int arm_at, int fill_at, int second_at);
    int targets[$];
    int handle;

    arm_targets(bank, targets);
    handle = take_handle(bank);
    wait_idle();
    wait_cycles(40);

    for (int step = 0; step <= second_at + 1; step++) begin
      if (step == 0 || step == second_at)
        market = MKT_CLOSED;
      else
        market = MKT_OPEN;
      if (step == fill_at || step == fill_at + 1)
        fill(targets[step - fill_at], 1'b0);
      if (step == arm_at)
        arm(CH_PRS0, handle, 1'b1, now_tick + 48'd50000);
      wait_cycles(1);
    end

    wait_drain_end("held_close");
    wait_owed(1'b1, 600);
    foreach (targets[k])
      cancel(CH_PRS1, targets[k]);
    wait_idle();
  endtask

  task automatic test_held_close();
    longint errors_before;
    int     bank;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.exact_close = 1;
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    bank = 0;
    for (int arm_at = 2; arm_at <= 8; arm_at++)
      for (int lead = 0; lead <= 3; lead++) begin
        errors_before = bench_errors + model.errors;
        held_close_case(bank, arm_at, arm_at - lead, 9);
        if (bench_errors + model.errors != errors_before)
          $display("held_close: arm %0d cycles after the first close behind fills %0d cycles ahead, %0d errors",
                   arm_at, lead, bench_errors + model.errors - errors_before);
        bank = (bank + 3) % BANKS;
      end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // TEST: DRAIN_END_POP
  // Every bank holds one dead session node, armed and cancelled before a
  // close, so that no expiry leaves. The banks pop them one after another
  // as their reservations are granted, and the last bank's pop decides the
  // drain's end. Each bank then tries its draining list once more. A time
  // arm of one bank, accepted a given number of cycles after the close,
  // places its node between that bank's pop and its next try, and over the
  // offsets that try starts in the cycle after the drain has ended. It must
  // find the list empty and ask for no queue reservation, and nothing may
  // leave or be counted. The arm is cancelled and its node stays far ahead.
  // The close probe (make bench-probe-close) follows the pop, and without
  // it only the ports are checked.
  localparam int DRAIN_END_BANK  = 0;
  localparam int DRAIN_END_FIRST = 0;
  localparam int DRAIN_END_LAST  = 15;

  task automatic test_drain_end_pop();
    bit [31:0] counts_before[3];
    bit [31:0] counts_after[3];
    bit [11:0] registers[3] = '{REG_EXPIRED, REG_REJECTED, REG_LATE_FILLS};
    longint    messages_before;
    int        pops_before;
    int        reserves_before;
    int        nonempty_before;
    int        reached;
    longint    close_cycle;

    configure(1'b1, 10, 16'hFFFF, 255);
    model.exact_close = 1;
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    foreach (registers[i])
      apb_read(registers[i], counts_before[i]);
    messages_before = msg_count;
    pops_before = probe_late_pops;
    reserves_before = probe_late_reserves;
    nonempty_before = probe_late_nonempty;
    reached = 0;

    for (int offset = DRAIN_END_FIRST; offset <= DRAIN_END_LAST; offset++) begin
      int dead[BANKS];
      int placed;
      int pops;
      foreach (dead[b]) begin
        dead[b] = take_handle(b);
        arm(b % 2, dead[b], 1'b1, now_tick + 48'd50000);
      end
      placed = take_handle(DRAIN_END_BANK);
      wait_idle();
      wait_cycles(16);
      foreach (dead[b])
        cancel(b % 2, dead[b]);
      wait_idle();
      wait_cycles(16);

      // Each step sets the market and the arm for the next cycle.
      pops = probe_late_pops;
      @(posedge clk);
      #(DRIVE_NS + SAMPLE_NS);
      for (int step = 0; step < 48; step++) begin
        market = step == 0 ? MKT_CLOSED : MKT_OPEN;
        if (step == offset)
          arm(CH_PRS0, placed, 1'b0, now_tick + 48'd50000);
        @(posedge clk);
        #(DRIVE_NS + SAMPLE_NS);
        if (step == 0)
          close_cycle = cycle;
        if (probe_late_pops != pops) begin
          $display("drain_end_pop: close in cycle %0d, time arm of bank %0d accepted in cycle %0d, drain ended in cycle %0d and a session pop started in cycle %0d",
                   close_cycle, DRAIN_END_BANK, last_accept[CH_PRS0], cycle - 2, cycle - 1);
          pops = probe_late_pops;
          reached++;
        end
      end
      if (last_accept[CH_PRS0] != close_cycle + offset)
        error($sformatf("drain_end_pop: time arm accepted %0d cycles after the close, planned %0d",
                        last_accept[CH_PRS0] - close_cycle, offset));
      cancel(CH_PRS0, placed);
      wait_idle();
      wait_cycles(32);
    end

    foreach (registers[i]) begin
      apb_read(registers[i], counts_after[i]);
      if (counts_after[i] != counts_before[i])
        error($sformatf("drain_end_pop: register 0x%03h reads %0d, %0d before the closes", registers[i], counts_after[i],
                        counts_before[i]));
    end
    if (msg_count != messages_before)
      error($sformatf("drain_end_pop: %0d expiries with no live session order", msg_count - messages_before));

    if (probe_late_pops < 0) begin
      $display("drain_end_pop: no close probe bound, the pops after a drain end are not followed");
    end else begin
      $display("drain_end_pop: %0d session pops started in the cycle after a drain end, %0d found their list nonempty and %0d asked for a reservation",
               probe_late_pops - pops_before, probe_late_nonempty - nonempty_before,
               probe_late_reserves - reserves_before);
      if (reached == 0)
        error("drain_end_pop: no session pop started in the cycle after a drain end");
      if (probe_late_nonempty != nonempty_before)
        error("drain_end_pop: a session pop after the drain end found its list nonempty");
      if (probe_late_reserves != reserves_before)
        error("drain_end_pop: a session pop after the drain end asked for a queue reservation");
    end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // TEST: HELD_CLOSE_TICK
  // Session orders of one bank keep a close's drain running while a second
  // close arrives, which is held until that drain ends. From the cycle after
  // the second close, a session arm of another bank is accepted in every
  // cycle until well after the drain's end. The held close carries the tick
  // of its first closed cycle, the drain's last cycle L, so every arm
  // accepted up to L must leave with that tick, and every later one only
  // with the tick of a third close. The arms accepted just before L are
  // written after the epoch flip and join the held close only through its
  // window. The close probe (make bench-probe-close) also checks that L is
  // the drain's last cycle.
  localparam int HELD_TICK_BANK   = 5;
  localparam int HELD_TICK_ORDERS = 3;
  localparam int HELD_TICK_GAP    = 12;
  localparam int HELD_TICK_ARMS   = 48;

  // Acceptance cycles of the arms, taken as soon as the model holds them,
  // because an order that has left reads free again.
  function void note_accepted(int arms[$], ref longint accepted_at[int]);
    foreach (arms[k])
      if (!accepted_at.exists(arms[k]) && model.current[arms[k]].state == ST_ARMED)
        accepted_at[arms[k]] = model.current[arms[k]].placed;
  endfunction

  // The drain has ended and its expiries have left.
  task automatic wait_session_quiet(string what);
    bit [31:0] status;
    wait_cycles(40);
    for (int waited = 0; waited < 4000; waited += 64) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      wait_cycles(48);
    end
    if (status[1])
      error($sformatf("%s: the session drain did not finish", what));
    wait_quiet(64, 4000);
    model.drain_finished();
  endtask

  task automatic test_held_close_tick();
    int        arms[$];
    longint    accepted[$];
    longint    accepted_at[int];
    int        held_before;
    int        errors_before;
    bit [47:0] held_tick;
    bit [47:0] third_tick;
    longint    first_cycle;
    longint    last_cycle;
    longint    port_close;
    int        joined;
    int        wrong;

    configure(1'b1, 4, 16'hFFFF, 255);
    model.exact_close = 1;
    set_time(48'd1000);
    wait_cycles(32);
    run_time(48'd1, 1);
    for (int k = 0; k < HELD_TICK_ORDERS; k++) begin
      arm(CH_PRS0, take_handle(HELD_TICK_BANK), 1'b1, now_tick + 48'd50000);
      wait_cycles(10);
    end
    wait_idle();
    wait_cycles(40);
    held_before = probe_held_closes;
    errors_before = probe_close_errors;
    record_start();

    // first close, second close, then one arm a cycle
    for (int step = 0; step <= HELD_TICK_GAP + HELD_TICK_ARMS; step++) begin
      market = step == 0 || step == HELD_TICK_GAP ? MKT_CLOSED : MKT_OPEN;
      if (step > HELD_TICK_GAP) begin
        int bank;
        bank = (step % (BANKS - 1) + HELD_TICK_BANK + 1) % BANKS;
        arms.push_back(take_handle(bank));
        arm(step % 2, arms[$], 1'b1, now_tick + 48'd50000);
      end
      wait_cycles(1);
      if (step == HELD_TICK_GAP)
        port_close = cycle;
      note_accepted(arms, accepted_at);
    end
    market = MKT_OPEN;
    while (accepted_at.size() < arms.size() && cycle < port_close + 4 * HELD_TICK_ARMS) begin
      wait_cycles(1);
      note_accepted(arms, accepted_at);
    end
    foreach (arms[k])
      accepted.push_back(accepted_at.exists(arms[k]) ? accepted_at[arms[k]] : 0);

    // third close once the held close has drained
    wait_session_quiet("held_close_tick");
    market = MKT_CLOSED;
    wait_cycles(2);
    market = MKT_OPEN;
    wait_session_quiet("held_close_tick");
    record_messages = 1'b0;

    // the held close's tick, from the first arm's expiry
    held_tick = '0;
    third_tick = '0;
    foreach (msg_words[i]) begin
      if (int'(msg_words[i][63:53]) == arms[0])
        held_tick = msg_words[i][47:0];
      if (int'(msg_words[i][63:53]) == arms[$])
        third_tick = msg_words[i][47:0];
    end
    model.cycles_of_tick(held_tick, first_cycle, last_cycle);
    $display("held_close_tick: second close in cycle %0d, held close tick 0x%0h of cycle %0d, third close tick 0x%0h, arms accepted in cycles %0d to %0d",
             port_close, held_tick, last_cycle, third_tick, accepted[0], accepted[$]);
    if (first_cycle != last_cycle || last_cycle < port_close || last_cycle < accepted[0]
        || last_cycle >= accepted[$])
      error($sformatf("held_close_tick: the held close's tick 0x%0h is not that of one cycle among the arms", held_tick));

    // every arm against the drain's last cycle
    joined = 0;
    wrong = 0;
    foreach (arms[k]) begin
      bit [47:0] tick;
      bit        found;
      found = 1'b0;
      foreach (msg_words[i])
        if (int'(msg_words[i][63:53]) == arms[k] && msg_words[i][49]) begin
          tick = msg_words[i][47:0];
          found = 1'b1;
        end
      if (found && tick == held_tick)
        joined++;
      if (!found || tick != (accepted[k] <= last_cycle ? held_tick : third_tick)) begin
        wrong++;
        error($sformatf("held_close_tick: arm of order %0d accepted in cycle %0d %s, expected the tick 0x%0h", arms[k],
                        accepted[k], found ? $sformatf("left with the tick 0x%0h", tick) : "did not leave",
                        accepted[k] <= last_cycle ? held_tick : third_tick));
      end
    end
    $display("held_close_tick: %0d of %0d arms joined the held close, %0d left with the wrong close", joined,
             arms.size(), wrong);

    if (probe_held_closes < 0) begin
      $display("held_close_tick: no close probe bound, the drain's last cycle is not compared");
    end else begin
      $display("held_close_tick: the probe saw %0d held closes, the last one at tick 0x%0h, and %0d faults",
               probe_held_closes - held_before, probe_held_tick, probe_close_errors - errors_before);
      if (probe_held_closes == held_before)
        error("held_close_tick: the probe saw no held close");
      else if (probe_held_tick != held_tick)
        error($sformatf("held_close_tick: the drain's last cycle has the tick 0x%0h, the held close carries 0x%0h",
                        probe_held_tick, held_tick));
      if (probe_close_errors != errors_before)
        error("held_close_tick: the probe found a close that broke its rule");
    end
    finish_run(now_tick + 48'd256, 48'd4, 1'b1);
  endtask

  // TEST: SESSION_STREAM
  // Session orders of one bank are on their list when the market closes,
  // while both parser channels offer arms into later slots of that bank and
  // moves of them, as fast as the bank takes them. The stream keeps the
  // bank's link queue nonempty, so a session drain that waited for an empty
  // queue would wait for the end of the stream. It must take the start after
  // each placement instead, and every session-close expiry must meet the
  // lateness bound. A channel held back on a command of the bank while its
  // session orders are owed shows at the ports that placements are queued,
  // and the case fails unless that happens. The close probe also counts the
  // cycles in which the drain wants a pop with placements queued.
  localparam int STREAM_BANK     = 6;
  localparam int STREAM_ORDERS   = 8;
  localparam int STREAM_COMMANDS = 600;
  localparam int STREAM_AHEAD    = 24;   // commands sent before the close

  task automatic test_session_stream();
    int      armed[2][$];
    int      orders[$];
    int      sent;
    int      owed;
    longint  expired;
    longint  close_cycle;
    longint  worst;
    longint  worst_bound;
    longint  margin;
    longint  held;
    longint  offered_before[2];
    longint  accepted_before[2];
    int      claim_before;

    configure(1'b1, 10, 16'hFFFF, 255);
    set_time((48'd1 << 18) + 48'd16384);
    wait_cycles(200);
    for (int k = 0; k < STREAM_ORDERS; k++) begin
      orders.push_back(take_handle(STREAM_BANK));
      arm(k % 2, orders[$], 1'b1, now_tick + 48'd50000);
    end
    wait_idle();
    wait_cycles(32);

    claim_before = probe_claim_waits;
    expired = model.session_expired;
    worst = -1;
    worst_bound = 0;
    margin = 1_000_000;
    held = 0;
    close_cycle = -1;
    sent = 0;
    owed = STREAM_ORDERS;
    while (owed > 0 || sent < STREAM_COMMANDS) begin
      for (int ch = 0; ch < 2; ch++) begin
        offered_before[ch] = offered_cycles[ch];
        accepted_before[ch] = accepted_count[ch];
      end

      // stream of arms and moves into the bank
      for (int ch = 0; ch < 2; ch++) begin
        if (queued[ch].size() >= 2 || sent >= STREAM_COMMANDS)
          continue;
        if (armed[ch].size() >= 8) begin
          int h;
          h = armed[ch].pop_front();
          modify(ch, h, 1'b0, now_tick + 48'd3000 + 48'(rng.below(4000)));
          armed[ch].push_back(h);
        end else begin
          armed[ch].push_back(take_handle(STREAM_BANK));
          arm(ch, armed[ch][$], 1'b0, now_tick + 48'd3000 + 48'(rng.below(4000)));
        end
        sent++;
      end
      if (sent >= STREAM_AHEAD && close_cycle < 0) begin
        market = MKT_CLOSED;
        close_cycle = cycle;
      end
      if (close_cycle >= 0 && cycle == close_cycle + 80)
        market = MKT_OPEN;
      wait_cycles(1);

      // expiries of the close and the commands held back meanwhile
      while (expired < model.session_expired) begin
        expired++;
        if (model.last_lateness > worst) begin
          worst = model.last_lateness;
          worst_bound = model.late_bound_last;
        end
        if (model.late_bound_last - model.last_lateness < margin)
          margin = model.late_bound_last - model.last_lateness;
      end
      owed = 0;
      foreach (orders[k])
        if (model.is_live(orders[k]))
          owed++;
      if (close_cycle >= 0 && owed > 0)
        for (int ch = 0; ch < 2; ch++)
          held += (offered_cycles[ch] - offered_before[ch]) - (accepted_count[ch] - accepted_before[ch]);
      if (close_cycle >= 0 && cycle > close_cycle + 8000) begin
        error($sformatf("session_stream: %0d session orders of bank %0d still owed 8000 cycles after the close", owed,
                        STREAM_BANK));
        break;
      end
    end
    market = MKT_OPEN;
    wait_idle();

    $display("session_stream: %0d commands to bank %0d, %0d session orders expired, worst %0d cycles after the close against its bound of %0d, least margin %0d",
             sent, STREAM_BANK, STREAM_ORDERS - owed, worst, worst_bound, margin);
    $display("session_stream: the channels were held back on the bank's commands in %0d cycles while its session orders were owed",
             held);
    if (held == 0)
      error("session_stream: no command of the bank was held back while its session orders were owed");
    if (probe_claim_waits < 0) begin
      $display("session_stream: no close probe bound, the drain's wait behind queued placements is not counted");
    end else begin
      $display("session_stream: the session drain wanted a pop with placements queued in %0d cycles",
               probe_claim_waits - claim_before);
      if (probe_claim_waits == claim_before)
        error("session_stream: the session drain never wanted a pop while placements were queued");
    end
    wait_drain_end("session_stream");
    finish_run(now_tick + 48'd8192, 48'd4, 1'b1);
  endtask


  // ORDERING HELPERS
  function void record_start();
    msg_cycles.delete();
    msg_handles.delete();
    msg_ticks.delete();
    msg_words.delete();
    record_messages = 1'b1;
  endfunction

  // Trig bit of the first recorded expiry of the order and generation, -1 when none.
  function int expiry_trig(int h, bit [2:0] gen);
    foreach (msg_words[i])
      if (int'(msg_words[i][63:53]) == h && msg_words[i][52:50] == gen)
        return int'(msg_words[i][48]);
    return -1;
  endfunction

  // Returns in a cycle in which both ports will accept an offer made now.
  task automatic wait_both_ready(int first, int second);
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk);
      #(DRIVE_NS / 2.0);
      if (ready_of(first) && ready_of(second))
        return;
    end
    error($sformatf("channels %0d and %0d were not ready together within 400 cycles", first, second));
  endtask

  function void same_cycle(string name, int first, int second, int third = -1);
    if (last_accept[first] != last_accept[second] || (third >= 0 && last_accept[first] != last_accept[third]))
      error($sformatf("%s: the requests were not accepted in one cycle (channels %0d %0d %0d in %0d %0d %0d)", name, first,
                      second, third, last_accept[first], last_accept[second], third >= 0 ? last_accept[third] : 0));
  endfunction

  // TEST: EQUAL_MARK
  // A cancel on prs0, an arm of the next generation on prs1 and a mark on
  // me_trig of one order, accepted in one cycle. In channel order the mark
  // lands on the new arm, so nothing is rejected and the expiry carries trig.
  task automatic test_equal_mark();
    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd2000);
    wait_cycles(32);
    for (int k = 0; k < 4; k++) begin
      int        h;
      int        trig;
      bit [2:0]  old_gen;
      bit [2:0]  new_gen;
      bit [31:0] rejected_before;
      bit [31:0] rejected_after;
      bit [47:0] due;

      h = take_handle(2 + k);
      arm(CH_PRS0, h, 1'b0, now_tick + 48'd100000);
      wait_idle();
      wait_cycles(32);
      old_gen = gen_used[h];
      new_gen = next_gen(h);
      due = now_tick + 48'd64;
      apb_read(REG_REJECTED, rejected_before);
      record_start();
      push(CH_PRS0, parser_word(OP_CANCEL, h, old_gen, 1'b0, '0));
      push(CH_PRS1, parser_word(OP_ARM, h, new_gen, 1'b0, due));
      push(CH_TRIG, notice_word(2'd0, new_gen, h, '0));
      wait_idle();
      same_cycle("equal_mark", CH_PRS0, CH_PRS1, CH_TRIG);
      wait_cycles(32);
      now_tick = due + (48'd2 << model.slot_shift);
      for (int waited = 0; waited < 400 && expiry_trig(h, new_gen) < 0; waited++)
        wait_cycles(1);
      record_messages = 1'b0;
      apb_read(REG_REJECTED, rejected_after);
      trig = expiry_trig(h, new_gen);
      $display("equal_mark: order %0d, REJECTED %0d more, expiry trig %0d (-1: none)", h, rejected_after - rejected_before, trig);
      if (rejected_after != rejected_before || trig != 1)
        error($sformatf("equal_mark: order %0d took cancel, arm, mark out of channel order", h));
    end
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: EQUAL_FILL
  // Two arms of one free order on prs0 and prs1 and a full fill, accepted in
  // one cycle. The prs1 arm is rejected and the fill ends the order, so its
  // past tick never expires.
  task automatic test_equal_fill();
    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd2000);
    wait_cycles(32);
    for (int k = 0; k < 4; k++) begin
      int        h;
      int        trig;
      bit [2:0]  gen;
      bit [31:0] rejected_before;
      bit [31:0] rejected_after;

      h = take_handle(2 + k);
      gen = next_gen(h);
      apb_read(REG_REJECTED, rejected_before);
      record_start();
      push(CH_PRS0, parser_word(OP_ARM, h, gen, 1'b0, now_tick + 48'd100000));
      push(CH_PRS1, parser_word(OP_ARM, h, gen, 1'b0, now_tick - 48'd100));
      push(CH_FILL, notice_word(2'd1, gen, h, '0));
      wait_idle();
      same_cycle("equal_fill", CH_PRS0, CH_PRS1, CH_FILL);
      now_tick = now_tick + (48'd2 << model.slot_shift);
      wait_cycles(300);
      record_messages = 1'b0;
      apb_read(REG_REJECTED, rejected_after);
      trig = expiry_trig(h, gen);
      $display("equal_fill: order %0d, REJECTED %0d more, expiry %s", h, rejected_after - rejected_before, trig < 0 ? "none" : "sent");
      if (rejected_after - rejected_before != 1 || trig >= 0)
        error($sformatf("equal_fill: order %0d took arm, arm, fill out of channel order", h));
    end
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: EQUAL_CREDIT
  // Arms into one bank use up its list credits, so that requests of one
  // cycle reach the lanes apart. First a modify on prs0 and a cancel on prs1
  // of an armed order: both take effect. Then an arm of the next generation
  // on prs1 and a disarm on me_trig: the arm is rejected and the disarm ends
  // the order.
  task automatic test_equal_credit();
    int        bank;
    int        h;
    bit [2:0]  gen;
    bit [31:0] rejected_before;
    bit [31:0] rejected_after;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd2000);
    wait_cycles(32);
    for (int count = 6; count < 12; count++)
      for (int delay = 0; delay < 3; delay++) begin
        bank = 2 + count % 6;
        h = take_handle(bank);
        arm(CH_PRS0, h, 1'b0, now_tick + 48'd100000);
        wait_idle();
        wait_cycles(32);
        apb_read(REG_REJECTED, rejected_before);
        for (int i = 0; i < count; i++)
          arm(i % 2, take_handle(bank), 1'b0, now_tick + 48'd100000 + 48'(i));
        wait_idle();
        wait_cycles(delay);
        wait_both_ready(CH_PRS0, CH_PRS1);
        modify(CH_PRS0, h, 1'b0, now_tick + 48'd100100);
        cancel(CH_PRS1, h);
        wait_idle();
        same_cycle("equal_credit", CH_PRS0, CH_PRS1);
        wait_cycles(64);
        apb_read(REG_REJECTED, rejected_after);
        $display("equal_credit: modify and cancel of order %0d %0d cycles after %0d arms, REJECTED %0d more", h, delay,
                 count, rejected_after - rejected_before);
        if (rejected_after != rejected_before)
          error($sformatf("equal_credit: the cancel of order %0d went before the modify", h));
      end

    for (int delay = 0; delay < 6; delay++) begin
      bank = 2 + delay;
      h = take_handle(bank);
      arm(CH_PRS0, h, 1'b0, now_tick + 48'd100000);
      wait_idle();
      wait_cycles(32);
      gen = gen_used[h];
      apb_read(REG_REJECTED, rejected_before);
      for (int i = 0; i < 8; i++)
        arm(CH_PRS0, take_handle(bank), 1'b1, now_tick + 48'd100000);
      wait_cycles(delay);
      wait_both_ready(CH_PRS1, CH_TRIG);
      push(CH_PRS1, parser_word(OP_ARM, h, next_gen(h), 1'b1, now_tick + 48'd100000));
      push(CH_TRIG, notice_word(2'd1, gen, h, '0));
      wait_idle();
      same_cycle("equal_credit", CH_PRS1, CH_TRIG);
      wait_cycles(64);
      apb_read(REG_REJECTED, rejected_after);
      $display("equal_credit: arm and disarm of order %0d %0d cycles into the arms, REJECTED %0d more", h, delay,
               rejected_after - rejected_before);
      if (rejected_after - rejected_before != 1)
        error($sformatf("equal_credit: the disarm of order %0d went before the arm", h));
    end
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // Requests for banks 2 and 3 on every channel, so that heads wait for lanes.
  // The fill of the order under test joins the fill channel after ahead
  // others.
  function void flood_lanes(int busy[$], int ahead, bit [95:0] fill_word);
    foreach (busy[k]) begin
      modify(k % 2, busy[k], 1'b0, now_tick + 48'd200000 + 48'(k));
      if (k == ahead)
        push(CH_FILL, fill_word);
      push(CH_FILL, notice_word(2'd0, gen_used[busy[k]], busy[k], '0));
      push(CH_TRIG, notice_word(2'd0, gen_used[busy[k]], busy[k], '0));
    end
  endfunction

  // TEST: HIDDEN_HALT
  // An order of bank 1 falls due during a halt, and its expiry is queued. Its
  // full fill, with a match time before its tick, is accepted behind other
  // fills shortly before the halt ends. The fill is older than the commit,
  // so it wins and no expiry leaves.
  task automatic test_hidden_halt();
    configure(1'b1, 5, 16'hFFFF, 255);
    set_time(48'd4000);
    wait_cycles(32);
    for (int lead = 0; lead < 4; lead++) begin
      int        busy[$];
      int        x;
      int        trig;
      bit [2:0]  gen;
      bit [47:0] tick;
      bit [31:0] rejected_before;
      bit [31:0] rejected_after;
      longint    fills;

      for (int k = 0; k < 24; k++) begin
        busy.push_back(take_handle(2 + k % 2));
        arm(k % 2, busy[k], 1'b0, now_tick + 48'd200000);
      end
      x = take_handle(1);
      tick = now_tick + 48'd40;
      arm(CH_PRS0, x, 1'b0, tick);
      wait_idle();
      wait_cycles(16);
      gen = gen_used[x];
      market = MKT_HALT;
      wait_cycles(8);
      now_tick = tick + (48'd2 << model.slot_shift);
      wait_cycles(80);
      apb_read(REG_REJECTED, rejected_before);
      record_start();
      fills = accepted_count[CH_FILL];
      flood_lanes(busy, 2 + lead, notice_word(2'd1, gen, x, tick - 48'd1));
      for (int waited = 0; waited < 400 && accepted_count[CH_FILL] < fills + 3 + lead; waited++)
        wait_cycles(1);
      wait_cycles(lead);
      market = MKT_OPEN;
      wait_idle();
      wait_cycles(300);
      record_messages = 1'b0;
      apb_read(REG_REJECTED, rejected_after);
      trig = expiry_trig(x, gen);
      $display("hidden_halt: fill of order %0d accepted %0d cycles before the halt ends, REJECTED %0d more, expiry %s",
               x, lead + 1, rejected_after - rejected_before, trig < 0 ? "none" : "sent");
      if (rejected_after != rejected_before || trig >= 0)
        error($sformatf("hidden_halt: the commit of order %0d went before its older fill", x));
    end
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask

  // TEST: HIDDEN_FILL
  // Arms of banks 2 and 3 on prs0 and prs1 hold both lanes. A partial fill
  // of bank 4, a partial fill of bank 5 and a full fill of an armed order of
  // bank 1 then wait in the fill channel, and an arm of that order's next
  // generation is accepted on prs0 a few cycles later. The full fill is
  // older and goes first, so the arm takes the filled order, which expires.
  task automatic test_hidden_fill();
    int misses;
    int cases;

    misses = 0;
    cases = 0;
    configure(1'b1, 5, 16'hFFFF, 255);
    set_time(48'd4000);
    wait_cycles(32);
    for (int count = 2; count <= 8; count += 2)
      for (int delay = 0; delay < 6; delay++) begin
        int        x;
        int        partial[2];
        int        trig;
        bit [2:0]  gen;
        bit [47:0] tick;
        bit [31:0] rejected_before;
        bit [31:0] rejected_after;
        longint    fills;

        x = take_handle(1);
        arm(CH_PRS0, x, 1'b0, now_tick + 48'd100000);
        for (int k = 0; k < 2; k++) begin
          partial[k] = take_handle(4 + k);
          arm(CH_PRS1, partial[k], 1'b0, now_tick + 48'd100000);
        end
        wait_idle();
        wait_cycles(16);
        gen = gen_used[x];
        tick = now_tick + 48'd64;
        apb_read(REG_REJECTED, rejected_before);
        record_start();
        for (int k = 0; k < count; k++) begin
          arm(CH_PRS0, take_handle(2), 1'b0, now_tick + 48'd100000 + 48'(k));
          arm(CH_PRS1, take_handle(3), 1'b0, now_tick + 48'd100000 + 48'(k));
        end
        wait_idle();
        fills = accepted_count[CH_FILL];
        fill(partial[0], 1'b0);
        fill(partial[1], 1'b0);
        push(CH_FILL, notice_word(2'd1, gen, x, '0));
        for (int waited = 0; waited < 400 && accepted_count[CH_FILL] < fills + 3; waited++)
          wait_cycles(1);
        wait_cycles(delay);
        push(CH_PRS0, parser_word(OP_ARM, x, next_gen(x), 1'b0, tick));
        wait_idle();
        wait_cycles(32);
        now_tick = tick + (48'd2 << model.slot_shift);
        wait_cycles(200);
        record_messages = 1'b0;
        apb_read(REG_REJECTED, rejected_after);
        trig = expiry_trig(x, gen + 3'd1);
        cases++;
        if (rejected_after != rejected_before || trig < 0) begin
          misses++;
          error($sformatf("hidden_fill: the arm of order %0d went before its older fill (%0d arms a channel, arm %0d cycles after the fill)",
                          x, count, delay));
        end
      end
    $display("hidden_fill: %0d cases, %0d with the arm ahead of the older fill", cases, misses);
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask


  // TEST: COMMIT_OVERTAKE
  // A partial fill of an order that has fallen due holds the order's lock
  // entry while its commit is issued at the end of a halt and a full fill of
  // it is accepted around that cycle. Both then retry in the cycle that the
  // partial fill's entry is released. The older of the two must win and the
  // other must be rejected or dropped. The orders queued behind it, and those
  // that fall due during the race, must each expire once.
  function int expiry_count(int h, bit [2:0] gen);
    int count;
    count = 0;
    foreach (msg_words[i])
      if (int'(msg_words[i][63:53]) == h && msg_words[i][52:50] == gen)
        count++;
    return count;
  endfunction

  task automatic test_commit_overtake();
    int banks[3] = '{1, 4, 6};
    int latency;
    int fill_first;
    int commit_first;
    int cases;
    int misses;

    configure(1'b1, 4, 16'hFFFF, 255);
    set_time(48'd2000);
    wait_cycles(32);
    fill_first = 0;
    commit_first = 0;
    cases = 0;
    misses = 0;

    // Calibration, no fills
    begin
      int       x;
      bit [2:0] gen;
      longint   opened;

      market = MKT_HALT;
      x = take_handle(banks[0]);
      queue_bait(x);
      wait_cycles(24);
      gen = gen_used[x];
      record_start();
      market = MKT_OPEN;
      opened = cycle + 1;
      wait_cycles(80);
      record_messages = 1'b0;
      latency = 0;
      foreach (msg_handles[i])
        if (msg_handles[i] == x && msg_words[i][52:50] == gen)
          latency = int'(msg_cycles[i] - opened);
      if (latency == 0)
        error("commit_overtake: no expiry for the calibration order");
      $display("commit_overtake: an unhindered commit leaves %0d cycles after the halt ends", latency);
    end

    // The commit is issued at least one cycle after the halt ends and at
    // least three cycles before its message, so a full fill accepted outside
    // that span has a known rank.
    foreach (banks[b])
      for (int open_delta = -latency; open_delta <= 2; open_delta++)
        for (int fill_gap = 1; fill_gap <= 5; fill_gap++) begin
          int        x;
          int        queued_behind[3];
          bit [2:0]  gen;
          bit [2:0]  behind_gen[3];
          bit [47:0] late_tick;
          int        fill_at;
          int        open_at;
          int        full_at;
          int        sent;
          longint    opened;
          longint    full_accepted;
          bit [31:0] rejected_before;
          bit [31:0] rejected_after;
          string     where;

          // Order under test and one queued behind it
          market = MKT_HALT;
          x = take_handle(banks[b]);
          queued_behind[0] = take_handle((banks[b] + 1) % BANKS);
          queue_bait(x);
          queue_bait(queued_behind[0]);
          gen = gen_used[x];
          behind_gen[0] = gen_used[queued_behind[0]];

          // Two more that fall due during the race
          late_tick = now_tick + (48'd1 << model.slot_shift);
          for (int k = 1; k < 3; k++) begin
            queued_behind[k] = take_handle((banks[b] + 1 + k) % BANKS);
            arm(k - 1, queued_behind[k], 1'b0, late_tick);
            behind_gen[k] = gen_used[queued_behind[k]];
          end
          wait_idle();
          wait_cycles(8);
          apb_read(REG_REJECTED, rejected_before);
          record_start();

          // Partial fill, end of halt, full fill
          fill_at = open_delta < 0 ? -open_delta : 0;
          open_at = fill_at + open_delta;
          full_at = fill_at + fill_gap;
          accept_cycles.delete();
          record_accepts = 1'b1;
          opened = 0;
          for (int step = 0; step <= (open_at > full_at ? open_at : full_at); step++) begin
            if (step == fill_at)
              fill(x, 1'b0);
            if (step == open_at) begin
              market = MKT_OPEN;
              opened = cycle + 1;
              now_tick = late_tick + (48'd2 << model.slot_shift);
            end
            if (step == full_at)
              fill(x, 1'b1);
            wait_cycles(1);
          end
          wait_idle();
          record_accepts = 1'b0;
          full_accepted = accept_cycles.size() == 2 ? accept_cycles[1] : 0;
          if (accept_cycles.size() != 2 || accept_cycles[1] - accept_cycles[0] != fill_gap)
            error($sformatf("commit_overtake: the fills of order %0d were not accepted %0d cycles apart", x, fill_gap));
          wait_cycles(160);
          record_messages = 1'b0;
          apb_read(REG_REJECTED, rejected_after);

          // Outcome
          sent = expiry_count(x, gen);
          where = $sformatf("order %0d of bank %0d, full fill %0d cycles after the halt ends and %0d after the partial fill",
                            x, banks[b], full_accepted - opened, fill_gap);
          cases++;
          if (sent > 1 || rejected_after - rejected_before != 32'(sent)) begin
            misses++;
            error($sformatf("commit_overtake: %s, %0d expiries and REJECTED %0d more", where, sent,
                            rejected_after - rejected_before));
          end else if (sent == 1 && full_accepted <= opened) begin
            misses++;
            error($sformatf("commit_overtake: %s, the commit went before the older fill", where));
          end else if (sent == 0 && full_accepted > opened + latency - 3) begin
            misses++;
            error($sformatf("commit_overtake: %s, the fill went before the older commit", where));
          end
          if (sent == 0)
            fill_first++;
          else
            commit_first++;
          for (int k = 0; k < 3; k++)
            if (expiry_count(queued_behind[k], behind_gen[k]) != 1) begin
              misses++;
              error($sformatf("commit_overtake: %s, order %0d sent %0d expiries", where, queued_behind[k],
                              expiry_count(queued_behind[k], behind_gen[k])));
            end
        end
    $display("commit_overtake: %0d cases, the fill first in %0d and the commit first in %0d, %0d faults", cases,
             fill_first, commit_first, misses);
    finish_run(now_tick + 48'd256, 48'd16, 1'b1);
  endtask


  // CASES FOLDED INTO THE SIGN-OFF RUNS
  // A sign-off run goes on with the cases listed against it, each from
  // power-on with its own seed, and gives one verdict for all of them. Every
  // case also runs alone as +test=NAME.
  typedef struct {
    string     run;
    string     name;
    bit [63:0] seed;   // 0 for the seed of the name
  } folded_case_t;

  folded_case_t folded_cases[] = '{
    '{"session",    "late_arms",      0},
    '{"session",    "drain_race",     0},
    '{"wrap",       "overdue",        0},
    '{"wrap",       "overdue_stream", 0},
    '{"link",       "far_arms",       0},
    '{"config",     "shift_change",   0},
    '{"reset_both", "reset_both",     60},
    '{"reset_both", "reset_both",     45},
    '{"reset_both", "reload_width",   0},
    '{"wrap",       "wrap_run",       0},
    '{"wrap",       "wrap_past",      0},
    '{"wrap",       "wrap_half",      0},
    '{"link",       "place_stream",   0},
    '{"link",       "cancel_stream",  0},
    '{"session",    "rearm_close",    0},
    '{"session",    "pop_across_closes", 0},
    '{"session",    "held_close",     0},
    '{"reset_apb",  "reset_apb_width", 0},
    '{"reset_core", "reset_edge",     0},
    '{"race",       "equal_mark",     0},
    '{"race",       "equal_fill",     0},
    '{"race",       "equal_credit",   0},
    '{"race",       "hidden_halt",    0},
    '{"race",       "hidden_fill",    0},
    '{"race",       "partial_stream", 0},
    '{"link",       "moved_slots",    0},
    '{"cascade",    "cascade_moves",  0},
    '{"link",       "head_moves",     0},
    '{"rates",      "full_arms",      13},
    '{"rates",      "slot_mix",       0},
    '{"link",       "high_mark",      0},
    '{"session",    "drain_end_pop",  0},
    '{"session",    "held_close_tick", 0},
    '{"session",    "session_stream", 0},
    '{"rates",      "keep_slots",     0},
    '{"rates",      "keep_lists",     0},
    '{"rates",      "move_later",     985}
  };

  function bit [63:0] name_seed(string name);
    bit [63:0] seed;
    seed = 64'h5EED;
    foreach (name[i])
      seed = seed * 64'd131 + 64'(name[i]);
    return seed;
  endfunction

  function void traffic_defaults();
    gen_arm_pct = 70;
    gen_modify_pct = 18;
    gen_keep_pct = 0;
    gen_full_pct = 25;
    gen_disarm_pct = 20;
    gen_session_pct = 0;
    gen_offer_pct = 100;
    gen_paced = 1'b0;
    offer_rate = 0.5;
    offer_cap = 4.0;
    offer_owed = '{default: 0.0};
    mix_step = '{default: 0};
    gen_min_delay = 128;
    gen_max_delay = 2048;
    gen_quiet = 80;
    gen_banks = BANKS_ANY;
    spread_bank = 0;
    last_bank = '{default: 0};
    credit_mode = CREDIT_PROMPT;
    credit_every = 4;
  endfunction

  // Both resets are held while the time count goes back to zero, so that
  // the block never sees the count step back.
  task automatic fresh_start(bit [63:0] seed);
    auto_all(1'b0);
    for (int ch = 0; ch < 4; ch++) begin
      offer_valid[ch] = 1'b0;
      queued[ch].delete();
    end
    for (int h = 0; h < ORDERS; h++)
      busy_until[h] = 0;
    traffic_defaults();
    record_messages = 1'b0;
    load_on = 1'b0;
    market = MKT_OPEN;
    test_mode = 1'b0;
    clk_stopped = 1'b0;
    pclk_stopped = 1'b0;

    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(2);
    run_time('0, 0);
    set_time('0);
    time_high = '0;
    model.strict = 1;
    model.bound = 8;
    model.slot_shift = RESET_SLOT_SHIFT;
    model.slot_known = 1;
    model.late_check = 1;
    model.exact_close = 0;
    rng = new(seed);
    power_on();
  endtask

  // CASE PROCESSES
  // Each case runs in a process of its own, which run_case starts. Verilator
  // inlines every task at its call, and one process that called them all
  // compiled to a single C++ function of over 12 MB.
  string case_wanted;
  event  case_go;
  event  case_end;

  always @(case_go)
    if (case_wanted == "workload") begin
      test_workload();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "rates") begin
      test_rates();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "race") begin
      test_race();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "wrap") begin
      test_wrap();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "cascade") begin
      test_cascade();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "session") begin
      test_session();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "collide") begin
      test_collide();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "link") begin
      test_link();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reset_core") begin
      test_reset_core();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reset_apb") begin
      test_reset_apb();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reset_both") begin
      test_reset_both();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "config") begin
      test_config();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "far_arms") begin
      test_far_arms();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "late_arms") begin
      test_late_arms();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "overdue") begin
      test_overdue();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "overdue_stream") begin
      test_overdue_stream();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "drain_race") begin
      test_drain_race();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "place_stream") begin
      test_place_stream();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "cancel_stream") begin
      test_cancel_stream();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "shift_change") begin
      test_shift_change();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "wrap_run") begin
      test_wrap_run();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "wrap_past") begin
      test_wrap_past();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "wrap_half") begin
      test_wrap_half();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reset_apb_width") begin
      test_reset_apb_width();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reload_width") begin
      test_reload_width();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "reset_edge") begin
      test_reset_edge();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "rearm_close") begin
      test_rearm_close();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "pop_across_closes") begin
      test_pop_across_closes();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "held_close") begin
      test_held_close();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "drain_end_pop") begin
      test_drain_end_pop();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "held_close_tick") begin
      test_held_close_tick();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "equal_mark") begin
      test_equal_mark();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "equal_fill") begin
      test_equal_fill();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "equal_credit") begin
      test_equal_credit();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "hidden_halt") begin
      test_hidden_halt();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "hidden_fill") begin
      test_hidden_fill();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "partial_stream") begin
      test_partial_stream();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "moved_slots") begin
      test_moved_slots();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "cascade_moves") begin
      test_cascade_moves();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "head_moves") begin
      test_head_moves();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "full_arms") begin
      test_full_arms();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "slot_mix") begin
      test_slot_mix();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "workload_offered") begin
      test_workload_offered();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "mix_spread") begin
      test_mix_spread();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "high_mark") begin
      test_high_mark();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "commit_overtake") begin
      test_commit_overtake();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "session_stream") begin
      test_session_stream();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "keep_slots") begin
      test_keep_slots();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "keep_lists") begin
      test_keep_lists();
      -> case_end;
    end

  always @(case_go)
    if (case_wanted == "move_later") begin
      test_move_later();
      -> case_end;
    end

  string case_names[] = '{
    "workload",
    "rates",
    "race",
    "wrap",
    "cascade",
    "session",
    "collide",
    "link",
    "reset_core",
    "reset_apb",
    "reset_both",
    "config",
    "far_arms",
    "late_arms",
    "overdue",
    "overdue_stream",
    "drain_race",
    "place_stream",
    "cancel_stream",
    "shift_change",
    "wrap_run",
    "wrap_past",
    "wrap_half",
    "reset_apb_width",
    "reload_width",
    "reset_edge",
    "rearm_close",
    "pop_across_closes",
    "held_close",
    "drain_end_pop",
    "held_close_tick",
    "equal_mark",
    "equal_fill",
    "equal_credit",
    "hidden_halt",
    "hidden_fill",
    "partial_stream",
    "moved_slots",
    "cascade_moves",
    "head_moves",
    "full_arms",
    "slot_mix",
    "high_mark",
    "commit_overtake",
    "session_stream",
    "keep_slots",
    "keep_lists",
    "move_later",
    "workload_offered",
    "mix_spread"
  };

  function automatic bit known_case(string name);
    foreach (case_names[i])
      if (case_names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_case(string name);
    case_name = name;
    case_start = $realtime;
    if (known_case(name)) begin
      case_wanted = name;
      -> case_go;
      @(case_end);
    end else begin
      error($sformatf("unknown test %s", name));
    end
  endtask

  // MAIN
  initial begin
    bit [63:0] seed;
    int        late_constant;
    string     names[$];
    bit [63:0] seeds[$];
    for (int ch = 0; ch < 4; ch++) begin
      offer_valid[ch] = 1'b0;
      offer_data[ch] = '0;
      accepted_count[ch] = 0;
      last_accept[ch] = 0;
      offered_cycles[ch] = 0;
      auto_on[ch] = 1'b0;
    end
    for (int h = 0; h < ORDERS; h++) begin
      busy_until[h] = 0;
      gen_used[h] = '0;
    end
    traffic_defaults();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = name_seed(test_name);
    if ($value$plusargs("seed=%d", seed))
      seed_given = 1'b1;
    run_seed = seed;
    model = new();
    model.trace = trace;
    model.late_trace = $test$plusargs("late_trace");
    if ($value$plusargs("late_constant=%d", late_constant))
      model.late_constant = late_constant;
    rng = new(seed);
    $display("RUN %s seed %0d", test_name, seed);

    // The run's own case comes first and the cases folded into it follow.
    names.push_back(test_name);
    seeds.push_back(seed);
    foreach (folded_cases[i])
      if (folded_cases[i].run == test_name) begin
        names.push_back(folded_cases[i].name);
        seeds.push_back(folded_cases[i].seed != 0 ? folded_cases[i].seed : name_seed(folded_cases[i].name));
      end

    power_on();
    foreach (names[k]) begin
      longint errors_before;
      errors_before = bench_errors + model.errors;
      if (k > 0) begin
        $display("RUN %s seed %0d, folded into %s", names[k], seeds[k], test_name);
        fresh_start(seeds[k]);
      end
      run_case(names[k]);
      if (k > 0)
        $display("%s: %s with seed %0d ends with %0d errors", test_name, names[k], seeds[k],
                 bench_errors + model.errors - errors_before);
    end

    verdict();
    $finish;
  end

endmodule
