`timescale 1ns / 1ps

module afton_agc_tb;

  import afton_pkg::*;
  import afton_tb_pkg::*;

  localparam int HISTORY = 64;
  localparam int START_BOUND = 64;          // RUN write to bb_valid, clk_smp cycles
  localparam int STOP_BOUND = 32;           // RUN write to bb_valid low, clk_smp cycles
  localparam int RESET_LATENCY = 8;         // rst_smp_n pin to outputs in reset, clk_smp cycles
  localparam int APB_RESET_LATENCY = 4;     // presetn pin to apb_pready low, pclk cycles
  localparam int APB_TIMEOUT = 600;         // pclk cycles
  localparam int LAST_ERROR_PCLK = 6;       // pclk cycles after rst_smp_n rises in which an access may still fail
  localparam int STEP_EDGES = 5;            // capture edge to the edge that registers its step
  localparam int PIN_EDGES = 2;             // edge that registers a step or accepts AGC_CODE, to the code at the pins
  localparam int CONFIG_EDGES = 3;          // edge that accepts CHAIN_CONFIG, to the edge that captures it at the chain
  localparam int RESTART_EDGES = 2;         // top's window_restart rising, to the edge that captures it at the chain
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  typedef enum int {
    STIM_ZERO,
    STIM_SPUR,
    STIM_RANDOM,
    STIM_CLIP,
    STIM_NOISE,
    STIM_PATTERN
  } stimulus_t;

  typedef enum int {
    EXPECT_OK,
    EXPECT_ERROR,
    EXPECT_ANY
  } response_t;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 7.326;
  real pclk_phase_ns = 3.217;

  // PORTS
  logic clk_smp = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  logic [ADC_WIDTH-1:0] adc_data [CHAINS];
  wire [CODE_WIDTH-1:0] agc_gain [CHAINS];
  wire [BASEBAND_WIDTH-1:0] bb_data [CHAINS];
  wire bb_valid [CHAINS];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  afton_agc dut (
    .clk_smp    (clk_smp),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_smp_n  (rst_smp_n),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .agc0_gain  (agc_gain[0]),
    .agc1_gain  (agc_gain[1]),
    .agc2_gain  (agc_gain[2]),
    .agc3_gain  (agc_gain[3]),
    .bb0_data   (bb_data[0]),
    .bb1_data   (bb_data[1]),
    .bb2_data   (bb_data[2]),
    .bb3_data   (bb_data[3]),
    .bb0_valid  (bb_valid[0]),
    .bb1_valid  (bb_valid[1]),
    .bb2_valid  (bb_valid[2]),
    .bb3_valid  (bb_valid[3]),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // BENCH STATE
  int failures = 0;
  random_source random;
  reference_model reference_bank;
  gain_decision_checker decision;
  alignment_candidate candidates [$];
  bit scoreboard_on [CHAINS];
  string scoreboard_last_mismatch;
  longint cycle = 0;
  realtime smp_edge_time = 0;               // latest clk_smp rising edge
  realtime smp_period = 1;                  // between the two latest rising edges
  bit checks_armed = 1'b0;

  // Shadows of the register block
  logic [31:0] shadow [logic [12:0]];
  logic [31:0] shadow_before_reset [logic [12:0]];
  bit table_data_known = 1'b1;
  logic [3:0] run_shadow = '0;
  int chain_gain [CHAINS];
  int chain_mu [CHAINS];
  int chain_window_log2 [CHAINS];           // as it acts, 6 to 10

  // Window exponent at the chain pins, and the one each chain holds
  int pin_window_log2 [CHAINS];             // before pin_window_edge
  int pin_window_next [CHAINS];             // from pin_window_edge on
  longint pin_window_edge [CHAINS];
  bit pin_window_timed [CHAINS];            // placed by a timed write, so its completion leaves it
  longint restart_samples [$];              // samples captured with window_restart

  // Per-sample history, indexed by capture edge
  logic [ADC_WIDTH-1:0] captured [CHAINS][HISTORY];
  bit ring_run [HISTORY][CHAINS];
  bit ring_clip [HISTORY][CHAINS];
  bit ring_strobe [HISTORY][CHAINS];
  int ring_power [HISTORY][CHAINS];
  int ring_window [HISTORY];
  logic [CODE_WIDTH-1:0] code_history [HISTORY];

  // Outputs seen after the latest edge
  bit valid_seen [CHAINS];
  logic [BASEBAND_WIDTH-1:0] data_seen [CHAINS];
  bit run_previous [CHAINS];

  // Power, clip and histogram models
  power_window windows [CHAINS];
  int last_power [CHAINS];
  longint window_results [CHAINS];
  int hist_low [CHAINS][LANES][256];
  int hist_high [CHAINS][LANES][256];
  bit hist_uncertain = 1'b0;
  bit maybe_running [CHAINS];
  longint valid_words [CHAINS];

  // bb_valid expectations from RUN writes
  bit valid_may [CHAINS];
  bit valid_must [CHAINS];
  longint valid_must_from [CHAINS];
  longint valid_may_until [CHAINS];

  // Resets
  longint smp_reset_fall_cycle = 0;
  longint smp_reset_rise_cycle = 0;
  realtime smp_reset_fall_time = 0;
  realtime smp_reset_rise_time = 0;
  int apb_reset_edges = 0;
  bit agc_check_on = 1'b0;

  // Stimulus
  stimulus_t stimulus_mode [CHAINS];
  logic [ADC_WIDTH-1:0] stimulus_queue [CHAINS][$];
  bit case_armed [CHAINS];
  logic [ADC_WIDTH-1:0] case_words [CHAINS][$];
  longint case_start [CHAINS];
  bit stimulus_armed [CHAINS];
  stimulus_t armed_mode [CHAINS];
  bit marker_pending [CHAINS];
  longint marker_edge [CHAINS];
  int pattern_bins [CHAINS][LANES][$];
  longint pattern_index [CHAINS];
  longint pattern_limit [CHAINS];
  logic [11:0] bin_sample [256];
  real spur_amplitude [CHAINS][HARMONICS];
  real spur_phase [CHAINS][HARMONICS];
  real spur_frequency [HARMONICS];         // radians per sample
  real noise_sigma [CHAINS];
  real wanted_amplitude [CHAINS];
  random_source stimulus_random [CHAINS];

  // Expected words of a case
  logic [99:0] expected_words [CHAINS][$];
  longint expected_checked [CHAINS];

  // Measurements
  bit measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_valid [CHAINS];
  bit impulse_watch = 1'b0;
  int impulse_chain = 1;
  longint impulse_edge = -1;
  longint impulse_response_edge = -1;
  longint impulse_nonzero_after = -1;
  real residual_sum [CHAINS];
  int residual_count [CHAINS];
  int residual_left [CHAINS];

  // Last APB access
  realtime apb_start_time;
  realtime apb_finish_time;

  // Gain freeze
  int access_edges = 0;                     // pclk setup edge to the clk_smp edge that accepts, once measured
  int timed_writes = 0;
  longint result_samples [$];               // samples that carried a common window result

  // Background APB traffic
  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_accesses = 0;
  int traffic_errors = 0;

  // REPORTING
  // A broken design fails hundreds of checks, so the run ends after the first few
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %0d checks failed in %s, run stopped", failures, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("bench %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    end
    $finish;
  endtask

  // CLOCKS AND WATCHDOG
  function automatic real default_pclk_phase(string name);
    if (name == "reset_smp") return 5.41421;
    if (name == "reset_apb") return 11.73205;
    if (name == "reset_both") return 2.71828;
    if (name == "apb") return 17.3205;
    if (name == "agc") return 7.0711;
    if (name == "freeze") return 6.18034;
    return 3.14159;
  endfunction

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    pclk_phase_ns = default_pclk_phase(test_name);
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    limit_ns = test_name == "histogram" ? 2_500_000.0 : 1_500_000.0;
    fork
      forever #(period_ns / 2.0) clk_smp = ~clk_smp;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
      begin
        #(limit_ns);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none
  end

  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
    smp_period = $realtime - smp_edge_time;
    smp_edge_time = $realtime;
  end

  // Value of cycle at a later time t, away from a clk_smp edge
  function automatic longint cycle_at(realtime t);
    return cycle + longint'($floor((t - smp_edge_time) / smp_period));
  endfunction

  // WINDOW EXPONENT AT THE CHAIN PINS
  function automatic int window_log2_acting(logic [3:0] field);
    return field < 6 ? 6 : field > 10 ? 10 : int'(field);
  endfunction

  function automatic int pins_window_log2(int k, longint edge_number);
    return edge_number >= pin_window_edge[k] ? pin_window_next[k] : pin_window_log2[k];
  endfunction

  function automatic void set_pin_window(int k, int value, longint edge_number);
    pin_window_log2[k] = pins_window_log2(k, cycle);
    pin_window_next[k] = value;
    pin_window_edge[k] = edge_number;
  endfunction

  // RESET MONITORS
  always @(negedge rst_smp_n) begin
    smp_reset_fall_cycle = cycle;
    smp_reset_fall_time = $realtime;
    agc_check_on = 1'b0;
    shadow_before_reset = shadow;
    load_reset_shadow();
    for (int k = 0; k < CHAINS; k++) begin
      valid_must[k] = 1'b0;
    end
  end

  always @(posedge rst_smp_n) begin
    smp_reset_rise_cycle = cycle;
    smp_reset_rise_time = $realtime;
    for (int k = 0; k < CHAINS; k++) begin
      valid_may[k] = 1'b0;
      windows[k].reset();
      last_power[k] = 0;
      run_previous[k] = 1'b0;
      maybe_running[k] = 1'b0;
    end
    foreach (candidates[i]) begin
      for (int k = 0; k < CHAINS; k++) begin
        candidates[i].chain[k].reset();
      end
    end
    decision.reset();
    decision.set_holdoff(int'(AGC_HOLDOFF_RESET));
    decision.low_threshold = 0;
    decision.high_threshold = 16'h3FFF;
    decision.code_low = 0;
    decision.code_high = 63;
    reference_bank.period_rows = 1;
    for (int h = 0; h < HARMONICS; h++) begin
      reference_bank.step[h] = 0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_gain[k] = 32;
      chain_mu[k] = 4;
      chain_window_log2[k] = 10;
      set_pin_window(k, 10, 0);
      pin_window_timed[k] = 1'b0;
    end
    agc_check_on = 1'b1;
  end

  always @(negedge presetn) begin
    apb_reset_edges = 0;
  end

  // apb_pready must be low while presetn is low, after its synchronizer
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (checks_armed && apb_reset_edges > APB_RESET_LATENCY && apb_pready === 1'b1) begin
        fail("apb_pready high while presetn is low");
      end
    end
  end

  // PER-CYCLE MONITOR AND STIMULUS
  always @(negedge clk_smp) begin
    cycle_step();
  end

  function automatic void cycle_step();
    longint c;
    c = cycle;

    // Capture and outputs
    for (int k = 0; k < CHAINS; k++) begin
      captured[k][c % HISTORY] = adc_data[k];
      valid_seen[k] = bb_valid[k] === 1'b1;
      data_seen[k] = bb_data[k];
    end
    code_history[c % HISTORY] = agc_gain[0];

    // Reset behaviour at the pins
    if (!rst_smp_n && !scan_mode && c >= smp_reset_fall_cycle + RESET_LATENCY) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (bb_valid[k] !== 1'b0) fail($sformatf("bb%0d_valid is %b while rst_smp_n is low", k, bb_valid[k]));
        if (agc_gain[k] !== 6'd32) fail($sformatf("agc%0d_gain is %0d while rst_smp_n is low", k, agc_gain[k]));
      end
    end

    // Checks that hold whenever the clk_smp domain is out of reset
    if (checks_armed && rst_smp_n) begin
      for (int k = 1; k < CHAINS; k++) begin
        if (agc_gain[k] !== agc_gain[0]) begin
          fail($sformatf("agc%0d_gain = %0d differs from agc0_gain = %0d", k, agc_gain[k], agc_gain[0]));
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (bb_valid[k] !== 1'b0 && bb_valid[k] !== 1'b1) fail($sformatf("bb%0d_valid is unknown", k));
        if (valid_seen[k] && !valid_may[k]) begin
          fail($sformatf("bb%0d_valid high although chain %0d was not started", k, k));
        end
        if (valid_seen[k] && !run_shadow[k] && c > valid_may_until[k]) begin
          fail($sformatf("bb%0d_valid still high %0d cycles after the stop write", k, STOP_BOUND));
          valid_may_until[k] = c + 1000000;
        end
        if (!valid_seen[k] && valid_must[k] && c >= valid_must_from[k]) begin
          fail($sformatf("bb%0d_valid low while chain %0d runs", k, k));
          valid_must[k] = 1'b0;
        end
      end
    end

    if (c > 6) process_chain_sample(c - 6);
    if (c > 8 && agc_check_on && checks_armed && rst_smp_n) process_gain_sample(c - 7, c);

    // Throughput window
    if (measure_on) begin
      measure_cycles++;
      for (int k = 0; k < CHAINS; k++) begin
        if (valid_seen[k]) measure_valid[k]++;
      end
    end

    // Next samples, captured at the coming edge
    for (int k = 0; k < CHAINS; k++) begin
      if (case_armed[k] && valid_seen[k]) begin
        case_armed[k] = 1'b0;
        case_start[k] = c + 1;
        foreach (case_words[k][i]) stimulus_queue[k].push_back(case_words[k][i]);
      end
      if (stimulus_armed[k] && valid_seen[k]) begin
        stimulus_armed[k] = 1'b0;
        stimulus_mode[k] = armed_mode[k];
        pattern_index[k] = 0;
      end
      adc_data[k] = next_sample(k, c + 1);
    end
  endfunction

  // Sample captured at edge n, whose outputs were seen after edge n + 6
  function automatic void process_chain_sample(longint n);
    bit run [CHAINS];
    bit restart;
    bit common;
    bit any_scoreboard;
    logic [ADC_WIDTH-1:0] x;
    logic [BASEBAND_WIDTH-1:0] expected;
    logic [BROADCAST_WIDTH-1:0] reference_word;
    logic [99:0] case_word;
    int case_index;
    int slot;
    int bin;
    int longest;
    int alive;
    string message;

    slot = int'(n % HISTORY);
    restart = 1'b0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      run[k] = valid_seen[k];
      if (run[k] && !run_previous[k]) restart = 1'b1;
    end
    if (restart) begin
      restart_samples.push_back(n);
      if (restart_samples.size() > 8) void'(restart_samples.pop_front());
    end

    // Power window, clip and histogram
    for (int k = 0; k < CHAINS; k++) begin
      x = captured[k][slot];
      ring_run[slot][k] = run[k];
      ring_clip[slot][k] = 1'b0;
      ring_strobe[slot][k] = 1'b0;

      // The chain takes the exponent at its pins at edge n + 1 for a window
      // that a restart or a gap in run opens
      if (windows[k].step(sample_power(x), run[k], restart, pins_window_log2(k, n + 1))) begin
        last_power[k] = windows[k].last_power;
        window_results[k]++;
        ring_strobe[slot][k] = 1'b1;
      end
      if (run[k]) begin
        valid_words[k]++;
        ring_clip[slot][k] = sample_clips(x);
        if ((1 << windows[k].held) > longest) longest = 1 << windows[k].held;
        for (int lane = 0; lane < LANES; lane++) begin
          bin = sample_bin(x, lane);
          if (hist_high[k][lane][bin] < 65535) hist_high[k][lane][bin]++;
          if (!hist_uncertain && hist_low[k][lane][bin] < 65535) hist_low[k][lane][bin]++;
        end
        maybe_running[k] = 1'b0;
      end else begin
        // Samples that the reset took out of the output pipeline may still have been counted
        if (run_previous[k] && !rst_smp_n) maybe_running[k] = 1'b1;
        if (maybe_running[k] && !rst_smp_n && n >= smp_reset_fall_cycle - 6 && n <= smp_reset_fall_cycle + RESET_LATENCY) begin
          for (int lane = 0; lane < LANES; lane++) begin
            bin = sample_bin(x, lane);
            if (hist_high[k][lane][bin] < 65535) hist_high[k][lane][bin]++;
          end
        end
      end
      ring_power[slot][k] = last_power[k];
      run_previous[k] = run[k];
    end
    ring_window[slot] = longest;

    // Common window result
    common = longest > 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (ring_strobe[slot][k] != ring_run[slot][k]) common = 1'b0;
    end
    if (common) begin
      result_samples.push_back(n);
      if (result_samples.size() > 32) void'(result_samples.pop_front());
    end

    // Case words against the model's file
    for (int k = 0; k < CHAINS; k++) begin
      if (expected_words[k].size() > 0 && n >= case_start[k] && case_start[k] > 0) begin
        case_index = int'(n - case_start[k]);
        if (case_index < expected_words[k].size()) begin
          case_word = expected_words[k][case_index];
          expected = case_word[63:0];
          if (!run[k]) begin
            fail($sformatf("chain %0d: bb_valid low at case sample %0d", k, n - case_start[k]));
          end else if (data_seen[k] !== expected) begin
            fail($sformatf("chain %0d case sample %0d: bb_data %h, expected %h from the case file", k, n - case_start[k], data_seen[k], expected));
          end
          expected_checked[k]++;
        end
      end
    end

    // Residual of the canceller over a number of valid words
    for (int k = 0; k < CHAINS; k++) begin
      if (run[k] && residual_left[k] > 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          residual_sum[k] += real'(baseband_part(data_seen[k], lane, 0) ** 2 + baseband_part(data_seen[k], lane, 1) ** 2);
        end
        residual_count[k]++;
        residual_left[k]--;
      end
    end

    // Loop latency from an impulse
    if (impulse_watch && run[impulse_chain] && marker_edge[impulse_chain] > 0) begin
      if (n == marker_edge[impulse_chain]) begin
        if (data_seen[impulse_chain] != '0) impulse_response_edge = n;
      end else if (n > marker_edge[impulse_chain] && impulse_nonzero_after < 0 && data_seen[impulse_chain] != '0) begin
        impulse_nonzero_after = n;
      end
    end

    // Canceller scoreboard over every alignment still possible
    any_scoreboard = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      any_scoreboard |= scoreboard_on[k];
    end
    if (!any_scoreboard || candidates.size() == 0) return;
    foreach (candidates[i]) begin
      reference_word = reference_bank.word(n - candidates[i].offset);
      for (int k = 0; k < CHAINS; k++) begin
        if (!scoreboard_on[k]) continue;
        expected = candidates[i].chain[k].step(captured[k][slot], reference_word, run[k]);
        if (run[k] && candidates[i].alive && data_seen[k] !== expected &&
            !(candidates[i].chain[k].gain_either && data_seen[k] === candidates[i].chain[k].other_output)) begin
          candidates[i].alive = 1'b0;
          message = $sformatf("chain %0d sample at edge %0d: bb_data %h, model %h (input %h, reference offset %0d)",
                              k, n, data_seen[k], expected, captured[k][slot], candidates[i].offset);
          for (int lane = 0; lane < LANES; lane++) begin
            if (data_seen[k][16 * lane +: 16] !== expected[16 * lane +: 16]) begin
              message = {message, $sformatf(", lane %0d I/Q seen %0d/%0d model %0d/%0d", lane,
                         baseband_part(data_seen[k], lane, 0), baseband_part(data_seen[k], lane, 1),
                         baseband_part(expected, lane, 0), baseband_part(expected, lane, 1))};
            end
          end
          scoreboard_last_mismatch = message;
        end
      end
    end
    alive = 0;
    for (int i = candidates.size() - 1; i >= 0; i--) begin
      if (!candidates[i].alive) candidates.delete(i);
      else alive++;
    end
    if (alive == 0) begin
      fail({"canceller output differs from the model: ", scoreboard_last_mismatch});
      for (int k = 0; k < CHAINS; k++) begin
        scoreboard_on[k] = 1'b0;
      end
    end
  endfunction

  // Code change launched at edge c, caused by the sample captured at edge n
  function automatic void process_gain_sample(longint n, longint c);
    int slot;
    int code_before;
    int code_after;
    bit run [CHAINS];
    bit clip [CHAINS];
    bit strobe [CHAINS];
    int power [CHAINS];
    slot = int'(n % HISTORY);
    code_before = int'(code_history[(c - 1) % HISTORY]);
    code_after = int'(code_history[c % HISTORY]);
    if (c - 1 <= smp_reset_rise_cycle) return;
    for (int k = 0; k < CHAINS; k++) begin
      run[k] = ring_run[slot][k];
      clip[k] = ring_clip[slot][k];
      strobe[k] = ring_strobe[slot][k];
      power[k] = ring_power[slot][k];
    end
    if (!decision.check(n, run, clip, strobe, power, ring_window[slot], code_before, code_after)) begin
      fail({$sformatf("gain decision for the sample at edge %0d (code launched at edge %0d): ", n, c), decision.reason});
    end
  endfunction

  // STIMULUS
  function automatic int quantize(real value);
    int result;
    result = int'($floor(value + 0.5));
    if (result > 31) result = 31;
    if (result < -32) result = -32;
    return result;
  endfunction

  function automatic logic [ADC_WIDTH-1:0] next_sample(int k, longint edge_number);
    logic [ADC_WIDTH-1:0] word;
    real in_phase;
    real quadrature;
    real angle;
    longint position;
    int length;
    int slot;
    int bin;
    if (stimulus_queue[k].size() > 0) begin
      if (marker_pending[k]) begin
        marker_pending[k] = 1'b0;
        marker_edge[k] = edge_number;
      end
      return stimulus_queue[k].pop_front();
    end
    word = '0;
    case (stimulus_mode[k])
      STIM_RANDOM: begin
        word = {stimulus_random[k].next(), stimulus_random[k].next()};
      end
      STIM_CLIP: begin
        for (int lane = 0; lane < LANES; lane++) begin
          word[12 * lane +: 12] = lane_word(lane == 2 ? 31 : 5, -3);
        end
      end
      STIM_NOISE: begin
        for (int lane = 0; lane < LANES; lane++) begin
          word[12 * lane +: 12] = lane_word(quantize(stimulus_random[k].normal() * noise_sigma[k]),
                                            quantize(stimulus_random[k].normal() * noise_sigma[k]));
        end
      end
      STIM_PATTERN: begin
        if (pattern_index[k] >= pattern_limit[k]) begin
          stimulus_mode[k] = STIM_ZERO;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            length = pattern_bins[k][lane].size();
            slot = int'(pattern_index[k] % longint'(length));
            bin = pattern_bins[k][lane][slot];
            word[12 * lane +: 12] = bin_sample[bin];
          end
          pattern_index[k]++;
        end
      end
      STIM_SPUR: begin
        for (int lane = 0; lane < LANES; lane++) begin
          position = 4 * edge_number + lane;
          in_phase = stimulus_random[k].normal() * noise_sigma[k];
          quadrature = stimulus_random[k].normal() * noise_sigma[k];
          if (wanted_amplitude[k] > 0.0) begin
            in_phase += stimulus_random[k].next() % 2 == 0 ? wanted_amplitude[k] : -wanted_amplitude[k];
            quadrature += stimulus_random[k].next() % 2 == 0 ? wanted_amplitude[k] : -wanted_amplitude[k];
          end
          for (int h = 0; h < HARMONICS; h++) begin
            angle = spur_frequency[h] * real'(position) + spur_phase[k][h];
            in_phase += spur_amplitude[k][h] * $cos(angle);
            quadrature += spur_amplitude[k][h] * $sin(angle);
          end
          word[12 * lane +: 12] = lane_word(quantize(in_phase), quantize(quadrature));
        end
      end
      default: word = '0;
    endcase
    return word;
  endfunction

  // APB MASTER
  // One process drives the bus and judges each response. Test tasks post a
  // request and wait for it.
  bit apb_pending = 1'b0;
  bit apb_request_write;
  logic [12:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_request_keep;
  bit apb_request_judge;
  response_t apb_request_expect;
  bit apb_request_compare;
  logic [31:0] apb_request_expected;
  string apb_request_label;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_aborted;

  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_pending);
      apb_reply_data = '0;
      apb_reply_error = 1'b0;
      apb_reply_aborted = 1'b0;
      waited = 0;
      while (!presetn) @(negedge pclk);
      if (!(apb_psel && !apb_penable)) @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'h0;
      apb_start_time = $realtime;
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_reply_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr === 1'b1;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at address %h", apb_request_address));
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("no apb_pready within %0d pclk cycles (write %0b, address %h)", APB_TIMEOUT,
                         apb_request_write, apb_request_address));
          apb_reply_aborted = 1'b1;
          break;
        end
      end
      apb_finish_time = $realtime;
      if (apb_request_judge && !apb_reply_aborted) judge_response();

      // With keep_select the next request drives its setup phase at this falling edge
      @(negedge pclk);
      apb_penable = 1'b0;
      if (!apb_request_keep || apb_reply_aborted) apb_psel = 1'b0;
      apb_pending = 1'b0;
    end
  end

  function automatic void judge_response();
    string what;
    what = apb_request_write ? $sformatf("write of %h to %h", apb_request_data, apb_request_address)
                             : $sformatf("read of %h%s", apb_request_address, apb_request_label);
    if (apb_request_expect == EXPECT_OK && apb_reply_error) fail({what, " ended with apb_pslverr"});
    if (apb_request_expect == EXPECT_ERROR && !apb_reply_error) fail({what, " ended without apb_pslverr"});
    if (!apb_request_write && apb_reply_error && apb_reply_data !== 32'h0) begin
      fail($sformatf("%s ended with apb_pslverr but returned %h, not zero", what, apb_reply_data));
    end
    if (apb_request_write && !apb_reply_error) write_took_effect(apb_request_address, apb_request_data);
    if (apb_request_write && apb_reply_error && {apb_request_address[12:2], 2'b00} == REG_AGC_CODE) decision.pending_code = -1;
    if (apb_request_write && apb_reply_error && {apb_request_address[12:2], 2'b00} == REG_AGC_HOLDOFF) decision.freeze_pending = -1;
    if (apb_request_compare && !apb_reply_error && apb_reply_data !== apb_request_expected) begin
      fail($sformatf("%s returned %h, expected %h", what, apb_reply_data, apb_request_expected));
    end
  endfunction

  function automatic void load_reset_shadow();
    shadow[REG_RUN] = 32'h0;
    shadow[REG_REF_PERIOD] = 32'h0;
    for (int h = 0; h < HARMONICS; h++) begin
      shadow[nco_step_address(h)] = 32'h0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      shadow[chain_config_address(k)] = CHAIN_CONFIG_RESET;
    end
    shadow[REG_AGC_CODE] = AGC_CODE_RESET;
    shadow[REG_AGC_LIMITS] = AGC_LIMITS_RESET;
    shadow[REG_AGC_THRESHOLDS] = AGC_THRESHOLDS_RESET;
    shadow[REG_AGC_HOLDOFF] = AGC_HOLDOFF_RESET;
    shadow[REG_TABLE_ROW] = 32'h0;
    shadow[REG_TABLE_DATA_LOW] = 32'h0;
    shadow[REG_TABLE_DATA_HIGH] = 32'h0;
    table_data_known = 1'b1;
    run_shadow = '0;
  endfunction

  // Bench models follow every write that the design accepted
  function automatic void write_took_effect(logic [12:0] address, logic [31:0] data);
    logic [12:0] word;
    int harmonic;
    int row;
    word = {address[12:2], 2'b00};
    if (writable_mask(word) != 0) shadow[word] = data & writable_mask(word);
    for (int k = 0; k < CHAINS; k++) begin
      if (word == chain_config_address(k)) begin
        chain_gain[k] = int'(data[7:0]);
        chain_mu[k] = int'(data[10:8]);
        chain_window_log2[k] = window_log2_acting(data[15:12]);
        if (pin_window_timed[k]) pin_window_timed[k] = 1'b0;
        else set_pin_window(k, chain_window_log2[k], 0);
      end
    end
    for (int h = 0; h < HARMONICS; h++) begin
      if (word == nco_step_address(h)) reference_bank.step[h] = int'($signed(data[15:0]));
    end
    if (word == REG_REF_PERIOD) reference_bank.period_rows = int'(data[7:0]) + 1;
    if (word == REG_AGC_LIMITS) begin
      decision.code_low = int'(data[5:0]);
      decision.code_high = int'(data[13:8]);
    end
    if (word == REG_AGC_THRESHOLDS) begin
      decision.low_threshold = int'(data[13:0]);
      decision.high_threshold = int'(data[29:16]);
    end
    if (word == REG_AGC_HOLDOFF) begin
      decision.set_holdoff(int'(data[15:0]));
      decision.freeze_written(data[31]);
    end
    if (word == REG_TABLE_COMMAND) begin
      harmonic = int'(shadow[REG_TABLE_ROW][9:8]);
      row = int'(shadow[REG_TABLE_ROW][7:0]);
      if (harmonic < HARMONICS) begin
        if (data[0]) begin
          reference_bank.rows[harmonic][row] = {shadow[REG_TABLE_DATA_HIGH][15:0], shadow[REG_TABLE_DATA_LOW]};
          reference_bank.known[harmonic][row] = 1'b1;
        end else begin
          shadow[REG_TABLE_DATA_LOW] = reference_bank.rows[harmonic][row][31:0];
          shadow[REG_TABLE_DATA_HIGH] = {16'h0, reference_bank.rows[harmonic][row][47:32]};
          table_data_known = reference_bank.known[harmonic][row];
        end
      end
    end
    if (word == REG_HIST_CLEAR) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (data[k]) begin
          clear_histogram_model(k);
          valid_words[k] = 0;
        end
      end
    end
  endfunction

  function automatic void clear_histogram_model(int k);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 256; b++) begin
        hist_low[k][lane][b] = 0;
        hist_high[k][lane][b] = 0;
      end
    end
  endfunction

  function automatic void forget_histogram_model(int k);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 256; b++) begin
        hist_low[k][lane][b] = 0;
        hist_high[k][lane][b] = 65535;
      end
    end
  endfunction

  // One sample for every bin, without a clipping part where the bin allows
  function automatic void build_bin_samples();
    bit found [256];
    int magnitude;
    int i;
    int q;
    for (int b = 0; b < 256; b++) begin
      found[b] = 1'b0;
      bin_sample[b] = '0;
    end
    for (int index = 0; index < 8192; index++) begin
      i = (index % 4096) / 64 - 32;
      q = index % 64 - 32;
      if (index < 4096 && (i == -32 || i == 31 || q == -32 || q == 31)) continue;
      magnitude = (i * i + q * q) >>> 3;
      if (magnitude > 255) magnitude = 255;
      if (!found[magnitude]) begin
        found[magnitude] = 1'b1;
        bin_sample[magnitude] = lane_word(i, q);
      end
    end
  endfunction

  function automatic void set_spur(int k, real amplitude0, real phase0, real amplitude1, real phase1, real sigma, real wanted);
    spur_amplitude[k][0] = amplitude0;
    spur_phase[k][0] = phase0;
    if (HARMONICS > 1) begin
      spur_amplitude[k][1] = amplitude1;
      spur_phase[k][1] = phase1;
    end
    for (int h = 2; h < HARMONICS; h++) begin
      spur_amplitude[k][h] = 0.0;
      spur_phase[k][h] = 0.0;
    end
    noise_sigma[k] = sigma;
    wanted_amplitude[k] = wanted;
  endfunction

  // TEST SEQUENCES
  // The tasks sit in a class so that Verilator compiles each of them once.
  // It inlines module tasks at every call, which made the model too large.
  class bench_sequence;

    task apb_post(bit write, logic [12:0] address, logic [31:0] data, bit keep_select, bit judge,
                            response_t expect_response, bit compare, logic [31:0] expected, string label);
      wait (!apb_pending);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_keep = keep_select;
      apb_request_judge = judge;
      apb_request_expect = expect_response;
      apb_request_compare = compare;
      apb_request_expected = expected;
      apb_request_label = label;

      // The code can reach the pins before the write completes at the APB
      if (write && {address[12:2], 2'b00} == REG_AGC_CODE) decision.pending_code = int'(data[5:0]);
      if (write && {address[12:2], 2'b00} == REG_AGC_HOLDOFF) decision.freeze_posted(data[31]);
      apb_pending = 1'b1;
      wait (!apb_pending);
    endtask

    // Bare transfer, judged by the caller
    task apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit aborted,
                                input bit keep_select = 1'b0);
      apb_post(write, address, data, keep_select, 1'b0, EXPECT_ANY, 1'b0, 32'h0, "");
      read_data = apb_reply_data;
      error = apb_reply_error;
      aborted = apb_reply_aborted;
    endtask

    task apb_write(input logic [12:0] address, input logic [31:0] data,
                             input response_t expect_response = EXPECT_OK, input bit keep_select = 1'b0);
      apb_post(1'b1, address, data, keep_select, 1'b1, expect_response, 1'b0, 32'h0, "");
    endtask

    task apb_read(input logic [12:0] address, output logic [31:0] data,
                            input response_t expect_response = EXPECT_OK, input bit keep_select = 1'b0);
      apb_post(1'b0, address, 32'h0, keep_select, 1'b1, expect_response, 1'b0, 32'h0, "");
      data = apb_reply_data;
    endtask

    task read_check(input logic [12:0] address, input logic [31:0] expected, input string what = "");
      apb_post(1'b0, address, 32'h0, 1'b0, 1'b1, EXPECT_OK, 1'b1, expected, what);
    endtask

    task read_shadow(input logic [12:0] address);
      logic [12:0] word;
      word = {address[12:2], 2'b00};
      if (!shadow.exists(word)) begin
        fail($sformatf("bench has no shadow for %h", word));
        return;
      end
      if ((word == REG_TABLE_DATA_LOW || word == REG_TABLE_DATA_HIGH) && !table_data_known) return;
      read_check(address, shadow[word]);
    endtask

    // WAITS
    task wait_cycles(int count);
      repeat (count) @(posedge clk_smp);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    task wait_valid(logic [3:0] mask, bit level, int limit, string what);
      int waited;
      waited = 0;
      forever begin
        bit done;
        @(posedge clk_smp);
        done = 1'b1;
        for (int k = 0; k < CHAINS; k++) begin
          if (mask[k] && valid_seen[k] != level) done = 1'b0;
        end
        if (done) break;
        waited++;
        if (waited > limit) begin
          fail($sformatf("bb_valid of chains %b not %0b within %0d cycles (%s)", mask, level, limit, what));
          break;
        end
      end
    endtask

    // RUN CONTROL
    task write_run(logic [3:0] value, response_t expect_response = EXPECT_OK);
      logic [3:0] previous;
      previous = run_shadow;

      // bb_valid may rise before the write has completed at the APB
      for (int k = 0; k < CHAINS; k++) begin
        if (value[k] && !previous[k]) valid_may[k] = 1'b1;
        if (!value[k] && previous[k]) valid_must[k] = 1'b0;
      end
      run_shadow = previous | value;
      apb_write(REG_RUN, {28'h0, value}, expect_response);
      for (int k = 0; k < CHAINS; k++) begin
        if (value[k] && !previous[k]) begin
          valid_must[k] = 1'b1;
          valid_must_from[k] = cycle + START_BOUND;
        end
        if (!value[k] && previous[k]) valid_may_until[k] = cycle + STOP_BOUND;
      end
      run_shadow = value;
    endtask

    task start_chains(logic [3:0] mask);
      write_run(run_shadow | mask);
      wait_valid(mask, 1'b1, START_BOUND, "start");
    endtask

    // Stop and wait until STATUS shows the chains idle
    task stop_chains(logic [3:0] mask);
      logic [31:0] status;
      int polls;
      write_run(run_shadow & ~mask);
      wait_valid(mask, 1'b0, STOP_BOUND, "stop");
      polls = 0;
      forever begin
        apb_read(REG_STATUS, status);
        if ((status[3:0] & mask) == 0 && (status[7:4] & mask) == 0 && (status[11:8] & mask) == 0) break;
        polls++;
        if (polls > 8) begin
          fail($sformatf("STATUS %h: chains %b not idle after the stop", status, mask));
          break;
        end
      end
      if (run_shadow == 0 && status[12]) begin
        apb_read(REG_STATUS, status);
        if (status[12]) fail($sformatf("STATUS %h: reference gate open with every chain idle", status));
      end
    endtask

    // SCOREBOARD CONTROL
    // The latency from the row counter to the chain pins is not visible at the
    // ports. Every alignment that the last REF_PERIOD or NCO step write allows
    // is modelled, and the outputs rule them out until one is left.
    function void scoreboard_restart(logic [3:0] mask, longint centre, int span);
      alignment_candidate candidate;
      bit stepping;
      longint first;
      longint last;
      candidates.delete();
      stepping = 1'b0;
      for (int h = 0; h < HARMONICS; h++) begin
        if (reference_bank.step[h] != 0) stepping = 1'b1;
      end
      if (stepping) begin
        first = centre - span;
        last = centre + span;
      end else begin
        first = 0;
        last = reference_bank.period_rows - 1;
      end
      for (longint offset = first; offset <= last; offset++) begin
        candidate = new(offset);
        for (int k = 0; k < CHAINS; k++) begin
          candidate.chain[k].gain = chain_gain[k];
          candidate.chain[k].mu = chain_mu[k];
        end
        candidates.push_back(candidate);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scoreboard_on[k] = mask[k];
      end
    endfunction

    function void scoreboard_stop();
      for (int k = 0; k < CHAINS; k++) begin
        scoreboard_on[k] = 1'b0;
      end
      candidates.delete();
    endfunction

    task scoreboard_report(string what);
      if (candidates.size() == 0) begin
        fail({what, ": no reference alignment matches the canceller output"});
      end else begin
        note($sformatf("%s: canceller matches the model, %0d alignment(s) left, offset %0d",
                       what, candidates.size(), candidates[0].offset));
      end
    endtask

    // Gain written while the chain runs. Either gain may apply until the write has settled.
    task change_gain_running(int k, int gain);
      foreach (candidates[i]) begin
        candidates[i].chain[k].gain_other = gain;
        candidates[i].chain[k].gain_either = 1'b1;
      end
      apb_write(chain_config_address(k), chain_config_word(gain, chain_mu[k], chain_window_log2[k]));
      wait_cycles(12);
      foreach (candidates[i]) begin
        candidates[i].chain[k].gain = gain;
        candidates[i].chain[k].gain_either = 1'b0;
      end
    endtask

    // TABLES
    task write_table_row(int harmonic, int row, logic [ROW_WIDTH-1:0] value);
      apb_write(REG_TABLE_ROW, 32'((harmonic << 8) | row), EXPECT_OK, 1'b1);
      apb_write(REG_TABLE_DATA_LOW, value[31:0], EXPECT_OK, 1'b1);
      apb_write(REG_TABLE_DATA_HIGH, {16'h0, value[47:32]}, EXPECT_OK, 1'b1);
      apb_write(REG_TABLE_COMMAND, 32'h1);
    endtask

    task check_table_row(int harmonic, int row);
      logic [31:0] low;
      logic [31:0] high;
      apb_write(REG_TABLE_ROW, 32'((harmonic << 8) | row));
      apb_write(REG_TABLE_COMMAND, 32'h0);
      apb_read(REG_TABLE_DATA_LOW, low);
      apb_read(REG_TABLE_DATA_HIGH, high);
      if (reference_bank.known[harmonic][row] && {high[15:0], low} !== reference_bank.rows[harmonic][row]) begin
        fail($sformatf("table %0d row %0d read back %h, written %h", harmonic, row, {high[15:0], low}, reference_bank.rows[harmonic][row]));
      end
      if (high[31:16] !== 16'h0) fail($sformatf("TABLE_DATA_HIGH upper bits read %h", high[31:16]));
    endtask

    // Tone of period 84 samples (21 rows) for each harmonic, amplitude 24
    function logic [ROW_WIDTH-1:0] tone_row(int harmonic, int row, int period_samples, real amplitude);
      logic [ROW_WIDTH-1:0] value;
      real angle;
      for (int lane = 0; lane < LANES; lane++) begin
        angle = 2.0 * 3.141592653589793 * real'((harmonic + 1) * (4 * row + lane)) / real'(period_samples);
        value[12 * lane +: 12] = lane_word(quantize(amplitude * $cos(angle)), quantize(amplitude * $sin(angle)));
      end
      return value;
    endfunction

    task load_tone_tables(int rows);
      for (int h = 0; h < HARMONICS; h++) begin
        for (int r = 0; r < rows; r++) begin
          write_table_row(h, r, tone_row(h, r, 4 * rows, 24.0));
        end
        spur_frequency[h] = 2.0 * 3.141592653589793 * real'(h + 1) / real'(4 * rows);
      end
      apb_write(REG_REF_PERIOD, 32'(rows - 1));
    endtask

    // HISTOGRAM
    task clear_histograms(logic [3:0] mask, response_t expect_response = EXPECT_OK);
      realtime started;
      started = $realtime;
      apb_write(REG_HIST_CLEAR, {28'h0, mask}, expect_response);
      if (expect_response == EXPECT_OK && $realtime - started < 256.0 * period_ns) begin
        fail($sformatf("HIST_CLEAR ended after %0.1f ns, before 256 bins could be written", $realtime - started));
      end
    endtask

    task check_histogram_bin(int k, int bin, input bit report = 1'b0);
      logic [31:0] data;
      apb_read(hist_bin_address(k, bin), data);
      judge_bin(k, bin, data, report);
    endtask

    function void judge_bin(int k, int bin, logic [31:0] data, bit report);
      int low;
      int high;
      bit must_flag;
      bit may_flag;
      low = 0;
      high = 0;
      must_flag = 1'b0;
      may_flag = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        low += hist_low[k][lane][bin];
        high += hist_high[k][lane][bin];
        if (hist_low[k][lane][bin] >= 65535) must_flag = 1'b1;
        if (hist_high[k][lane][bin] >= 65535) may_flag = 1'b1;
      end
      if (int'(data[17:0]) < low || int'(data[17:0]) > high) begin
        fail($sformatf("HIST_BIN%0d[%0d] count %0d, model %0d..%0d", k, bin, data[17:0], low, high));
      end
      if (data[31] && !may_flag) fail($sformatf("HIST_BIN%0d[%0d] saturation flag set, no lane at 65535", k, bin));
      if (!data[31] && must_flag) fail($sformatf("HIST_BIN%0d[%0d] saturation flag clear, a lane is at 65535", k, bin));
      if (data[30:18] !== 0) fail($sformatf("HIST_BIN%0d[%0d] unused bits set: %h", k, bin, data));
      if (report) note($sformatf("HIST_BIN%0d[%0d] = %h (model %0d, flag %0b)", k, bin, data, low, must_flag));
    endfunction

    // Two bins of chain k whose model counts are exact and differ, the larger first
    function void pick_exact_bins(int k, output int first, output int second);
      int count [256];
      first = -1;
      second = -1;
      for (int bin = 0; bin < 256; bin++) begin
        int low;
        int high;
        low = 0;
        high = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          low += hist_low[k][lane][bin];
          high += hist_high[k][lane][bin];
        end
        count[bin] = low == high && low < 65535 ? low : -1;
        if (count[bin] > 0 && (first < 0 || count[bin] > count[first])) first = bin;
      end
      if (first < 0) return;
      for (int bin = 0; bin < 256; bin++) begin
        if (count[bin] >= 0 && count[bin] != count[first] && (second < 0 || count[bin] > count[second])) second = bin;
      end
    endfunction

    task check_histogram(int k);
      for (int bin = 0; bin < 256; bin++) begin
        check_histogram_bin(k, bin);
      end
    endtask

    // Sum of every bin read back, against four counts per valid word
    task check_histogram_total(int k);
      logic [31:0] data;
      longint total;
      longint expected;
      total = 0;
      expected = 0;
      for (int bin = 0; bin < 256; bin++) begin
        apb_read(hist_bin_address(k, bin), data);
        total += data[17:0];
        for (int lane = 0; lane < LANES; lane++) begin
          expected += hist_low[k][lane][bin];
        end
      end
      if (total != expected) fail($sformatf("chain %0d histogram holds %0d counts, model %0d", k, total, expected));
      if (total != 4 * valid_words[k]) begin
        fail($sformatf("chain %0d histogram holds %0d counts for %0d valid words", k, total, valid_words[k]));
      end else begin
        note($sformatf("chain %0d histogram holds %0d counts, 4 per valid word", k, total));
      end
    endtask

    // POWER
    task check_power_registers();
      for (int k = 0; k < CHAINS; k++) begin
        read_check(chain_power_address(k), 32'(last_power[k]), $sformatf(" (CHAIN_POWER%0d)", k));
      end
    endtask

    // While the chains run, a result can land during the read, so either the
    // result before the read or the one after it is accepted. Windows of 64
    // are longer than a read.
    task check_power_running();
      logic [31:0] data;
      int earlier;
      for (int k = 0; k < CHAINS; k++) begin
        earlier = last_power[k];
        apb_read(chain_power_address(k), data);
        if (data !== 32'(earlier) && data !== 32'(last_power[k])) begin
          fail($sformatf("CHAIN_POWER%0d %0d while running, model %0d before the read and %0d after it", k, data, earlier, last_power[k]));
        end
      end
    endtask

    // COMMON SETUP
    task power_on_reset();
      rst_smp_n = 1'b0;
      presetn = 1'b0;
      wait_cycles(40);
      @(negedge pclk);
      presetn = 1'b1;
      @(posedge clk_smp);
      #1;
      rst_smp_n = 1'b1;
      checks_armed = 1'b1;
      wait_pclk(8);
    endtask

    task set_stimulus(logic [3:0] mask, stimulus_t mode);
      for (int k = 0; k < CHAINS; k++) begin
        if (mask[k]) stimulus_mode[k] = mode;
      end
    endtask

    task configure_chain(int k, int gain, int mu, int window_log2);
      apb_write(chain_config_address(k), chain_config_word(gain, mu, window_log2));
    endtask

    task configure_agc(int low_threshold, int high_threshold, int code_low, int code_high, int holdoff);
      apb_write(REG_AGC_THRESHOLDS, 32'((high_threshold << 16) | low_threshold));
      apb_write(REG_AGC_LIMITS, 32'((code_high << 8) | code_low));
      apb_write(REG_AGC_HOLDOFF, 32'(holdoff));
    endtask

    // Whole register block against its reset values
    task check_reset_values(string what);
      logic [31:0] data;
      read_check(REG_ID, ID_VALUE, {" (ID after ", what, ")"});
      read_check(REG_RUN, 32'h0, {" (RUN after ", what, ")"});
      read_check(REG_STATUS, 32'h0, {" (STATUS after ", what, ")"});
      for (int k = 0; k < CHAINS; k++) begin
        read_check(chain_power_address(k), 32'h0, {" (CHAIN_POWER after ", what, ")"});
      end
      read_check(REG_AGC_CODE, AGC_CODE_RESET, {" (AGC_CODE after ", what, ")"});

      // Read-write registers hold their reset values unless written since
      check_shadow_registers();
      for (int k = 0; k < CHAINS; k++) begin
        if (agc_gain[k] !== 6'd32) fail($sformatf("agc%0d_gain %0d after %s", k, agc_gain[k], what));
        if (bb_valid[k] !== 1'b0) fail($sformatf("bb%0d_valid high after %s", k, what));
      end
    endtask

    // Every read-write register against the shadow
    task check_shadow_registers();
      read_shadow(REG_RUN);
      read_shadow(REG_REF_PERIOD);
      for (int h = 0; h < HARMONICS; h++) begin
        read_shadow(nco_step_address(h));
      end
      for (int k = 0; k < CHAINS; k++) begin
        read_shadow(chain_config_address(k));
      end
      read_shadow(REG_AGC_LIMITS);
      read_shadow(REG_AGC_THRESHOLDS);
      read_shadow(REG_AGC_HOLDOFF);
      read_shadow(REG_TABLE_ROW);
      read_shadow(REG_TABLE_DATA_LOW);
      read_shadow(REG_TABLE_DATA_HIGH);
    endtask

    // CASE FILES
    function int read_case(string name, ref logic [99:0] words [$], input int limit);
      logic [99:0] buffer [0:8191];
      int handle;
      string path;
      path = {"tests/cases/", name};
      words.delete();
      handle = $fopen(path, "r");
      if (handle == 0) return -1;
      $fclose(handle);
      for (int i = 0; i < 8192; i++) begin
        buffer[i] = {100{1'b1}};
      end
      $readmemh(path, buffer);

      // A file that fills the buffer may have been cut short
      if (buffer[8191] !== {100{1'b1}}) begin
        fail({path, " has 8,192 lines or more"});
        return -1;
      end
      for (int i = 0; i < limit && i < 8192; i++) begin
        if (buffer[i] === {100{1'b1}}) break;
        words.push_back(buffer[i]);
      end
      return words.size();
    endfunction

    // TESTS
    // Settings shared by the canceller runs
    task spur_setup(int rows, int gain, int mu, int window_log2, real sigma, real wanted);
      load_tone_tables(rows);
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, gain, mu, window_log2);
        set_spur(k, 12.0 + 1.5 * k, 0.7 * k + 0.3, 6.0 - k, 2.1 - 0.4 * k, sigma, wanted);
      end
      set_stimulus(4'hF, STIM_SPUR);
    endtask

    task measure_residual(logic [3:0] mask, int words, output real result [CHAINS]);
      for (int k = 0; k < CHAINS; k++) begin
        residual_sum[k] = 0.0;
        residual_count[k] = 0;
        if (mask[k]) residual_left[k] = words;
      end
      for (int waited = 0; waited < 4 * words + 200; waited++) begin
        bit done;
        @(posedge clk_smp);
        done = 1'b1;
        for (int k = 0; k < CHAINS; k++) begin
          if (residual_left[k] > 0) done = 1'b0;
        end
        if (done) break;
      end
      for (int k = 0; k < CHAINS; k++) begin
        result[k] = residual_sum[k];
        residual_left[k] = 0;
      end
    endtask

    // WORKLOAD
    task test_workload();
      real lowest;
      real rate;
      int segment;
      clear_histograms(4'hF);
      spur_setup(21, 40, 4, 7, 1.0, 1.0);
      configure_agc(1200, 1500, 16, 48, 48);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(200);

      // Sustained window with preamble-like bursts and rare clips
      measure_on = 1'b1;
      measure_cycles = 0;
      for (int k = 0; k < CHAINS; k++) begin
        measure_valid[k] = 0;
      end
      $display("FIGURE workload_from_ns %0.1f", $realtime);
      for (segment = 0; segment < 6; segment++) begin
        for (int k = 0; k < CHAINS; k++) begin
          wanted_amplitude[k] = segment % 2 == 0 ? 9.0 : 1.0;
        end
        if (segment == 3) change_gain_running(1, 52);
        wait_cycles(500);
        stimulus_queue[segment % CHAINS].push_back({4{lane_word(31, -12)}});
        wait_cycles(500);
      end
      measure_on = 1'b0;
      $display("FIGURE workload_to_ns %0.1f", $realtime);

      lowest = 1.0e9;
      for (int k = 0; k < CHAINS; k++) begin
        rate = 4.0 * real'(measure_valid[k]) / (real'(measure_cycles) * period_ns) * 1000.0;
        note($sformatf("chain %0d: %0d valid words in %0d cycles, %0.1f MS/s", k, measure_valid[k], measure_cycles, rate));
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE chain_msps %0.1f", lowest);
      if (lowest < 546.0) fail($sformatf("chain throughput %0.1f MS/s, below 546", lowest));
      note($sformatf("gain steps over the workload: %0d down, %0d up", decision.steps_down, decision.steps_up));

      stop_chains(4'hF);
      scoreboard_report("workload");
      check_power_registers();
      check_histogram(0);
      for (int k = 1; k < CHAINS; k++) begin
        for (int bin = 0; bin < 256; bin += 9) begin
          check_histogram_bin(k, bin);
        end
      end
      workload_limits();
    endtask

    // Full-scale input against a reference of one LSB, which no weight can
    // cancel, so the accumulators run into both limits. The window exponents
    // are above the longest window and must act as 10.
    task workload_limits();
      logic [ROW_WIDTH-1:0] row;
      longint results [CHAINS];
      int weight_limits;
      int output_limits;

      // Reference and settings
      for (int h = 0; h < HARMONICS; h++) begin
        row = h == 0 ? {4{lane_word(1, 0)}} : h == 1 ? {4{lane_word(0, -1)}} : '0;
        write_table_row(h, 0, row);
      end
      apb_write(REG_REF_PERIOD, 32'h0);
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, k % 2 == 0 ? 255 : 32, 0, 15 - k);
        foreach (candidates[i]) begin
          candidates[i].chain[k].gain = chain_gain[k];
          candidates[i].chain[k].mu = chain_mu[k];
        end
        results[k] = window_results[k];
      end
      weight_limits = 0;
      output_limits = 0;
      if (candidates.size() > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          weight_limits -= candidates[0].chain[k].weight_limits;
          output_limits -= candidates[0].chain[k].output_limits;
        end
      end

      // Positive full scale, the corner of bin 255, then negative full scale
      for (int k = 0; k < CHAINS; k++) begin
        stimulus_mode[k] = STIM_ZERO;
        case_words[k].delete();
        expected_words[k].delete();
        repeat (350) case_words[k].push_back({4{lane_word(30, 0)}});
        repeat (8) case_words[k].push_back({4{lane_word(-32, -32)}});
        repeat (650) case_words[k].push_back({4{lane_word(-31, 0)}});
        case_armed[k] = 1'b1;
      end
      start_chains(4'hF);
      wait_cycles(1100);
      stop_chains(4'hF);
      scoreboard_report("workload limits");

      // Stimulus reached the limits
      if (candidates.size() > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          weight_limits += candidates[0].chain[k].weight_limits;
          output_limits += candidates[0].chain[k].output_limits;
        end
        note($sformatf("model clamped %0d weight updates and %0d output parts", weight_limits, output_limits));
        if (weight_limits == 0) fail("no weight accumulator reached its limit in the model");
        if (output_limits == 0) fail("no output part reached the 8-bit limit in the model");
      end

      // Window of 2^10 for exponents 12 to 15
      for (int k = 0; k < CHAINS; k++) begin
        if (window_results[k] - results[k] != 1) begin
          fail($sformatf("chain %0d: model gives %0d window results over 1,024 running cycles", k, window_results[k] - results[k]));
        end
      end
      check_power_registers();
      for (int k = 0; k < CHAINS; k++) begin
        check_histogram_bin(k, 112);
        check_histogram_bin(k, 120);
        check_histogram_bin(k, 255);
      end
    endtask

    // LMS CANCELLER AND ITS LOOP
    task test_lms();
      logic [99:0] config_words [$];
      logic [99:0] input_words [$];
      logic [99:0] output_words [$];
      logic [ROW_WIDTH-1:0] row;
      logic [ADC_WIDTH-1:0] impulse;
      int count;
      int loop_cycles;
      real residual [CHAINS];
      real early;
      real late;

      count = read_case("lms_fs4_config.hex", config_words, 16);
      void'(read_case("lms_fs4_input.hex", input_words, 4096));
      void'(read_case("lms_fs4_expected.hex", output_words, 4096));
      if (count < 5 || input_words.size() == 0 || input_words.size() != output_words.size()) begin
        fail("tests/cases/lms_fs4_config.hex, _input.hex or _expected.hex missing or inconsistent");
        config_words.delete();
        config_words.push_back({52'h0, lane_word(0, 24), lane_word(-24, 0), lane_word(0, -24), lane_word(24, 0)});
        config_words.push_back({52'h0, lane_word(-24, 0), lane_word(24, 0), lane_word(-24, 0), lane_word(24, 0)});
        config_words.push_back(100'd32);
        config_words.push_back(100'd5);
        config_words.push_back(100'd6);
        input_words.delete();
        output_words.delete();
      end

      // One row per harmonic, so the reference is the same every cycle
      for (int h = 0; h < HARMONICS; h++) begin
        row = h < 2 ? config_words[h][ROW_WIDTH-1:0] : '0;
        write_table_row(h, 0, row);
      end
      apb_write(REG_REF_PERIOD, 32'h0);
      for (int k = 0; k < CHAINS; k++) begin
        if (k == impulse_chain) configure_chain(k, 32, 0, 6);
        else configure_chain(k, int'(config_words[2]), int'(config_words[3]), int'(config_words[4]));
      end
      scoreboard_restart(4'hF, 0, 0);

      // Case on every chain but the impulse chain
      for (int k = 0; k < CHAINS; k++) begin
        stimulus_mode[k] = STIM_ZERO;
        if (k == impulse_chain || input_words.size() == 0) continue;
        case_words[k].delete();
        expected_words[k].delete();
        foreach (input_words[i]) case_words[k].push_back(input_words[i][ADC_WIDTH-1:0]);
        foreach (output_words[i]) expected_words[k].push_back(output_words[i]);
        case_armed[k] = 1'b1;
      end
      start_chains(4'hF);

      // Impulse matched to the signs of harmonic 0, with zero weights
      wait_cycles(20);
      row = reference_bank.rows[0][0];
      for (int lane = 0; lane < LANES; lane++) begin
        impulse[12 * lane +: 12] = lane_word(adc_part(row, lane, 0) >= 0 ? 20 : -20, adc_part(row, lane, 1) <= 0 ? -20 : 20);
      end
      impulse_watch = 1'b1;
      marker_edge[impulse_chain] = -1;
      marker_pending[impulse_chain] = 1'b1;
      stimulus_queue[impulse_chain].push_back(impulse);
      wait_cycles(40);
      impulse_edge = marker_edge[impulse_chain];
      wait_cycles(40);
      impulse_watch = 1'b0;
      if (impulse_response_edge != impulse_edge) begin
        fail($sformatf("impulse captured at edge %0d shows no direct response on bb%0d_data", impulse_edge, impulse_chain));
      end else if (impulse_nonzero_after < 0) begin
        fail("impulse caused no later response through the weights");
      end else begin
        loop_cycles = int'(impulse_nonzero_after - impulse_edge);
        $display("FIGURE lms_loop_cycles %0d", loop_cycles);
        if (loop_cycles > 6) fail($sformatf("LMS loop takes %0d cycles, more than 6", loop_cycles));
        if (loop_cycles != 5) fail($sformatf("LMS loop takes %0d cycles, the weight timing rule gives 5", loop_cycles));
      end

      // Convergence over the case
      measure_residual(4'b0001, 200, residual);
      early = residual[0];
      wait_cycles(2500);
      measure_residual(4'b0001, 200, residual);
      late = residual[0];
      wait_cycles(150);
      note($sformatf("chain 0 output power, first 200 words %0.0f, 200 words after 2,700 %0.0f", early, late));
      for (int k = 0; k < CHAINS; k++) begin
        if (expected_words[k].size() > 0 && expected_checked[k] != expected_words[k].size()) begin
          fail($sformatf("chain %0d: %0d of %0d case words compared", k, expected_checked[k], expected_words[k].size()));
        end
      end
      stop_chains(4'hF);
      scoreboard_report("lms");
    endtask

    // NCO
    task nco_epoch(int harmonic, int nco_step);
      longint centre;
      real residual [CHAINS];
      real spur_power;
      for (int h = 0; h < HARMONICS; h++) begin
        spur_frequency[h] = h == 0 ? -3.141592653589793 / 2.0 : 3.141592653589793;
        if (h == harmonic) spur_frequency[h] += 2.0 * 3.141592653589793 * real'(nco_step) / 65536.0;
      end
      apb_write(nco_step_address(harmonic), 32'(nco_step) & 32'hFFFF);
      centre = cycle;
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, 32, 3, 6);
        set_spur(k, 13.0 - k, 0.9 * k + 0.2, 6.0, 1.3 * k, 0.8, 0.0);
      end
      set_stimulus(4'hF, STIM_SPUR);
      scoreboard_restart(4'hF, centre, 64);
      start_chains(4'hF);
      wait_cycles(1800);
      measure_residual(4'hF, 256, residual);
      stop_chains(4'hF);
      scoreboard_report($sformatf("nco step %0d on harmonic %0d", nco_step, harmonic));
      for (int k = 0; k < CHAINS; k++) begin
        spur_power = 256.0 * 4.0 * (spur_amplitude[k][0] ** 2 + spur_amplitude[k][1] ** 2 + 2.0 * noise_sigma[k] ** 2);
        note($sformatf("chain %0d: residual %0.0f against input %0.0f over 256 words", k, residual[k], spur_power));
        if (residual[k] > 0.1 * spur_power) fail($sformatf("chain %0d: drifting spur not cancelled, residual %0.0f of %0.0f", k, residual[k], spur_power));
      end
    endtask

    // The bench's rotation against the unit case of the model
    task rotation_cross_check();
      logic [99:0] settings [$];
      logic [99:0] expected [$];
      logic [BROADCAST_WIDTH-1:0] word;
      reference_model unit;
      int mismatches;
      if (read_case("nco_rotation_config.hex", settings, 8) < 3 || read_case("nco_rotation_expected.hex", expected, 64) != 64) begin
        fail("tests/cases/nco_rotation_config.hex or nco_rotation_expected.hex missing");
        return;
      end
      unit = new();
      for (int h = 0; h < HARMONICS; h++) begin
        unit.rows[h][0] = settings[0][ROW_WIDTH-1:0];
        unit.step[h] = h < 2 ? int'($signed(settings[1 + h][15:0])) : 0;
      end
      mismatches = 0;
      for (int t = 0; t < 64; t++) begin
        word = unit.word(t);
        for (int h = 0; h < HARMONICS && h < 2; h++) begin
          if (word[ROW_WIDTH * h +: ROW_WIDTH] !== expected[t][ROW_WIDTH * h +: ROW_WIDTH]) begin
            if (mismatches < 3) fail($sformatf("nco_rotation_expected.hex cycle %0d harmonic %0d: %h, the bench's rotation gives %h",
                                               t, h, expected[t][ROW_WIDTH * h +: ROW_WIDTH], word[ROW_WIDTH * h +: ROW_WIDTH]));
            mismatches++;
          end
        end
      end
      if (mismatches == 0) note("nco_rotation_expected.hex: 64 cycles match the bench's rotation");
    endtask

    task test_nco();
      rotation_cross_check();
      write_table_row(0, 0, {lane_word(0, 24), lane_word(-24, 0), lane_word(0, -24), lane_word(24, 0)});
      if (HARMONICS > 1) write_table_row(1, 0, {lane_word(-24, 0), lane_word(24, 0), lane_word(-24, 0), lane_word(24, 0)});
      for (int h = 2; h < HARMONICS; h++) begin
        write_table_row(h, 0, '0);
      end
      nco_epoch(0, 37);
      if (HARMONICS > 1) begin
        pulse_smp_reset(32);
        wait_pclk(8);
        nco_epoch(1, -91);
      end
    endtask

    task pulse_smp_reset(int cycles);
      @(posedge clk_smp);
      #(0.3 * period_ns);
      rst_smp_n = 1'b0;
      #(real'(cycles) * period_ns);
      rst_smp_n = 1'b1;
    endtask
    // COMMON GAIN DECISION
    task set_wanted(logic [3:0] mask, real wanted, real sigma);
      for (int k = 0; k < CHAINS; k++) begin
        if (mask[k]) begin
          wanted_amplitude[k] = wanted;
          noise_sigma[k] = sigma;
        end
      end
    endtask

    // Push one clipping sample into a chain and return its capture edge
    task inject_clip(int k, output longint edge_number);
      marker_pending[k] = 1'b1;
      marker_edge[k] = -1;
      stimulus_queue[k].push_back({lane_word(3, 2), lane_word(-32, 4), lane_word(2, 2), lane_word(1, -1)});
      while (marker_pending[k]) @(posedge clk_smp);
      edge_number = marker_edge[k];
    endtask

    task hold_code(int cycles, string what);
      int code;
      code = int'(agc_gain[0]);
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk_smp);
        if (int'(agc_gain[0]) != code) begin
          fail($sformatf("%s: code moved %0d -> %0d after %0d cycles", what, code, agc_gain[0], i));
          break;
        end
      end
    endtask

    task test_agc();
      longint clip_edge;
      int code_before;
      int steps;
      int results;
      int loop_cycles;
      logic [31:0] data;

      // Reference of zero, so the outputs follow the inputs
      for (int h = 0; h < HARMONICS; h++) begin
        write_table_row(h, 0, '0);
      end
      for (int k = 0; k < CHAINS; k++) begin
        // Chains 0 and 2 at the largest gain, so that high power saturates their outputs
        configure_chain(k, k % 2 == 0 ? 255 : 32, 4, 6);
        set_spur(k, 0.0, 0.0, 0.0, 0.0, 1.0, 5.0);
      end
      configure_agc(100, 600, 0, 63, 16);
      set_stimulus(4'hF, STIM_SPUR);
      scoreboard_restart(4'hF, 0, 0);
      decision_cross_check("agc_decision_cases.hex");
      start_chains(4'hF);
      wait_cycles(100);

      // Clip captured at edge n, new code captured outside at edge n + 8
      code_before = int'(agc_gain[0]);
      inject_clip(2, clip_edge);
      wait_cycles(20);
      loop_cycles = -1;
      for (longint e = clip_edge; e < clip_edge + 20; e++) begin
        if (int'(code_history[e % HISTORY]) != code_before) begin
          loop_cycles = int'(e + 1 - clip_edge);
          break;
        end
      end
      if (loop_cycles < 0) begin
        fail($sformatf("clip captured at edge %0d did not step the code", clip_edge));
      end else begin
        $display("FIGURE agc_loop_cycles %0d", loop_cycles);
        if (loop_cycles > 10) fail($sformatf("AGC loop takes %0d cycles, more than 10", loop_cycles));
        if (loop_cycles != 8) fail($sformatf("AGC loop takes %0d cycles, the interface gives launch at n + 7 (8)", loop_cycles));
      end

      // One step for a burst of five clipping samples
      wait_cycles(60);
      steps = decision.steps_down;
      for (int i = 0; i < 5; i++) begin
        stimulus_queue[0].push_back({4{lane_word(31, 0)}});
      end
      wait_cycles(40);
      if (decision.steps_down - steps != 1) fail($sformatf("burst of 5 clips gave %0d steps", decision.steps_down - steps));

      // Clip inside the hold-off, then one after it
      wait_cycles(60);
      steps = decision.steps_down;
      inject_clip(1, clip_edge);
      wait_cycles(9);
      inject_clip(3, clip_edge);
      wait_cycles(30);
      inject_clip(0, clip_edge);
      wait_cycles(20);
      if (decision.steps_down - steps != 2) fail($sformatf("clips at 0, 10 and 40 cycles gave %0d steps, expected 2", decision.steps_down - steps));

      // Power step with window 2^6 and hold-off 8, which acts as 16
      stop_chains(4'hF);
      apb_write(REG_AGC_HOLDOFF, 32'd8);
      steps = decision.steps_down + decision.steps_up;
      start_chains(4'hF);
      wait_cycles(300);
      note($sformatf("%0d steps in the 300 cycles after the restart", decision.steps_down + decision.steps_up - steps));
      steps = decision.steps_down;
      results = int'(window_results[0]);
      set_wanted(4'hF, 20.0, 1.0);
      wait_cycles(1024);
      results = int'(window_results[0]) - results;
      steps = decision.steps_down - steps;
      note($sformatf("high power: %0d window results, %0d steps down", results, steps));
      if (steps > results || steps < results / 2 - 1) fail($sformatf("%0d steps for %0d window results", steps, results));
      steps = decision.steps_up;
      set_wanted(4'hF, 0.0, 2.0);
      wait_cycles(700);
      if (decision.steps_up == steps) fail("low power gave no step up");

      // Windows of chains started at different times are aligned
      stop_chains(4'hF);
      set_wanted(4'hF, 20.0, 1.0);
      start_chains(4'b0001);
      wait_cycles(100);
      start_chains(4'b0010);
      wait_cycles(70);
      start_chains(4'b1100);
      steps = decision.steps_down;
      wait_cycles(600);
      if (decision.steps_down - steps < 3) fail($sformatf("aligned windows gave %0d steps in 600 cycles", decision.steps_down - steps));
      stop_chains(4'hF);
      check_power_registers();

      // A clip in the last running cycle, then 10,000 cycles with every chain stopped
      set_wanted(4'hF, 5.0, 1.0);
      start_chains(4'hF);
      wait_cycles(200);
      set_stimulus(4'hF, STIM_CLIP);
      write_run(4'h0);
      wait_valid(4'hF, 1'b0, STOP_BOUND, "stop while clipping");
      set_stimulus(4'hF, STIM_SPUR);
      wait_cycles(20);
      hold_code(10000, "all chains stopped after a clip");
      stop_chains(4'hF);

      // One stopped chain holding a high result
      set_wanted(4'b0001, 20.0, 1.0);
      set_wanted(4'b1110, 5.0, 1.0);
      start_chains(4'hF);
      wait_cycles(400);
      stop_chains(4'b0001);
      wait_cycles(20);
      hold_code(10000, "chain 0 stopped with a high result");
      apb_read(chain_power_address(0), data);
      if (int'(data) != last_power[0] || int'(data) <= 600) fail($sformatf("CHAIN_POWER0 %0d, model %0d", data, last_power[0]));
      stop_chains(4'hF);

      // Limits, and the code written while idle
      configure_agc(100, 600, 28, 31, 16);
      apb_write(REG_AGC_CODE, 32'd30);
      wait_cycles(4);
      if (agc_gain[0] !== 6'd30) fail($sformatf("agc0_gain %0d after AGC_CODE = 30", agc_gain[0]));
      read_check(REG_AGC_CODE, 32'd30);
      set_wanted(4'hF, 20.0, 1.0);
      start_chains(4'hF);
      wait_cycles(600);
      if (agc_gain[0] !== 6'd28) fail($sformatf("code %0d after high power, lower limit 28", agc_gain[0]));
      apb_write(REG_AGC_CODE, 32'd40, EXPECT_ERROR);
      set_wanted(4'hF, 0.0, 2.0);
      wait_cycles(900);
      if (agc_gain[0] !== 6'd31) fail($sformatf("code %0d after low power, upper limit 31", agc_gain[0]));
      stop_chains(4'hF);
      read_check(REG_AGC_CODE, 32'd31);

      // Clip on each part of every lane, each after a sample one short of full scale
      configure_agc(100, 600, 0, 63, 16);
      set_wanted(4'hF, 5.0, 1.0);
      for (int group = 0; group < 2; group++) begin
        apb_write(REG_AGC_CODE, 32'd63);
        start_chains(4'hF);
        wait_cycles(40);
        for (int k = 2 * group; k < 2 * group + 2; k++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int part = 0; part < 4; part++) begin
              logic [ADC_WIDTH-1:0] word;
              int value;
              value = part < 2 ? 31 : -32;
              steps = decision.steps_down;
              stimulus_queue[k].push_back({8{value == 31 ? 6'd30 : 6'h21}});
              wait_cycles(20);
              word = {4{lane_word(3, -2)}};
              word[12 * lane + 6 * (1 - part % 2) +: 6] = 6'(value);
              stimulus_queue[k].push_back(word);
              wait_cycles(20);
              if (decision.steps_down - steps != 1) begin
                fail($sformatf("chain %0d lane %0d %s part %0d: %0d steps", k, lane, part % 2 == 0 ? "I" : "Q", value,
                               decision.steps_down - steps));
              end
            end
          end
        end
        stop_chains(4'hF);
      end
      scoreboard_report("agc");
      step_up_rule();
      window_sweep();
      window_hold();
    endtask

    // A step up needs every running chain below the low threshold, and a
    // stopped chain never holds it back
    task step_up_rule();
      int steps;
      scoreboard_stop();
      configure_agc(300, 3000, 0, 63, 16);
      for (int k = 0; k < CHAINS; k++) begin
        apb_write(REG_AGC_CODE, 32'd20);
        set_wanted(4'hF, 0.0, 2.0);
        set_wanted(4'(1 << k), 8.0, 1.0);
        steps = decision.steps_up;
        start_chains(4'hF);
        wait_cycles(600);
        if (decision.steps_up != steps) fail($sformatf("chain %0d above the low threshold, %0d steps up", k, decision.steps_up - steps));
        stop_chains(4'(1 << k));
        wait_cycles(400);
        if (decision.steps_up == steps) fail($sformatf("no step up with chain %0d stopped and the others below the low threshold", k));
        stop_chains(4'hF);
      end
    endtask

    // Every window exponent on every chain, each result against the bench's
    // window model. Exponents below 6 act as 6 and above 10 as 10.
    task window_sweep();
      int exponent;
      configure_agc(0, 16'h3FFF, 0, 63, 16);
      set_stimulus(4'hF, STIM_NOISE);
      set_wanted(4'hF, 0.0, 5.0);
      for (int round = 0; round < 16; round++) begin
        for (int k = 0; k < CHAINS; k++) begin
          exponent = (round + 5 * k) % 16;
          configure_chain(k, chain_gain[k], chain_mu[k], exponent);
        end
        start_chains(4'hF);
        wait_cycles(1100);
        stop_chains(4'hF);
        check_power_registers();
      end
      note("window sweep: exponents 0 to 15 on every chain, CHAIN_POWER read after each round");
    endtask

    // A running chain holds its window exponent until the next start of any
    // chain. Every common result of a clean window steps the code down, so
    // the decision checker judges each common window end, and CHAIN_POWER
    // gives each chain's last result. Each chain gets an exponent written
    // while it runs, because a fault in one chain's hold shows in that chain
    // alone.
    task window_hold();
      int pending [CHAINS] = '{8, 7, 7, 9};
      longint before_edge;
      longint after_edge;
      longint accept_edge;
      longint restart_edge;
      int steps;
      window_cross_check("window_hold_cases.hex");
      configure_agc(0, 40, 0, 63, 16);
      set_stimulus(4'hF, STIM_NOISE);
      set_wanted(4'hF, 0.0, 3.0);
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, chain_gain[k], chain_mu[k], 6);
      end
      calibrate_access();
      if (access_edges <= 0) return;
      apb_write(REG_AGC_CODE, 32'd63);
      start_chains(4'hF);
      wait_cycles(150);

      // Written while running, held: every chain keeps windows of 64
      for (int k = 0; k < CHAINS; k++) begin
        timed_write(chain_config_address(k), chain_config_word(chain_gain[k], chain_mu[k], pending[k]), accept_edge);
      end
      steps = decision.steps_down;
      wait_cycles(640);
      if (decision.steps_down - steps < 4) fail($sformatf("%0d steps in 640 cycles with windows of 64", decision.steps_down - steps));
      check_power_running();
      read_check(chain_config_address(3), chain_config_word(chain_gain[3], chain_mu[3], 9), " (CHAIN_CONFIG3 reads the value written)");

      // Chain 1 stopped and given 6 before its RUN write. Its start takes the
      // held values of the others, 8, 7 and 9. Chain 3's 6, written after the
      // RUN write, waits for the next start.
      stop_chains(4'b0010);
      timed_write(chain_config_address(1), chain_config_word(chain_gain[1], chain_mu[1], 6), before_edge);
      write_run(4'hF);
      timed_write(chain_config_address(3), chain_config_word(chain_gain[3], chain_mu[3], 6), after_edge);
      wait_valid(4'b0010, 1'b1, START_BOUND, "start of chain 1");
      restart_edge = restart_samples[$] - RESTART_EDGES;
      note($sformatf("window_restart raised at edge %0d, CHAIN_CONFIG1 accepted at edge %0d, CHAIN_CONFIG3 at edge %0d",
                     restart_edge, before_edge, after_edge));
      if (before_edge > restart_edge || after_edge <= restart_edge) fail("the writes did not fall on both sides of the restart");

      // Accesses are accepted at least 21 edges apart, and a restart comes 5 edges after its RUN write
      if (restart_edge - before_edge < 26 || after_edge - restart_edge < 16) begin
        fail($sformatf("CHAIN_CONFIG accepted %0d edges before and %0d after the restart, the interface allows 26 and 16 at the least",
                       restart_edge - before_edge, after_edge - restart_edge));
      end
      steps = decision.steps_down;
      wait_cycles(1200);
      if (decision.steps_down - steps < 1) fail("no step in 1,200 cycles with windows of 512");
      check_power_running();

      // Chain 1 grown to 10 while running keeps 6. A start of chain 2 gives
      // it 10, the only window of 1,024, and chain 3 its 6.
      timed_write(chain_config_address(1), chain_config_word(chain_gain[1], chain_mu[1], 10), accept_edge);
      wait_cycles(600);
      check_power_running();
      stop_chains(4'b0100);
      start_chains(4'b0100);
      steps = decision.steps_down;
      wait_cycles(2200);
      if (decision.steps_down - steps < 1) fail("no step in 2,200 cycles with windows of 1,024");
      check_power_running();
      stop_chains(4'hF);
      check_power_registers();
      note("window hold: exponents written while running on every chain took effect at the next start of any chain");
    endtask

    // The bench's window model against the model's case at a chain's pins
    // (format in model/generate_cases.py). The outputs of a sample leave the
    // chain with the case line three edges later.
    task window_cross_check(string name);
      logic [99:0] words [$];
      power_window model;
      logic [99:0] line;
      logic [99:0] later;
      int next_pins;
      int compared;
      int results;
      int mismatches;
      bit strobe;
      if (read_case(name, words, 8192) <= 0) begin
        fail({"tests/cases/", name, " missing"});
        return;
      end
      model = new();
      compared = 0;
      results = 0;
      mismatches = 0;
      for (int i = 0; i + 3 < words.size() && mismatches < 4; i++) begin
        line = words[i];
        later = words[i + 3];
        if (!line[54]) model.reset();
        next_pins = int'(words[i + 1][51:48]);
        strobe = model.step(sample_power(line[47:0]), line[53], line[52], next_pins);
        if (!later[55]) continue;
        if (strobe != later[70] || 14'(model.last_power) !== later[69:56]) begin
          fail($sformatf("%s line %0d: the bench's window gives strobe %b power %0d, the model %b %0d", name, i + 4,
                         strobe, model.last_power, later[70], later[69:56]));
          mismatches++;
        end
        compared++;
        if (strobe) results++;
      end
      if (results == 0) fail({name, ": no window result compared"});
      note($sformatf("%s: %0d samples and %0d window results checked against the bench's window model", name,
                     compared, results));
    endtask

    // The bench's rules against a decision table of the model
    task decision_cross_check(string name);
      logic [99:0] words [$];
      gain_decision_checker rules;
      bit run [CHAINS];
      bit clip [CHAINS];
      bit strobe [CHAINS];
      int power [CHAINS];
      bit all_strobe;
      bit any_run;
      bit rising;
      int code;
      int counter;
      int mismatches;
      longint n;
      longint window_start;
      logic [3:0] previous;
      if (read_case(name, words, 4096) <= 0) begin
        fail({"tests/cases/", name, " missing"});
        return;
      end
      rules = new();
      code = 32;
      n = 0;
      window_start = 0;
      previous = '0;
      mismatches = 0;
      foreach (words[line]) begin
        case (words[line][95:92])
          4'd1: begin
            rules.high_threshold = int'(words[line][77:64]);
            rules.low_threshold = int'(words[line][61:48]);
            rules.set_holdoff(int'(words[line][47:32]));
            rules.code_high = int'(words[line][21:16]);
            rules.code_low = int'(words[line][13:8]);
            rules.reset();
            code = int'(words[line][5:0]);
            previous = '0;
            window_start = n;
          end
          4'd0: begin
            rising = 1'b0;
            all_strobe = 1'b1;
            any_run = 1'b0;
            for (int k = 0; k < CHAINS; k++) begin
              run[k] = words[line][88 + k];
              strobe[k] = words[line][84 + k];
              clip[k] = words[line][80 + k];
              power[k] = int'(words[line][24 + 14 * k +: 14]);
              if (run[k] && !previous[k]) rising = 1'b1;
              if (run[k]) any_run = 1'b1;
              if (run[k] && !strobe[k]) all_strobe = 1'b0;
              previous[k] = run[k];
            end
            if (rising) window_start = n;
            counter = int'(words[line][23:8]);
            if (words[line][7]) rules.freeze_at(n, words[line][6]);
            if (!rules.check(n, run, clip, strobe, power, int'(n - window_start + 1), code, int'(words[line][5:0]))) begin
              fail($sformatf("%s line %0d: the bench's rules disagree: %s", name, line + 1, rules.reason));
              mismatches++;
            end else if (rules.uncertain == 0 && rules.counter != counter) begin
              fail($sformatf("%s line %0d: hold-off counter %0d, the bench's rules give %0d", name, line + 1, counter, rules.counter));
              mismatches++;
            end
            code = int'(words[line][5:0]);
            if (any_run && all_strobe) window_start = n + 1;
            n++;
          end
          4'd2: code = int'(words[line][5:0]);
          4'd3: begin
            rules.code_low = int'(words[line][5:0]);
            rules.code_high = int'(words[line][13:8]);
          end
          default: break;
        endcase
        if (mismatches > 3) break;
      end
      note($sformatf("%s: %0d cycles checked against the bench's rules", name, n));
    endtask

    // GAIN FREEZE
    // The crossing takes a fixed number of clk_smp edges in simulation. The run
    // measures it with AGC_CODE writes while idle, whose code reaches the pins
    // at edge 2, and then places edge 0 of each timed write from the pclk edge
    // that samples its setup phase. The wait before the write lets the APB
    // side return to idle, so that the request rises at that edge.
    task timed_write(logic [12:0] address, logic [31:0] data, output longint accept_edge);
      longint setup_cycle;
      bit scheduled;
      int config_chain;
      scheduled = address == REG_AGC_HOLDOFF && access_edges > 0;
      config_chain = -1;
      for (int k = 0; k < CHAINS; k++) begin
        if ({address[12:2], 2'b00} == chain_config_address(k) && access_edges > 0) config_chain = k;
      end
      wait_pclk(8);
      if (scheduled) decision.freeze_timed = 1'b1;
      fork
        begin
          forever begin
            @(posedge pclk);
            if (apb_psel && !apb_penable) break;
          end
          setup_cycle = cycle;
          if (scheduled) decision.freeze_at(setup_cycle + access_edges + 1 - STEP_EDGES, data[31]);
          if (config_chain >= 0) begin
            set_pin_window(config_chain, window_log2_acting(data[15:12]), setup_cycle + access_edges + CONFIG_EDGES);
            pin_window_timed[config_chain] = 1'b1;
          end
        end
        apb_write(address, data);
      join
      accept_edge = setup_cycle + access_edges;
      timed_writes++;
    endtask

    task calibrate_access();
      longint setup_cycle;
      longint change;
      int measured;
      int first;
      int code;
      access_edges = 0;
      first = -1;
      for (int i = 0; i < 6; i++) begin
        code = 20 + 3 * i;
        wait_cycles(i);
        timed_write(REG_AGC_CODE, 32'(code), setup_cycle);
        change = -1;
        for (longint c = setup_cycle + 1; c < cycle; c++) begin
          if (int'(code_history[c % HISTORY]) == code) begin
            change = c;
            break;
          end
        end
        if (change < 0) begin
          fail($sformatf("AGC_CODE = %0d written while idle did not reach the pins", code));
          return;
        end
        measured = int'(change - PIN_EDGES - setup_cycle);
        if (first < 0) first = measured;
        if (measured != first) fail($sformatf("AGC_CODE accepted %0d edges after the setup edge, %0d before", measured, first));
      end
      access_edges = first;
      note($sformatf("accesses are accepted %0d clk_smp edges after the pclk edge of their setup phase", access_edges));
    endtask

    // Clips on chain 1 captured from edge capture on, one per edge
    task clips_at(longint capture, int count, string what);
      if (cycle > capture - 3) begin
        fail($sformatf("%s: clip at edge %0d placed too late", what, capture));
        return;
      end
      while (cycle < capture - 1) begin
        @(posedge clk_smp);
        #1;
      end
      marker_pending[1] = 1'b1;
      marker_edge[1] = -1;
      for (int i = 0; i < count; i++) begin
        stimulus_queue[1].push_back({lane_word(3, 2), lane_word(-32, 4), lane_word(2, 2), lane_word(1, -1)});
      end
      while (marker_pending[1]) @(posedge clk_smp);
      if (marker_edge[1] != capture) fail($sformatf("%s: clip captured at edge %0d, not %0d", what, marker_edge[1], capture));
    endtask

    // Code at the pins from edge first to edge last, changing to new_code at edge change (-1 for none)
    task check_pins(longint first, longint last, int old_code, longint change, int new_code, string what);
      int expected;
      while (cycle <= last + 1) @(posedge clk_smp);
      for (longint e = first; e <= last; e++) begin
        expected = change >= 0 && e >= change ? new_code : old_code;
        if (int'(code_history[e % HISTORY]) != expected) begin
          fail($sformatf("%s: agc0_gain %0d after edge %0d, expected %0d", what, code_history[e % HISTORY], e, expected));
          return;
        end
      end
    endtask

    // A clip on chain 1 whose step is registered offset edges after edge 0
    // of a timed AGC_HOLDOFF write. Started on a pclk edge, timed_write
    // samples the setup phase 9 pclk edges later, so the clip is placed from
    // the planned edge 0. A clip counted in clk_smp cycles from an arbitrary
    // start skips some offsets, depending on the pclk phase.
    task clip_against_write(logic [31:0] word, int offset, output longint step_edge, output longint accept_edge);
      longint planned;
      @(posedge pclk);
      planned = cycle_at($realtime + 9.0 * PCLK_PERIOD) + access_edges;
      fork
        timed_write(REG_AGC_HOLDOFF, word, accept_edge);
        clips_at(planned + offset - STEP_EDGES, 1, $sformatf("clip %0d edges after edge 0", offset));
      join
      step_edge = marker_edge[1] + STEP_EDGES;
    endtask

    // The first code change after edge free must come from the first common
    // result decided after edge free whose window began after edge clean. A
    // target of -1 expects the code to move by direction, else to target.
    // The step can reach the pins before the write completes at the APB, so
    // the search starts in the code history at edge free.
    task expect_result_step(longint free, longint clean, int direction, int limit, string what, int target = -1);
      int code;
      longint change;
      longint next;
      longint previous;
      longint expected;
      @(posedge clk_smp);
      if (free > cycle || cycle - free >= HISTORY) begin
        fail($sformatf("%s: edge %0d is outside the code history at edge %0d", what, free, cycle));
        return;
      end
      code = int'(code_history[free % HISTORY]);
      change = -1;
      next = free + 1;
      for (int i = 0; i < limit && change < 0; i++) begin
        while (next <= cycle && change < 0) begin
          if (int'(code_history[next % HISTORY]) != code) change = next;
          next++;
        end
        if (change < 0) @(posedge clk_smp);
      end
      if (change < 0) begin
        fail($sformatf("%s: no step within %0d cycles", what, limit));
        return;
      end
      if (int'(code_history[change % HISTORY]) != (target < 0 ? code + direction : target)) begin
        fail($sformatf("%s: code %0d -> %0d", what, code, code_history[change % HISTORY]));
      end
      expected = -1;
      previous = -1000000;
      foreach (result_samples[i]) begin
        if (result_samples[i] + STEP_EDGES > free && previous + STEP_EDGES >= clean) begin
          expected = result_samples[i];
          break;
        end
        previous = result_samples[i];
      end
      if (expected < 0 || change != expected + STEP_EDGES + PIN_EDGES) begin
        fail($sformatf("%s: code changed at edge %0d, the first result that may step gives edge %0d", what, change,
                       expected + STEP_EDGES + PIN_EDGES));
      end
    endtask

    task restart_code();
      stop_chains(4'hF);
      apb_write(REG_AGC_CODE, 32'd63);
      start_chains(4'hF);
      wait_cycles(20);
    endtask

    // FREEZE written in each cycle around a decided step. The step registered
    // at edge 0 lands, one at edge 1 is dropped with its hold-off, and none
    // is decided after that.
    task freeze_edges();
      localparam int HOLDOFF = 120;
      bit seen [6];
      bit done;
      longint step_edge;
      longint accept_edge;
      longint release_edge;
      longint probe;
      int offset;
      int code;
      string what;
      for (int i = 0; i < 6; i++) seen[i] = 1'b0;
      apb_write(REG_AGC_HOLDOFF, HOLDOFF);
      done = 1'b0;
      for (int round = 0; round < 4 && !done; round++) begin
        restart_code();
        for (int planned = -3; planned <= 4; planned++) begin
          code = int'(agc_gain[0]);
          clip_against_write(AGC_FREEZE | HOLDOFF, planned, step_edge, accept_edge);
          offset = int'(step_edge - accept_edge);
          what = $sformatf("FREEZE accepted %0d edges before the clip's step", offset);
          if (offset >= -2 && offset <= 3) seen[offset + 2] = 1'b1;
          check_pins(step_edge - 4, step_edge + 12, code, offset <= 0 ? step_edge + PIN_EDGES : -1, code - 1, what);
          read_check(REG_AGC_HOLDOFF, AGC_FREEZE | HOLDOFF);

          // Release, then clips at the last blocked and the first free cycle of the hold-off
          if (offset <= 0) code--;
          timed_write(REG_AGC_HOLDOFF, HOLDOFF, release_edge);
          if (offset <= 1) begin
            clips_at(step_edge + HOLDOFF - STEP_EDGES, 2, what);
            check_pins(step_edge + HOLDOFF - 2, step_edge + HOLDOFF + 10, code, step_edge + HOLDOFF + 1 + PIN_EDGES,
                       code - 1, {what, ", end of its hold-off"});
          end else begin
            probe = cycle + 4;
            clips_at(probe, 1, what);
            check_pins(probe - 2, probe + 10, code, probe + STEP_EDGES + PIN_EDGES, code - 1, {what, ", clip after the release"});
          end
          wait_cycles(HOLDOFF + 10);
        end
        done = 1'b1;
        for (int i = 0; i < 6; i++) done &= seen[i];
      end
      for (int i = 0; i < 6; i++) begin
        if (!seen[i]) fail($sformatf("no FREEZE write accepted %0d edges before a step", i - 2));
      end
      note("FREEZE against a clip: accepted from 2 edges after to 3 edges before the step");
    endtask

    // FREEZE released in each cycle around a clip. The first step can be
    // registered at edge 2, and a clip that the freeze discarded loads no hold-off.
    task release_edges();
      localparam int HOLDOFF = 120;
      bit seen [6];
      bit done;
      longint step_edge;
      longint accept_edge;
      longint probe;
      int offset;
      int code;
      string what;
      for (int i = 0; i < 6; i++) seen[i] = 1'b0;
      done = 1'b0;
      for (int round = 0; round < 4 && !done; round++) begin
        restart_code();
        for (int planned = -3; planned <= 4; planned++) begin
          timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | HOLDOFF, accept_edge);
          code = int'(agc_gain[0]);
          clip_against_write(HOLDOFF, planned, step_edge, accept_edge);
          offset = int'(step_edge - accept_edge);
          what = $sformatf("release accepted %0d edges before the clip's step", offset);
          if (offset >= -2 && offset <= 3) seen[offset + 2] = 1'b1;
          check_pins(step_edge - 4, step_edge + 12, code, offset >= 2 ? step_edge + PIN_EDGES : -1, code - 1, what);
          if (offset < 2) begin
            probe = cycle + 4;
            clips_at(probe, 1, what);
            check_pins(probe - 2, probe + 10, code, probe + STEP_EDGES + PIN_EDGES, code - 1, {what, ", next clip"});
          end
          wait_cycles(HOLDOFF + 10);
        end
        done = 1'b1;
        for (int i = 0; i < 6; i++) done &= seen[i];
      end
      for (int i = 0; i < 6; i++) begin
        if (!seen[i]) fail($sformatf("no release accepted %0d edges before a step", i - 2));
      end
      note("release against a clip: accepted from 2 edges after to 3 edges before the step");
    endtask

    // Window results above and below the thresholds and clips while frozen,
    // then releases in mid-window
    task freeze_windows();
      longint accept_edge;
      longint clip_edge;
      longint results;
      longint probe;
      logic [31:0] data;
      int code;
      bit low;
      apb_write(REG_AGC_HOLDOFF, 32'd16);
      set_wanted(4'hF, 20.0, 1.0);
      wait_cycles(300);
      if (agc_gain[0] > 6'd60) fail($sformatf("code %0d after windows above the high threshold", agc_gain[0]));
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 16, accept_edge);
      results = window_results[0];
      fork
        hold_code(8 * 64, "frozen, windows above the high threshold and clips");
        begin
          wait_cycles(100);
          inject_clip(0, clip_edge);
          wait_cycles(150);
          inject_clip(3, clip_edge);
          wait_cycles(100);
          apb_read(chain_power_address(2), data);
          if (data <= 600) fail($sformatf("CHAIN_POWER2 %0d while frozen, windows above 600", data));
        end
      join
      if (window_results[0] - results < 7) fail($sformatf("%0d window results while frozen", window_results[0] - results));

      // A result below the low threshold while frozen loads no hold-off
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 200, accept_edge);
      set_wanted(4'hF, 0.0, 2.0);
      low = 1'b0;
      for (int i = 0; i < 6 * 64 && !low; i++) begin
        @(posedge clk_smp);
        low = 1'b1;
        for (int k = 0; k < CHAINS; k++) begin
          if (last_power[k] >= 100) low = 1'b0;
        end
      end
      if (!low) fail("no window result below the low threshold");
      code = int'(agc_gain[0]);
      timed_write(REG_AGC_HOLDOFF, 32'd200, accept_edge);
      probe = cycle + 4;
      clips_at(probe, 1, "clip after a frozen result below the low threshold");
      check_pins(probe - 2, probe + 10, code, probe + STEP_EDGES + PIN_EDGES, code - 1,
                 "clip after a frozen result below the low threshold");
      wait_cycles(220);

      // The window in progress at a release started while frozen and steps at its end
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 16, accept_edge);
      fork
        hold_code(8 * 64, "frozen, windows below the low threshold and a clip");
        begin
          wait_cycles(200);
          inject_clip(2, clip_edge);
          wait_cycles(100);
          apb_read(chain_power_address(2), data);
          if (data >= 100) fail($sformatf("CHAIN_POWER2 %0d while frozen, windows below 100", data));
        end
      join
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16);
      wait_cycles(20);
      timed_write(REG_AGC_HOLDOFF, 32'd16, accept_edge);
      expect_result_step(accept_edge + 1, 0, 1, 200, "first window result after the release");
      wait_cycles(200);
    endtask

    // A hold-off running while frozen spoils the windows that it overlaps,
    // after a step that landed and after a dropped one
    task freeze_spoiled(bit drop);
      localparam int HOLDOFF = 100;
      longint clip_edge;
      longint step_edge;
      longint accept_edge;
      longint release_edge;
      int offset;
      string what;
      what = drop ? "hold-off of a dropped step" : "hold-off of a step before the freeze";
      apb_write(REG_AGC_THRESHOLDS, 32'h3FFF_0064);
      apb_write(REG_AGC_HOLDOFF, HOLDOFF);
      set_wanted(4'hF, 20.0, 1.0);
      wait_cycles(2 * HOLDOFF);
      if (!drop) begin
        inject_clip(1, clip_edge);
        step_edge = clip_edge + STEP_EDGES;
        wait_cycles(10);
        timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | HOLDOFF, accept_edge);
      end else begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          clip_against_write(AGC_FREEZE | HOLDOFF, 1, step_edge, accept_edge);
          offset = int'(step_edge - accept_edge);
          if (offset == 1) break;
          apb_write(REG_AGC_HOLDOFF, HOLDOFF);
          wait_cycles(2 * HOLDOFF);
        end
        if (offset != 1) begin
          fail("no dropped step in 8 attempts");
          return;
        end
      end
      note($sformatf("%s: step at edge %0d, hold-off to edge %0d", what, step_edge, step_edge + HOLDOFF));

      // Results above the high threshold from here on
      apb_write(REG_AGC_THRESHOLDS, 32'h0258_0064);
      timed_write(REG_AGC_HOLDOFF, HOLDOFF, release_edge);
      if (release_edge + 2 > step_edge + HOLDOFF) fail({what, ": released after the hold-off"});
      expect_result_step(release_edge + 1, step_edge + HOLDOFF, -1, 4 * 64, {what, ", first window after it"});
      wait_cycles(2 * HOLDOFF);
    endtask

    // The hold-off counts down while frozen and holds while no chain runs
    task freeze_holdoff();
      longint clip_edge;
      longint step_edge;
      longint accept_edge;
      int code;
      int waited;
      apb_write(REG_AGC_THRESHOLDS, 32'h0258_0064);
      set_wanted(4'hF, 5.0, 1.0);
      apb_write(REG_AGC_HOLDOFF, 32'd300);
      wait_cycles(100);
      inject_clip(1, clip_edge);
      step_edge = clip_edge + STEP_EDGES;
      wait_cycles(5);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 300, accept_edge);
      wait_cycles(100);
      timed_write(REG_AGC_HOLDOFF, 32'd300, accept_edge);
      code = int'(agc_gain[0]);
      clips_at(step_edge + 300 - STEP_EDGES, 2, "hold-off counted while frozen");
      check_pins(step_edge + 296, step_edge + 310, code, step_edge + 303, code - 1, "hold-off counted while frozen");

      // Frozen and stopped for longer than the hold-off
      wait_cycles(320);
      apb_write(REG_AGC_HOLDOFF, 32'd600);
      inject_clip(1, clip_edge);
      wait_cycles(5);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 600, accept_edge);
      stop_chains(4'hF);
      wait_cycles(1000);
      start_chains(4'hF);
      timed_write(REG_AGC_HOLDOFF, 32'd600, accept_edge);
      code = int'(agc_gain[0]);
      waited = 0;
      while (int'(agc_gain[0]) == code && waited < 800) begin
        inject_clip(1, clip_edge);
        wait_cycles(9);
        waited += 10;
      end
      if (int'(agc_gain[0]) == code) fail("no step after the hold-off held while stopped");
      else if (waited < 300) fail($sformatf("clip stepped %0d cycles after the restart, inside the hold-off of 600", waited));
      else note($sformatf("hold-off held while stopped: first step %0d cycles after the restart", waited));
    endtask

    // Set while idle, and held across a start and a stop
    task freeze_idle();
      longint accept_edge;
      longint clip_edge;
      stop_chains(4'hF);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 16, accept_edge);
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16);
      set_wanted(4'hF, 20.0, 1.0);
      start_chains(4'hF);
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (after a start)");
      fork
        hold_code(4 * 64, "frozen across a start");
        begin
          wait_cycles(70);
          inject_clip(3, clip_edge);
        end
      join
      stop_chains(4'b0110);
      hold_code(3 * 64, "frozen across a stop of chains 1 and 2");
      stop_chains(4'hF);
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (after a stop)");
      start_chains(4'b0011);
      hold_code(3 * 64, "frozen across a second start");
      start_chains(4'hF);
      read_check(REG_RUN, 32'hF);
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (after a second start)");
    endtask

    // AGC_CODE refused while frozen and running, accepted while frozen and idle
    task freeze_code_write();
      longint accept_edge;
      longint clip_edge;
      int code;
      code = int'(agc_gain[0]);
      apb_write(REG_AGC_CODE, 32'd20, EXPECT_ERROR);
      hold_code(8, "AGC_CODE refused while frozen");
      read_check(REG_AGC_CODE, 32'(code));
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (after a refused AGC_CODE write)");
      stop_chains(4'hF);
      apb_write(REG_AGC_CODE, 32'd45);
      wait_cycles(4);
      if (agc_gain[0] !== 6'd45) fail($sformatf("agc0_gain %0d after AGC_CODE = 45 while frozen and idle", agc_gain[0]));
      read_check(REG_AGC_CODE, 32'd45);
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (after an AGC_CODE write)");
      start_chains(4'hF);
      fork
        hold_code(3 * 64, "frozen after an AGC_CODE write");
        begin
          wait_cycles(30);
          inject_clip(0, clip_edge);
        end
      join
      timed_write(REG_AGC_HOLDOFF, 32'd16, accept_edge);
      expect_result_step(accept_edge + 1, 0, -1, 200, "first window result after the release");
    endtask

    // rst_smp_n clears FREEZE, alone and in mid-traffic, and presetn leaves it
    task freeze_resets();
      logic [31:0] data;
      longint accept_edge;
      longint clip_edge;
      bit error;
      bit aborted;
      int code;

      // rst_smp_n alone, then AGC_HOLDOFF as the first access
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 16, accept_edge);
      pulse_smp_reset(32);
      apb_transfer(1'b0, REG_AGC_HOLDOFF, 32'h0, data, error, aborted);
      if (aborted) fail("first access after rst_smp_n aborted");
      else if (error) note("first access after rst_smp_n refused, which is allowed within 5 pclk cycles");
      else if (data !== AGC_HOLDOFF_RESET) fail($sformatf("AGC_HOLDOFF %h as the first access after rst_smp_n", data));
      wait_pclk(LAST_ERROR_PCLK);
      read_check(REG_AGC_HOLDOFF, AGC_HOLDOFF_RESET, " (after rst_smp_n)");
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, 32, 4, 6);
      end
      start_chains(4'hF);
      code = int'(agc_gain[0]);
      inject_clip(1, clip_edge);
      check_pins(clip_edge + 4, clip_edge + 12, code, clip_edge + STEP_EDGES + PIN_EDGES, code - 1, "clip after rst_smp_n cleared FREEZE");

      // presetn alone while frozen and running, then AGC_HOLDOFF as the first access
      wait_cycles(1100);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | 16, accept_edge);
      code = int'(agc_gain[0]);
      @(posedge pclk);
      #4.3;
      fork
        assert_resets(1'b0, 1'b1, 0.0, 8.0 * PCLK_PERIOD);
        inject_clip(2, clip_edge);
      join
      read_check(REG_AGC_HOLDOFF, AGC_FREEZE | 16, " (first access after presetn)");
      fork
        hold_code(2 * 64, "frozen after presetn");
        inject_clip(0, clip_edge);
      join
      if (int'(agc_gain[0]) != code) fail($sformatf("code %0d -> %0d across presetn while frozen", code, agc_gain[0]));

      // rst_smp_n in mid-traffic while frozen and running
      traffic_start();
      wait_cycles(90);
      #(0.37 * period_ns);
      assert_resets(1'b1, 1'b0, 40.0 * period_ns, 0.0);
      wait_pclk(30);
      traffic_stop();
      read_check(REG_AGC_HOLDOFF, AGC_HOLDOFF_RESET, " (after rst_smp_n in mid-traffic)");
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, 32, 4, 6);
      end
      start_chains(4'hF);
      code = int'(agc_gain[0]);
      inject_clip(1, clip_edge);
      check_pins(clip_edge + 4, clip_edge + 12, code, clip_edge + STEP_EDGES + PIN_EDGES, code - 1,
                 "clip after rst_smp_n in mid-traffic cleared FREEZE");
      stop_chains(4'hF);
    endtask

    // Sample of the next common window result in the bench's window model
    task wait_common_result(output longint sample, input int limit = 600);
      longint previous;
      previous = result_samples.size() > 0 ? result_samples[$] : -1;
      sample = -1;
      for (int i = 0; i < limit && sample < 0; i++) begin
        @(posedge clk_smp);
        if (result_samples.size() > 0 && result_samples[$] != previous) sample = result_samples[$];
      end
      if (sample < 0) fail($sformatf("no common window result within %0d cycles", limit));
    endtask

    // Gain, window exponent and limits written while frozen. The first result
    // after the release is judged like any other and steps to the clamped code.
    task freeze_config();
      localparam int HOLDOFF = 16;
      longint accept_edge;
      longint release_edge;
      longint opened;
      longint closed;
      longint results;
      int code;
      string what;

      // Running, with chain 0's exponent written early in a window
      apb_write(REG_AGC_THRESHOLDS, 32'h0258_0064);
      apb_write(REG_AGC_HOLDOFF, HOLDOFF);
      apb_write(REG_AGC_CODE, 32'd40);
      set_wanted(4'hF, 20.0, 1.0);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);

      // The clip of the reset test left a hold-off of 1,024, which held while the chains were stopped
      for (int i = 0; i < 1200 && int'(agc_gain[0]) == 40; i++) @(posedge clk_smp);
      if (int'(agc_gain[0]) == 40) fail("no step within 1,200 cycles of the start");
      wait_cycles(100);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | HOLDOFF, accept_edge);
      change_gain_running(2, 80);
      wait_common_result(opened);
      results = window_results[0];
      configure_chain(0, 32, 4, 8);
      if (window_results[0] != results) fail("chain 0's window exponent written after its window ended");
      apb_write(REG_AGC_LIMITS, 32'h0000_1E00);

      // Chain 0 holds 6 while it runs
      wait_cycles(3 * 64);
      if (window_results[0] - results < 2) fail("chain 0 ended no window of 64 after its exponent was written");
      read_check(chain_power_address(0), 32'(last_power[0]), " (CHAIN_POWER0 over 64 samples, 8 written while running)");

      // A start of chain 3 restarts every window, and chain 0 takes 8 with it
      stop_chains(4'b1000);
      start_chains(4'b1000);
      opened = restart_samples[$] - 1;
      closed = opened + 256;
      code = int'(agc_gain[0]);
      if (code <= 31) fail($sformatf("code %0d when frozen, the clamp to 30 needs 32 or more", code));
      timed_write(REG_AGC_HOLDOFF, HOLDOFF, release_edge);
      if (release_edge + 2 > closed) fail("released after the window of 256 ended");
      what = "first result after the release, gain, exponent and highest code written while frozen and running";
      expect_result_step(release_edge + 1, 0, -1, 400, what, 30);
      check_pins(closed - 4, closed + 12, code, closed + STEP_EDGES + PIN_EDGES, 30, what);
      read_check(chain_power_address(2), 32'(last_power[2]), " (CHAIN_POWER2 after its gain changed)");
      read_check(chain_power_address(0), 32'(last_power[0]), " (CHAIN_POWER0 over 256 samples)");
      note($sformatf("written while running: window of 256 from the restart at edge %0d, code %0d -> 30 at edge %0d",
                     opened + 1, code, closed + STEP_EDGES + PIN_EDGES));
      scoreboard_report("gain written while frozen and running");

      // Idle, then a start while frozen, with low power
      stop_chains(4'hF);
      timed_write(REG_AGC_HOLDOFF, AGC_FREEZE | HOLDOFF, accept_edge);
      configure_chain(0, 32, 4, 6);
      configure_chain(1, 32, 4, 7);
      configure_chain(2, 32, 4, 6);
      configure_chain(3, 64, 4, 6);
      apb_write(REG_AGC_CODE, 32'd20);
      apb_write(REG_AGC_LIMITS, 32'h0000_3F1E);
      set_wanted(4'hF, 0.0, 2.0);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_common_result(opened);
      wait_cycles(30);
      timed_write(REG_AGC_HOLDOFF, HOLDOFF, release_edge);
      closed = opened + 128;
      if (release_edge + 2 > closed) fail("released after the window of 128 ended");
      what = "first result after the release, gain, exponent, code and lowest code written while frozen and idle";
      expect_result_step(release_edge + 1, 0, 1, 300, what, 30);
      check_pins(closed - 4, closed + 12, 20, closed + STEP_EDGES + PIN_EDGES, 30, what);
      read_check(chain_power_address(3), 32'(last_power[3]), " (CHAIN_POWER3 after its gain changed)");
      read_check(chain_power_address(1), 32'(last_power[1]), " (CHAIN_POWER1 over 128 samples)");
      note($sformatf("written while idle: window of 128 from edge %0d, code 20 -> 30 at edge %0d", opened + 1,
                     closed + STEP_EDGES + PIN_EDGES));
      stop_chains(4'hF);
      scoreboard_report("gain written while frozen and idle");
    endtask

    task test_freeze();
      for (int h = 0; h < HARMONICS; h++) begin
        write_table_row(h, 0, '0);
      end
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, 32, 4, 6);
        set_spur(k, 0.0, 0.0, 0.0, 0.0, 1.0, 5.0);
      end
      apb_write(REG_AGC_THRESHOLDS, 32'h0258_0064);
      set_stimulus(4'hF, STIM_SPUR);
      decision_cross_check("gain_freeze_decision_cases.hex");
      decision_cross_check("gain_freeze_config_cases.hex");
      calibrate_access();
      if (access_edges <= 0) return;
      freeze_edges();
      release_edges();
      freeze_windows();
      freeze_spoiled(1'b0);
      freeze_spoiled(1'b1);
      freeze_holdoff();
      freeze_idle();
      freeze_code_write();
      freeze_resets();
      freeze_config();
      note($sformatf("%0d timed writes", timed_writes));
    endtask

    // GATING
    task test_gating();
      clear_histograms(4'hF);
      spur_setup(21, 32, 4, 8, 1.0, 0.0);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(1500);

      // Chains 0 and 2 stop while 1 and 3 run
      stop_for_gap(4'b0101);

      // Every chain stops, with a table read in the gap
      wait_cycles(400);
      stop_for_gap(4'hF);
      wait_cycles(300);

      // A start written straight after a stop. Accesses are accepted at least
      // 21 edges apart and the drain ends 12 edges after the stop, so through
      // APB the start finds the chains idle and does not wait.
      write_run(4'h0);
      write_run(4'hF);
      wait_cycles(300);
      stop_chains(4'hF);
      scoreboard_report("gating");
      check_histogram_total(0);
      check_histogram(1);
      for (int k = 2; k < CHAINS; k++) begin
        for (int bin = 0; bin < 64; bin += 3) begin
          check_histogram_bin(k, bin);
        end
      end

      // Each chain alone keeps the reference gate open
      for (int k = 0; k < CHAINS; k++) begin
        start_chains(4'(1 << k));
        read_check(REG_STATUS, 32'h1000 | (32'h111 << k), $sformatf(" (STATUS with chain %0d alone)", k));
        wait_cycles(100);
        stop_chains(4'(1 << k));
      end
      scoreboard_report("gating, each chain alone");
    endtask

    task stop_for_gap(logic [3:0] mask);
      real before_gap [CHAINS];
      real after_gap [CHAINS];
      logic [31:0] status;
      measure_residual(mask, 64, before_gap);
      stop_chains(mask);
      if (mask != 4'hF) begin
        apb_write(REG_TABLE_ROW, 32'h5);
        apb_write(REG_TABLE_COMMAND, 32'h1, EXPECT_ERROR);
        wait_cycles(2000);
      end else begin
        wait_cycles(600);
        apb_read(REG_STATUS, status);
        if (status !== 32'h0) fail($sformatf("STATUS %h with every chain idle", status));
        check_table_row(0, 7);
        if (HARMONICS > 1) check_table_row(1, 20);
        wait_cycles(1200);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (mask[k]) begin
          residual_sum[k] = 0.0;
          residual_count[k] = 0;
          residual_left[k] = 64;
        end
      end
      start_chains(mask);
      wait_cycles(80);
      for (int k = 0; k < CHAINS; k++) begin
        if (!mask[k]) continue;
        after_gap[k] = residual_sum[k];
        residual_left[k] = 0;
        note($sformatf("chain %0d residual over 64 words: %0.0f before the gap, %0.0f after", k, before_gap[k], after_gap[k]));
        if (residual_count[k] != 64) fail($sformatf("chain %0d: only %0d words after the restart", k, residual_count[k]));
        if (after_gap[k] > 1.5 * before_gap[k] + 512.0) begin
          fail($sformatf("chain %0d residual rose from %0.0f to %0.0f across the gap", k, before_gap[k], after_gap[k]));
        end
      end
    endtask

    // HISTOGRAM
    task set_pattern(int k, int lane, int bin_list [$]);
      pattern_bins[k][lane].delete();
      foreach (bin_list[i]) pattern_bins[k][lane].push_back(bin_list[i]);
    endtask

    task arm_pattern(logic [3:0] mask, longint limit);
      for (int k = 0; k < CHAINS; k++) begin
        if (!mask[k]) continue;
        stimulus_mode[k] = STIM_ZERO;
        pattern_limit[k] = limit;
        armed_mode[k] = STIM_PATTERN;
        stimulus_armed[k] = 1'b1;
      end
    endtask

    // Saturation of every bank against the model's case, on all four chains
    task saturation_case();
      logic [99:0] words [$];
      logic [99:0] segments [$];
      logic [99:0] readouts [$];
      logic [31:0] data;
      logic [31:0] expected;
      longint counted;
      int first;
      int period;
      int samples;
      int bin;
      int line;
      int waited;
      bit pending;

      if (read_case("hist_saturation_input.hex", words, 256) <= 0 ||
          read_case("hist_saturation_config.hex", segments, 16) <= 0 ||
          read_case("hist_saturation_expected.hex", readouts, 4096) <= 0) begin
        fail("tests/cases/hist_saturation_input.hex, _config.hex or _expected.hex missing");
        return;
      end
      clear_histograms(4'hF);
      counted = 0;
      line = 0;
      foreach (segments[segment]) begin
        first = int'(segments[segment][63:48]);
        period = int'(segments[segment][47:32]);
        samples = int'(segments[segment][31:0]);
        for (int k = 0; k < CHAINS; k++) begin
          stimulus_mode[k] = STIM_ZERO;
          case_words[k].delete();
          expected_words[k].delete();
          for (int i = 0; i < samples; i++) begin
            case_words[k].push_back(words[first + i % period]);
          end
          case_armed[k] = 1'b1;
        end
        start_chains(4'hF);
        waited = 0;
        do begin
          @(posedge clk_smp);
          pending = 1'b0;
          for (int k = 0; k < CHAINS; k++) begin
            if (case_armed[k] || stimulus_queue[k].size() > 0) pending = 1'b1;
          end
          waited++;
        end while (pending && waited < samples + 100);
        if (pending) fail($sformatf("saturation segment %0d: case words still queued after %0d cycles", segment, waited));
        wait_cycles(4);
        stop_chains(4'hF);
        counted += samples;

        // Readouts that the model lists after this segment
        while (line < readouts.size() && int'(readouts[line][47:40]) == segment) begin
          bin = int'(readouts[line][39:32]);
          for (int k = 0; k < CHAINS; k++) begin
            expected = readouts[line][31:0];

            // Zero samples around the case fall in bin 0
            if (bin == 0) expected[17:0] = expected[17:0] + 18'(4 * (valid_words[k] - counted));
            apb_read(hist_bin_address(k, bin), data);
            if (data !== expected) begin
              fail($sformatf("saturation segment %0d: HIST_BIN%0d[%0d] %h, model %h", segment, k, bin, data, expected));
            end
          end
          line++;
        end
      end
      note($sformatf("saturation: %0d samples in %0d segments, %0d readouts per chain against the model",
                     counted, segments.size(), line));
      for (int k = 0; k < CHAINS; k++) begin
        check_histogram_bin(k, int'(readouts[0][39:32]), 1'b1);
      end
    endtask

    task test_histogram();
      logic [99:0] input_words [$];
      logic [99:0] expected_counts [$];
      logic [31:0] data;
      logic [3:0] others;

      clear_histograms(4'hF);
      for (int k = 0; k < CHAINS; k++) begin
        check_histogram_bin(k, 0);
        check_histogram_bin(k, 131);
        check_histogram_bin(k, 255);
      end

      // Repeat distances 1, 2, 3 and alternation per lane
      if (read_case("hist_patterns_input.hex", input_words, 4096) <= 0 ||
          read_case("hist_patterns_expected.hex", expected_counts, 256) != 256) begin
        fail("tests/cases/hist_patterns_input.hex or hist_patterns_expected.hex missing");
        input_words.delete();
      end
      stimulus_mode[0] = STIM_ZERO;
      if (input_words.size() > 0) begin
        case_words[0].delete();
        foreach (input_words[i]) case_words[0].push_back(input_words[i][ADC_WIDTH-1:0]);
        case_armed[0] = 1'b1;
      end
      for (int k = 1; k < CHAINS; k++) begin
        set_pattern(k, 0, '{40 + k});
        set_pattern(k, 1, '{50 + k, 60 + k, 50 + k, 61 + k});
        set_pattern(k, 2, '{70 + k, 80 + k, 90 + k});
        set_pattern(k, 3, '{100 + k, 110 + k});
      end
      arm_pattern(4'b1110, 509);
      noise_sigma[1] = 1.0;
      noise_sigma[2] = 1.0;
      noise_sigma[3] = 1.0;
      start_chains(4'hF);
      wait_cycles(520);
      set_stimulus(4'b1110, STIM_NOISE);
      wait_cycles(210);
      stop_chains(4'hF);

      // Chain 0 against the case file, with the zero samples in bin 0
      if (input_words.size() > 0) begin
        for (int bin = 0; bin < 256; bin++) begin
          longint expected;
          expected = expected_counts[bin][17:0];
          if (bin == 0) expected += 4 * (valid_words[0] - input_words.size());
          apb_read(hist_bin_address(0, bin), data);
          if (data[17:0] != expected[17:0] || data[31] != expected_counts[bin][31]) begin
            fail($sformatf("HIST_BIN0[%0d] %h, case file %h plus %0d padding samples", bin, data, expected_counts[bin][31:0],
                           bin == 0 ? valid_words[0] - input_words.size() : 0));
          end
        end
      end
      check_histogram(0);
      for (int k = 1; k < CHAINS; k++) begin
        for (int bin = 0; bin < 128; bin++) begin
          if (bin < 8 || bin % 10 <= 1 || bin % 10 == k) check_histogram_bin(k, bin);
        end
      end

      saturation_case();

      // Readout and clear refused while running
      set_stimulus(4'hF, STIM_NOISE);
      start_chains(4'b0001);
      apb_read(hist_bin_address(0, 150), data, EXPECT_ERROR);
      apb_write(REG_HIST_CLEAR, 32'h1, EXPECT_ERROR);
      apb_read(hist_bin_address(1, 157), data);
      stop_chains(4'b0001);
      check_histogram_bin(0, 150);
      clear_histograms(4'hF);
      for (int k = 0; k < CHAINS; k++) begin
        check_histogram_bin(k, 150);
        check_histogram_bin(k, 0);
      end
    endtask
    // APB REGISTERS
    task test_apb();
      logic [12:0] unmapped [$];
      logic [12:0] writable [$];
      logic [31:0] data;
      logic [31:0] pattern;
      logic [ROW_WIDTH-1:0] row;

      check_reset_values("power-on reset");
      read_check(REG_ID | 13'h3, ID_VALUE, " (paddr[1:0] = 3)");

      // Release 1.4 is base layout 2 without a metal revision
      apb_read(REG_ID, data);
      if (data[15:8] !== 8'h02) fail($sformatf("ID %h: layout fields %h, release 1.4 has 02", data, data[15:8]));
      if (HARMONICS == 2 && data !== 32'h4147_0202) fail($sformatf("ID %h, release 1.4 with two harmonics has 41470202", data));

      // Table rows written and read back, and an out-of-range harmonic
      for (int h = 0; h < HARMONICS; h++) begin
        for (int r = 0; r < 4; r++) begin
          row = {random.next(), random.next()};
          write_table_row(h, r * 85, row);
        end
      end
      for (int h = 0; h < HARMONICS; h++) begin
        for (int r = 0; r < 4; r++) begin
          check_table_row(h, r * 85);
        end
      end
      table_harmonic_refused();

      // Requests refused while a chain is not idle
      note("requests while chain 2 runs");
      for (int h = 0; h < HARMONICS; h++) begin
        write_table_row(h, 0, '0);
      end
      clear_histograms(4'hF);
      set_stimulus(4'hF, STIM_NOISE);
      for (int k = 0; k < CHAINS; k++) begin
        noise_sigma[k] = 2.0;
      end
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'b0100);
      read_check(REG_RUN, 32'h4);
      read_check(REG_STATUS, 32'h0000_1444);
      row = reference_bank.rows[0][85];
      apb_write(REG_TABLE_ROW, 32'd85);
      apb_write(REG_TABLE_DATA_LOW, ~row[31:0]);
      apb_write(REG_TABLE_COMMAND, 32'h1, EXPECT_ERROR);
      apb_write(REG_TABLE_COMMAND, 32'h0, EXPECT_ERROR);
      read_check(REG_TABLE_DATA_LOW, ~row[31:0], " (after a refused table read)");
      apb_read(hist_bin_address(2, 0), data, EXPECT_ERROR);
      apb_read(hist_bin_address(0, 0), data);
      apb_write(REG_HIST_CLEAR, 32'h4, EXPECT_ERROR);
      apb_write(REG_HIST_CLEAR, 32'h5, EXPECT_ERROR);
      clear_histograms(4'b0001);
      apb_write(REG_AGC_CODE, 32'd20, EXPECT_ERROR);
      read_check(REG_AGC_CODE, 32'd32);
      wait_cycles(300);
      stop_chains(4'b0100);
      check_table_row(0, 85);
      check_histogram_bin(2, 0);
      check_histogram_bin(2, 1);
      check_histogram_bin(0, 0);
      scoreboard_report("apb");
      scoreboard_stop();

      // Back-to-back accesses through the crossing
      note("back-to-back accesses");
      pattern = random.next();
      apb_write(chain_config_address(1), pattern, EXPECT_OK, 1'b1);
      apb_read(chain_config_address(1), data, EXPECT_OK, 1'b1);
      if (data !== (pattern & 32'h0000_F7FF)) fail($sformatf("back-to-back read of CHAIN_CONFIG1 %h, written %h", data, pattern));
      apb_write(REG_AGC_HOLDOFF, 32'h0001_2345, EXPECT_OK, 1'b1);
      apb_read(REG_ID, data, EXPECT_OK, 1'b1);
      if (data !== ID_VALUE) fail($sformatf("back-to-back read of ID %h", data));
      apb_read(REG_AGC_HOLDOFF, data, EXPECT_OK, 1'b1);
      if (data !== 32'h0000_2345) fail($sformatf("back-to-back read of AGC_HOLDOFF %h", data));
      apb_read(13'h050, data, EXPECT_ERROR, 1'b1);
      apb_write(REG_TABLE_DATA_LOW, 32'hA5A5_5A5A, EXPECT_OK, 1'b1);
      apb_read(REG_TABLE_DATA_LOW, data, EXPECT_OK, 1'b1);
      if (data !== 32'hA5A5_5A5A) fail($sformatf("back-to-back read of TABLE_DATA_LOW %h", data));
      apb_write(13'h0FC, 32'hFFFF_FFFF, EXPECT_ERROR, 1'b1);
      apb_read(chain_config_address(1), data);
      if (data !== (pattern & 32'h0000_F7FF)) fail($sformatf("CHAIN_CONFIG1 %h after back-to-back accesses", data));

      // Read-write bits of every register
      note("read-write bits");
      writable.push_back(REG_REF_PERIOD);
      for (int h = 0; h < HARMONICS; h++) begin
        writable.push_back(nco_step_address(h));
      end
      for (int k = 0; k < CHAINS; k++) begin
        writable.push_back(chain_config_address(k));
      end
      writable.push_back(REG_AGC_LIMITS);
      writable.push_back(REG_AGC_THRESHOLDS);
      writable.push_back(REG_AGC_HOLDOFF);
      writable.push_back(REG_TABLE_DATA_LOW);
      writable.push_back(REG_TABLE_DATA_HIGH);
      foreach (writable[i]) begin
        apb_write(writable[i], 32'hFFFF_FFFF);
        read_check(writable[i], writable_mask(writable[i]));
        apb_write(writable[i], 32'h0);
        read_check(writable[i], 32'h0);
        pattern = random.next();
        apb_write(writable[i] | 13'h2, pattern);
        read_shadow(writable[i]);
      end
      apb_write(REG_TABLE_ROW, 32'h0000_00FF);
      read_check(REG_TABLE_ROW, 32'h0000_00FF);
      apb_write(REG_TABLE_ROW, 32'hFFFF_FC00 | (HARMONICS - 1) << 8);
      read_check(REG_TABLE_ROW, 32'((HARMONICS - 1) << 8));
      apb_write(REG_AGC_LIMITS, AGC_LIMITS_RESET);
      apb_write(REG_AGC_CODE, 32'hFFFF_FFC7);
      wait_cycles(4);
      read_check(REG_AGC_CODE, 32'h07);
      if (agc_gain[0] !== 6'h07) fail($sformatf("agc0_gain %0d after AGC_CODE = 7", agc_gain[0]));
      apb_write(REG_AGC_CODE, 32'd32);

      // RUN starts and stops chains
      note("RUN and STATUS");
      apb_write(REG_HIST_CLEAR, 32'hFFFF_FFF0);
      start_chains(4'hF);
      read_check(REG_RUN, 32'hF);
      stop_chains(4'b1010);
      read_check(REG_RUN, 32'h5);
      stop_chains(4'hF);
      read_check(REG_STATUS, 32'h0);

      // Read-only registers ignore writes
      note("read-only and unmapped addresses");
      apb_write(REG_ID, 32'h0, EXPECT_ANY);
      read_check(REG_ID, ID_VALUE);
      apb_write(REG_STATUS, 32'hFFFF_FFFF, EXPECT_ANY);
      read_check(REG_STATUS, 32'h0);
      apb_write(chain_power_address(2), 32'h1234, EXPECT_ANY);
      read_check(chain_power_address(2), 32'(last_power[2]));

      // Unmapped addresses
      unmapped = '{13'h00C, 13'h050, 13'h05C, 13'h074, 13'h0FC, 13'h400, 13'h800, 13'hFFC, 13'h07C, 13'h02C + 13'h010 * 0};
      if (HARMONICS < 3) unmapped.push_back(nco_step_address(HARMONICS) == 13'h020 ? 13'h01C : nco_step_address(HARMONICS));
      foreach (unmapped[i]) begin
        if (is_mapped(unmapped[i])) continue;
        apb_read(unmapped[i], data, EXPECT_ERROR);
        apb_write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
      end
      check_shadow_registers();
    endtask

    // A harmonic of HARMONICS or more is refused at TABLE_ROW or at TABLE_COMMAND
    task table_harmonic_refused();
      logic [31:0] ignored;
      bit row_error;
      bit command_error;
      bit aborted;
      logic [31:0] row_before;
      row_before = shadow[REG_TABLE_ROW];
      apb_transfer(1'b1, REG_TABLE_ROW, 32'(HARMONICS << 8) | 32'd85, ignored, row_error, aborted);
      if (!row_error) shadow[REG_TABLE_ROW] = 32'(HARMONICS << 8) | 32'd85;
      apb_transfer(1'b1, REG_TABLE_COMMAND, 32'h1, ignored, command_error, aborted);
      if (!row_error && !command_error) fail($sformatf("table access with harmonic %0d accepted", HARMONICS));
      note($sformatf("harmonic %0d refused at TABLE_ROW %0b, at TABLE_COMMAND %0b", HARMONICS, row_error, command_error));
      if (!command_error) write_took_effect(REG_TABLE_COMMAND, 32'h1);
      for (int h = 0; h < HARMONICS; h++) begin
        check_table_row(h, 85);
      end
    endtask

    // BACKGROUND APB TRAFFIC
    task apb_traffic();
      logic [12:0] addresses [$];
      logic [12:0] address;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit error;
      bit aborted;
      bit excused;
      realtime window_end;
      int index;
      addresses = '{REG_ID, REG_AGC_HOLDOFF, REG_AGC_LIMITS, REG_TABLE_DATA_LOW};
      for (int k = 0; k < CHAINS; k++) begin
        addresses.push_back(chain_config_address(k));
      end
      index = 0;
      while (traffic_on) begin
        address = addresses[index % addresses.size()];
        index++;
        while (!presetn) @(negedge pclk);
        apb_transfer(1'b0, address, 32'h0, data, error, aborted);
        if (aborted) continue;
        traffic_accesses++;
        if (error) traffic_errors++;
        old_value = address == REG_ID ? ID_VALUE : shadow_before_reset.exists(address) ? shadow_before_reset[address] : 32'hx;
        new_value = address == REG_ID ? ID_VALUE : shadow[address];
        window_end = rst_smp_n ? smp_reset_rise_time + LAST_ERROR_PCLK * PCLK_PERIOD : $realtime + 1.0e9;
        excused = smp_reset_fall_time > 0 && apb_start_time <= window_end && apb_finish_time >= smp_reset_fall_time;
        if (error && !excused) begin
          fail($sformatf("read of %h started at %0t ended with apb_pslverr outside a clk_smp reset", address, apb_start_time));
        end
        if (!error && !excused && data !== new_value) begin
          fail($sformatf("read of %h returned %h, expected %h", address, data, new_value));
        end
        if (!error && excused && data !== new_value && data !== old_value) begin
          fail($sformatf("read of %h across a clk_smp reset returned %h, neither %h nor %h", address, data, old_value, new_value));
        end
      end
    endtask

    task traffic_start();
      traffic_accesses = 0;
      traffic_errors = 0;
      traffic_on = 1'b1;
      wait (traffic_running);
    endtask

    task traffic_stop();
      traffic_on = 1'b0;
      wait (!traffic_running);
      note($sformatf("background traffic: %0d reads, %0d with apb_pslverr", traffic_accesses, traffic_errors));
    endtask

    // RESET RUNS
    // Known traffic and data before a reset
    task reset_setup();
      write_table_row(0, 0, {lane_word(0, 24), lane_word(-24, 0), lane_word(0, -24), lane_word(24, 0)});
      for (int h = 1; h < HARMONICS; h++) begin
        write_table_row(h, 0, {lane_word(-24, 0), lane_word(24, 0), lane_word(-24, 0), lane_word(24, 0)});
      end
      for (int k = 0; k < CHAINS; k++) begin
        configure_chain(k, 36 + k, 3, 7);
        set_spur(k, 12.0, 0.5 * k, 5.0, 0.3, 1.0, 0.0);
      end
      spur_frequency[0] = -3.141592653589793 / 2.0;
      if (HARMONICS > 1) spur_frequency[1] = 3.141592653589793;
      configure_agc(100, 2000, 10, 50, 40);
      set_stimulus(4'hF, STIM_SPUR);
    endtask

    task run_and_check(string what, int cycles);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(cycles);
      stop_chains(4'hF);
      scoreboard_report(what);
    endtask

    // Random register contents and random ADC data
    task randomize_state();
      int low;
      int high;
      scoreboard_stop();
      for (int h = 0; h < HARMONICS; h++) begin
        for (int r = 0; r < 4; r++) begin
          write_table_row(h, r, {random.next(), random.next()});
        end
      end
      apb_write(REG_REF_PERIOD, random.next());
      for (int h = 0; h < HARMONICS; h++) begin
        apb_write(nco_step_address(h), random.next());
      end
      for (int k = 0; k < CHAINS; k++) begin
        apb_write(chain_config_address(k), random.next());
        forget_histogram_model(k);
      end
      low = random.range(0, 40);
      high = random.range(low, 63);
      apb_write(REG_AGC_LIMITS, 32'((high << 8) | low));
      apb_write(REG_AGC_THRESHOLDS, random.next());
      apb_write(REG_AGC_HOLDOFF, 32'(random.range(0, 300)));
      apb_write(REG_AGC_CODE, 32'(random.range(low, high)));
      apb_write(REG_TABLE_ROW, 32'(random.range(0, 255)));
      apb_write(REG_TABLE_DATA_LOW, random.next());
      apb_write(REG_TABLE_DATA_HIGH, random.next());
      set_stimulus(4'hF, STIM_RANDOM);
      write_run(4'(random.range(1, 15)));
      wait_cycles(random.range(100, 400));
    endtask

    // Reset lines at an asynchronous point, for an exact length
    task assert_resets(bit smp, bit apb, real smp_ns, real apb_ns);
      fork
        if (smp) begin
          rst_smp_n = 1'b0;
          #(smp_ns);
          rst_smp_n = 1'b1;
        end
        if (apb) begin
          presetn = 1'b0;
          #(apb_ns);
          presetn = 1'b1;
        end
      join
    endtask

    // Access in the first pclk cycle after the reset ends
    task first_access_after_reset(bit smp_only, string what);
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] ignored;
      bit error;
      bit aborted;
      value = chain_config_word(random.range(0, 255), random.range(0, 7), random.range(0, 15));
      apb_transfer(1'b1, chain_config_address(1), value, ignored, error, aborted);
      if (aborted) fail({what, ": first access aborted"});
      if (error && !smp_only) fail({what, ": first access ended with apb_pslverr"});
      if (!error) write_took_effect(chain_config_address(1), value);
      if (error) note({what, ": first access refused, which is allowed within 5 pclk cycles"});
      else note({what, ": first access completed"});
      wait_pclk(LAST_ERROR_PCLK);
      read_shadow(chain_config_address(1));
      apb_read(REG_ID, data);
      if (data !== ID_VALUE) fail($sformatf("%s: ID read %h", what, data));
    endtask

    // The readout must return the bin asked for, whatever the last readout left at the chain's pins
    task first_readout_after_reset(int k, int bin, bit smp_only, string what);
      logic [31:0] data;
      bit error;
      bit aborted;
      apb_transfer(1'b0, hist_bin_address(k, bin), 32'h0, data, error, aborted);
      if (aborted) fail({what, ": first readout aborted"});
      if (error && !smp_only) fail({what, ": first readout ended with apb_pslverr"});
      if (error && data !== 32'h0) fail($sformatf("%s: first readout ended with apb_pslverr but returned %h", what, data));
      if (!error && !aborted) judge_bin(k, bin, data, 1'b0);
      if (error) begin
        note({what, ": first readout refused, which is allowed within 5 pclk cycles"});
        wait_pclk(LAST_ERROR_PCLK);
        check_histogram_bin(k, bin);
      end
    endtask

    // Reset starting in each clk_smp cycle of one access
    task crossing_sweep(bit smp, bit write);
      logic [12:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] check;
      bit error;
      bit aborted;
      realtime duration;
      realtime fall;
      int span;
      int refused;
      int completed;
      address = chain_config_address(0);
      apb_read(address, data);
      duration = apb_finish_time - apb_start_time;
      span = int'((duration + 4.0 * PCLK_PERIOD) / period_ns) + 2;
      note($sformatf("reset sweep (rst_smp_n %0b, write %0b): access takes %0.1f ns, %0d reset starts", smp, write, duration, span));
      refused = 0;
      completed = 0;
      for (int offset = 0; offset <= span; offset++) begin
        old_value = chain_config_word(random.range(0, 255), random.range(0, 7), random.range(0, 15));
        apb_write(address, old_value);
        new_value = old_value ^ 32'h0000_5A5A;
        wait_pclk(random.range(0, 2));
        fork
          apb_transfer(write, address, new_value, data, error, aborted);
          begin
            wait (apb_psel === 1'b1);
            repeat (offset) @(posedge clk_smp);
            #(0.37 * period_ns);
            fall = $realtime;
            if (smp) assert_resets(1'b1, 1'b0, 32.0 * period_ns, 0.0);
            else assert_resets(1'b0, 1'b1, 0.0, 8.0 * PCLK_PERIOD);
          end
        join
        if (aborted || error) refused++;
        else completed++;
        if (smp) begin
          // Bound and response of the access that met the reset
          if (aborted) fail($sformatf("offset %0d: access did not end", offset));
          if (apb_finish_time > fall && apb_finish_time > fall + 4.0 * period_ns + 6.0 * PCLK_PERIOD) begin
            fail($sformatf("offset %0d: access ended %0.1f ns after rst_smp_n fell", offset, apb_finish_time - fall));
          end
          if (!error && !write && data !== (old_value & 32'h0000_F7FF)) begin
            fail($sformatf("offset %0d: read without apb_pslverr returned %h, register held %h", offset, data, old_value & 32'h0000_F7FF));
          end
          wait_pclk(LAST_ERROR_PCLK + 1);
          read_check(address, CHAIN_CONFIG_RESET, $sformatf(" (offset %0d, after rst_smp_n)", offset));
        end else begin
          // The access is abandoned by the master, or finished before presetn
          if (!aborted && error) fail($sformatf("offset %0d: access before presetn ended with apb_pslverr", offset));
          if (!aborted && !write && data !== (old_value & 32'h0000_F7FF)) begin
            fail($sformatf("offset %0d: read returned %h, register held %h", offset, data, old_value & 32'h0000_F7FF));
          end
          read_shadow(chain_config_address(1));
          apb_read(address, check);
          if (write && check !== (old_value & 32'h0000_F7FF) && check !== (new_value & 32'h0000_F7FF)) begin
            fail($sformatf("offset %0d: register %h after presetn, neither old %h nor new %h", offset, check, old_value, new_value));
          end
          if (!write && check !== (old_value & 32'h0000_F7FF)) begin
            fail($sformatf("offset %0d: register %h after presetn, held %h", offset, check, old_value));
          end
          if (!aborted && write && check !== (new_value & 32'h0000_F7FF)) begin
            fail($sformatf("offset %0d: completed write left %h, wrote %h", offset, check, new_value));
          end
          shadow[address] = check;
        end
        apb_write(address, new_value);
        read_shadow(address);
      end
      note($sformatf("reset sweep: %0d accesses ended normally, %0d with apb_pslverr or abandoned", completed, refused));
    endtask

    task test_reset_smp();
      logic [31:0] data;
      int kept_bin [CHAINS];
      int asked_bin [CHAINS];
      longint results_before [CHAINS];
      reset_setup();
      clear_histograms(4'hF);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(300);

      // rst_smp_n alone in mid-traffic
      note("rst_smp_n alone in mid-traffic");
      traffic_start();
      wait_cycles(137);
      hist_uncertain = 1'b1;
      wait_cycles(20);
      #(0.61 * period_ns);
      fork
        assert_resets(1'b1, 1'b0, 45.0 * period_ns, 0.0);
        begin

          // Samples in bin 214 while the domain is in reset must not be counted
          wait_cycles(RESET_LATENCY + 2);
          for (int k = 0; k < CHAINS; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              set_pattern(k, lane, '{214});
            end
            pattern_index[k] = 0;
            pattern_limit[k] = 1000000;
          end
          set_stimulus(4'hF, STIM_PATTERN);
        end
      join
      wait_cycles(2);
      set_stimulus(4'hF, STIM_SPUR);
      hist_uncertain = 1'b0;
      wait_pclk(30);
      traffic_stop();
      scoreboard_report("before rst_smp_n");
      check_reset_values("rst_smp_n alone");
      for (int k = 0; k < CHAINS; k++) begin
        for (int bin = 0; bin < 48; bin++) begin
          check_histogram_bin(k, bin);
        end
        check_histogram_bin(k, 214);
      end

      // The first start after the reset, with no CHAIN_CONFIG write since it,
      // gives each chain one window of 1,024 although the chains held 7
      for (int k = 0; k < CHAINS; k++) begin
        results_before[k] = window_results[k];
      end
      run_and_check("after rst_smp_n alone", 1100);
      check_power_registers();
      for (int k = 0; k < CHAINS; k++) begin
        if (window_results[k] - results_before[k] != 1) begin
          fail($sformatf("chain %0d: %0d window results in the first start after rst_smp_n, one of 1,024 expected", k,
                         window_results[k] - results_before[k]));
        end
      end

      // First access after rst_smp_n
      note("first access after rst_smp_n");
      @(posedge pclk);
      #3.1;
      assert_resets(1'b1, 1'b0, 32.0 * period_ns, 0.0);
      first_access_after_reset(1'b1, "rst_smp_n");

      // Histogram readout as the first access after rst_smp_n
      note("histogram readout as the first access after rst_smp_n");
      run_and_check("before the readout reset", 120);
      for (int k = 0; k < CHAINS; k++) begin
        pick_exact_bins(k, kept_bin[k], asked_bin[k]);
        if (asked_bin[k] < 0) begin
          fail($sformatf("chain %0d has no two bins with exact and different counts", k));
          return;
        end
        check_histogram_bin(k, kept_bin[k]);
      end
      #(random.range(0, 7000) / 1000.0);
      assert_resets(1'b1, 1'b0, 32.0 * period_ns, 0.0);
      first_readout_after_reset(0, asked_bin[0], 1'b1, "rst_smp_n");
      for (int k = 0; k < CHAINS; k++) begin
        if (k > 0) check_histogram_bin(k, asked_bin[k]);
        check_histogram_bin(k, kept_bin[k], 1'b1);
      end

      // Minimum length from a random state
      note("minimum length from a random state");
      for (int i = 0; i < 2; i++) begin
        randomize_state();
        #(random.range(0, 7000) / 1000.0);
        assert_resets(1'b1, 1'b0, 32.0 * period_ns, 0.0);
        wait_pclk(LAST_ERROR_PCLK + 1);
        check_reset_values("rst_smp_n of 32 cycles");
        reset_setup();
        run_and_check("after a minimum rst_smp_n", 150);
      end

      // Each clk_smp cycle of a crossing transfer
      note("reset in each clk_smp cycle of a crossing transfer");
      crossing_sweep(1'b1, 1'b0);
      crossing_sweep(1'b1, 1'b1);
    endtask

    task test_reset_apb();
      logic [31:0] data;
      bit error;
      bit aborted;
      int kept_bin;
      int asked_bin;
      reset_setup();
      clear_histograms(4'hF);
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(200);

      // presetn alone in mid-traffic, with the clk_smp side running on
      note("presetn alone in mid-traffic");
      traffic_start();
      wait_cycles(151);
      #(0.43 * period_ns);
      assert_resets(1'b0, 1'b1, 0.0, 12.0 * PCLK_PERIOD);
      wait_pclk(40);
      traffic_stop();
      check_shadow_registers();
      read_check(REG_RUN, 32'hF);
      stop_chains(4'hF);
      scoreboard_report("across presetn alone");

      // Histogram readout met by presetn, which the clk_smp side finishes
      note("histogram readout met by presetn");
      pick_exact_bins(1, kept_bin, asked_bin);
      if (asked_bin < 0) fail("chain 1 has no two bins with exact and different counts");
      if (asked_bin >= 0) begin
        check_histogram_bin(1, kept_bin);
        fork
          apb_transfer(1'b0, hist_bin_address(1, asked_bin), 32'h0, data, error, aborted);
          begin
            wait (apb_psel === 1'b1);
            repeat (10) @(posedge clk_smp);
            #(0.43 * period_ns);
            assert_resets(1'b0, 1'b1, 0.0, 8.0 * PCLK_PERIOD);
          end
        join
        if (!aborted && error) fail("readout before presetn ended with apb_pslverr");
        if (!aborted && !error) judge_bin(1, asked_bin, data, 1'b0);
        first_readout_after_reset(1, asked_bin, 1'b0, "presetn");
        check_histogram_bin(1, kept_bin, 1'b1);
      end

      // Histogram contents survive presetn
      for (int k = 0; k < CHAINS; k++) begin
        check_histogram(k);
      end

      // First access after presetn
      note("first access after presetn");
      @(posedge pclk);
      #7.7;
      assert_resets(1'b0, 1'b1, 0.0, 8.0 * PCLK_PERIOD);
      first_access_after_reset(1'b0, "presetn");

      // Minimum length from a random state, after which registers keep their contents
      note("minimum length from a random state");
      randomize_state();
      #(random.range(0, 20000) / 1000.0);
      assert_resets(1'b0, 1'b1, 0.0, 8.0 * PCLK_PERIOD);
      first_access_after_reset(1'b0, "presetn of 8 cycles");
      check_shadow_registers();
      stop_chains(4'hF);

      // Each clk_smp cycle of a crossing transfer
      note("reset in each clk_smp cycle of a crossing transfer");
      crossing_sweep(1'b0, 1'b0);
      crossing_sweep(1'b0, 1'b1);
    endtask

    task test_reset_both();
      reset_setup();
      scoreboard_restart(4'hF, 0, 0);
      start_chains(4'hF);
      wait_cycles(200);

      // Both together in mid-traffic
      note("both resets in mid-traffic");
      traffic_start();
      wait_cycles(97);
      #(0.29 * period_ns);
      assert_resets(1'b1, 1'b1, 40.0 * period_ns, 15.0 * PCLK_PERIOD);
      wait_pclk(30);
      traffic_stop();
      scoreboard_report("before both resets");
      check_reset_values("both resets");
      first_access_after_reset(1'b1, "both resets");

      // Released in either order
      note("released in either order");
      fork
        assert_resets(1'b1, 1'b0, 60.0 * period_ns, 0.0);
        assert_resets(1'b0, 1'b1, 0.0, 10.0 * PCLK_PERIOD);
      join
      first_access_after_reset(1'b1, "presetn released first");
      fork
        assert_resets(1'b1, 1'b0, 33.0 * period_ns, 0.0);
        begin
          #(5.0 * period_ns);
          assert_resets(1'b0, 1'b1, 0.0, 20.0 * PCLK_PERIOD);
        end
      join
      first_access_after_reset(1'b0, "rst_smp_n released first");
      check_reset_values("both resets, rst_smp_n first");

      // Both at minimum length from a random state
      note("both at minimum length from a random state");
      for (int i = 0; i < 2; i++) begin
        randomize_state();
        #(random.range(0, 20000) / 1000.0);
        assert_resets(1'b1, 1'b1, 32.0 * period_ns, 8.0 * PCLK_PERIOD);
        first_access_after_reset(1'b1, "both resets at minimum length");
        check_reset_values("both resets at minimum length");
        reset_setup();
        run_and_check("after both minimum resets", 150);
      end

      // Scan capture mode
      note("reset in scan mode reaches the gain code through scan_clk");
      apb_write(REG_AGC_CODE, 32'd45);
      wait_cycles(20);
      if (agc_gain[0] !== 6'd45) fail($sformatf("agc0_gain %0d before the scan mode reset", agc_gain[0]));
      agc_check_on = 1'b0;
      checks_armed = 1'b0;
      scan_mode = 1'b1;
      repeat (2) @(posedge scan_clk);
      rst_smp_n = 1'b0;
      repeat (12) @(posedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (agc_gain[k] !== 6'd32) fail($sformatf("agc%0d_gain is %0d after a reset clocked by scan_clk", k, agc_gain[k]));
      end
      rst_smp_n = 1'b1;
      repeat (4) @(posedge scan_clk);
      scan_mode = 1'b0;
      wait_cycles(20);
    endtask

  endclass

  // MAIN SEQUENCE
  bench_sequence tests;

  // Background reads for the mid-traffic resets. A module process sets the
  // flags, because Verilator misses a wait on a variable written inside a
  // class task.
  initial begin : apb_traffic_process
    forever begin
      wait (traffic_on);
      traffic_running = 1'b1;
      tests.apb_traffic();
      traffic_running = 1'b0;
    end
  end

  initial begin
    random = new(seed * 32'h9E37_79B9 + 17);
    reference_bank = new();
    decision = new();
    load_reset_shadow();
    for (int k = 0; k < CHAINS; k++) begin
      adc_data[k] = '0;
      stimulus_mode[k] = STIM_ZERO;
      stimulus_random[k] = new(seed * 1000 + 77 * k + 5);
      case_armed[k] = 1'b0;
      case_start[k] = 0;
      scoreboard_on[k] = 1'b0;
      valid_may[k] = 1'b0;
      valid_must[k] = 1'b0;
      valid_may_until[k] = 0;
      valid_must_from[k] = 0;
      windows[k] = new();
      last_power[k] = 0;
      window_results[k] = 0;
      valid_words[k] = 0;
      run_previous[k] = 1'b0;
      maybe_running[k] = 1'b0;
      measure_valid[k] = 0;
      expected_checked[k] = 0;
      residual_sum[k] = 0.0;
      residual_count[k] = 0;
      residual_left[k] = 0;
      stimulus_armed[k] = 1'b0;
      armed_mode[k] = STIM_ZERO;
      marker_pending[k] = 1'b0;
      marker_edge[k] = -1;
      pattern_index[k] = 0;
      pattern_limit[k] = 0;
      chain_gain[k] = 32;
      chain_mu[k] = 4;
      chain_window_log2[k] = 10;
      pin_window_log2[k] = 10;
      pin_window_next[k] = 10;
      pin_window_edge[k] = 0;
      pin_window_timed[k] = 1'b0;
      forget_histogram_model(k);
      set_spur(k, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    end
    for (int h = 0; h < HARMONICS; h++) begin
      spur_frequency[h] = 0.0;
    end
    build_bin_samples();
    for (int s = 0; s < HISTORY; s++) begin
      code_history[s] = 6'd32;
      ring_window[s] = 64;
      for (int k = 0; k < CHAINS; k++) begin
        captured[k][s] = '0;
        ring_run[s][k] = 1'b0;
        ring_clip[s][k] = 1'b0;
        ring_strobe[s][k] = 1'b0;
        ring_power[s][k] = 0;
      end
    end
    #0;
    note($sformatf("test %s, clk_smp %0.3f ns, pclk phase %0.5f ns, seed %0d", test_name, period_ns, pclk_phase_ns, seed));

    tests = new();
    tests.power_on_reset();
    case (test_name)
      "workload": tests.test_workload();
      "lms": tests.test_lms();
      "agc": tests.test_agc();
      "gating": tests.test_gating();
      "histogram": tests.test_histogram();
      "apb": tests.test_apb();
      "reset_smp": tests.test_reset_smp();
      "reset_apb": tests.test_reset_apb();
      "reset_both": tests.test_reset_both();
      "nco": tests.test_nco();
      "freeze": tests.test_freeze();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
