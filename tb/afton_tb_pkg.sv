package afton_tb_pkg;

  import afton_pkg::*;

  // REGISTER MAP
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_RUN = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_REF_PERIOD = 13'h010;
  localparam logic [12:0] REG_NCO_STEP = 13'h014;          // plus 4 per harmonic
  localparam logic [12:0] REG_CHAIN_CONFIG = 13'h020;      // plus 4 per chain
  localparam logic [12:0] REG_CHAIN_POWER = 13'h030;       // plus 4 per chain
  localparam logic [12:0] REG_AGC_CODE = 13'h040;
  localparam logic [12:0] REG_AGC_LIMITS = 13'h044;
  localparam logic [12:0] REG_AGC_THRESHOLDS = 13'h048;
  localparam logic [12:0] REG_AGC_HOLDOFF = 13'h04C;
  localparam logic [12:0] REG_TABLE_ROW = 13'h060;
  localparam logic [12:0] REG_TABLE_DATA_LOW = 13'h064;
  localparam logic [12:0] REG_TABLE_DATA_HIGH = 13'h068;
  localparam logic [12:0] REG_TABLE_COMMAND = 13'h06C;
  localparam logic [12:0] REG_HIST_CLEAR = 13'h070;
  localparam logic [12:0] REG_HIST_BIN = 13'h1000;         // plus 0x400 per chain, 4 per bin

  // RESET VALUES
  localparam logic [3:0] ID_REVISION = 4'd0;               // metal revision, 1 in release 1.3
  localparam logic [3:0] ID_BASE_LAYOUT = 4'd2;            // 1 in releases 1.0 to 1.3
  localparam logic [31:0] ID_VALUE = {16'h4147, ID_REVISION, ID_BASE_LAYOUT, 8'(HARMONICS)};
  localparam logic [31:0] CHAIN_CONFIG_RESET = 32'h0000_A420;
  localparam logic [31:0] AGC_CODE_RESET = 32'd32;
  localparam logic [31:0] AGC_LIMITS_RESET = 32'h0000_3F00;
  localparam logic [31:0] AGC_THRESHOLDS_RESET = 32'h3FFF_0000;
  localparam logic [31:0] AGC_HOLDOFF_RESET = 32'd1024;
  localparam logic [31:0] AGC_FREEZE = 32'h8000_0000;      // AGC_HOLDOFF bit 31

  function automatic logic [12:0] nco_step_address(int harmonic);
    return REG_NCO_STEP + 13'(4 * harmonic);
  endfunction

  function automatic logic [12:0] chain_config_address(int chain);
    return REG_CHAIN_CONFIG + 13'(4 * chain);
  endfunction

  function automatic logic [12:0] chain_power_address(int chain);
    return REG_CHAIN_POWER + 13'(4 * chain);
  endfunction

  function automatic logic [12:0] hist_bin_address(int chain, int bin);
    return REG_HIST_BIN + 13'(1024 * chain) + 13'(4 * bin);
  endfunction

  function automatic logic [31:0] chain_config_word(int gain, int mu, int window_log2);
    return 32'((gain & 255) | ((mu & 7) << 8) | ((window_log2 & 15) << 12));
  endfunction

  // Writable bits of each read-write register, zero elsewhere
  function automatic logic [31:0] writable_mask(logic [12:0] address);
    logic [12:0] word;
    word = {address[12:2], 2'b00};
    if (word == REG_RUN) return 32'h0000_000F;
    if (word == REG_REF_PERIOD) return 32'h0000_00FF;
    for (int h = 0; h < HARMONICS; h++) begin
      if (word == nco_step_address(h)) return 32'h0000_FFFF;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (word == chain_config_address(k)) return 32'h0000_F7FF;
    end
    if (word == REG_AGC_CODE) return 32'h0000_003F;
    if (word == REG_AGC_LIMITS) return 32'h0000_3F3F;
    if (word == REG_AGC_THRESHOLDS) return 32'h3FFF_3FFF;
    if (word == REG_AGC_HOLDOFF) return 32'h8000_FFFF;
    if (word == REG_TABLE_ROW) return 32'h0000_03FF;
    if (word == REG_TABLE_DATA_LOW) return 32'hFFFF_FFFF;
    if (word == REG_TABLE_DATA_HIGH) return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic bit is_mapped(logic [12:0] address);
    logic [12:0] word;
    word = {address[12:2], 2'b00};
    if (word >= REG_HIST_BIN) return 1'b1;
    if (writable_mask(word) != 0) return 1'b1;
    if (word == REG_ID || word == REG_STATUS) return 1'b1;
    if (word == REG_TABLE_COMMAND || word == REG_HIST_CLEAR) return 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      if (word == chain_power_address(k)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ARITHMETIC
  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low = -(1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int round_shift(int value, int shift);
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  // SAMPLE FIELDS
  function automatic int adc_part(logic [ADC_WIDTH-1:0] word, int lane, bit quadrature);
    logic signed [5:0] part;
    part = quadrature ? word[12 * lane +: 6] : word[12 * lane + 6 +: 6];
    return int'(part);
  endfunction

  function automatic logic [11:0] lane_word(int in_phase, int quadrature);
    return {6'(in_phase), 6'(quadrature)};
  endfunction

  function automatic int baseband_part(logic [BASEBAND_WIDTH-1:0] word, int lane, bit quadrature);
    logic signed [7:0] part;
    part = quadrature ? word[16 * lane +: 8] : word[16 * lane + 8 +: 8];
    return int'(part);
  endfunction

  function automatic int sample_power(logic [ADC_WIDTH-1:0] word);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += adc_part(word, lane, 0) ** 2 + adc_part(word, lane, 1) ** 2;
    end
    return total;
  endfunction

  function automatic bit sample_clips(logic [ADC_WIDTH-1:0] word);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        if (adc_part(word, lane, part[0]) == 31 || adc_part(word, lane, part[0]) == -32) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int sample_bin(logic [ADC_WIDTH-1:0] word, int lane);
    int magnitude;
    magnitude = (adc_part(word, lane, 0) ** 2 + adc_part(word, lane, 1) ** 2) >>> 3;
    return magnitude > 255 ? 255 : magnitude;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // Own generator, so that a run repeats whatever seed the simulator's $urandom gets.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % int'(high - low + 1));
    endfunction

    // Sum of four uniform values, about unit variance
    function real normal();
      real total;
      total = 0.0;
      for (int i = 0; i < 4; i++) begin
        total += real'(next() % 65536) / 65536.0 - 0.5;
      end
      return total * 1.7320508;
    endfunction
  endclass

  // POWER WINDOW
  // One chain's window, with its exponent held from the window that a restart
  // or a gap in run opens. The held exponent has no reset.
  class power_window;
    int held = 10;                          // as it acts, 6 to 10
    int count;
    int sum;
    int last_power;
    bit previous_run;

    function new();
      reset();
    endfunction

    function void reset();
      count = 0;
      sum = 0;
      last_power = 0;
      previous_run = 1'b0;
    endfunction

    // One sample. next_pins is the exponent at the pins one edge after the
    // sample's capture. Returns 1 when the sample ends a window.
    function bit step(int power, bit run, bit restart, int next_pins);
      if (restart || !previous_run) held = next_pins < 6 ? 6 : next_pins > 10 ? 10 : next_pins;
      previous_run = run;
      if (!run || restart) begin
        count = 0;
        sum = 0;
      end
      if (!run) return 1'b0;
      sum += power;
      count++;
      if (count < (1 << held)) return 1'b0;
      last_power = sum >> held;
      count = 0;
      sum = 0;
      return 1'b1;
    endfunction
  endclass

  // REFERENCE BANK
  class reference_model;
    logic [ROW_WIDTH-1:0] rows [HARMONICS][256];
    bit known [HARMONICS][256];
    int period_rows;
    int step [HARMONICS];
    int cosine [256];
    int sine [256];

    function new();
      real angle;
      for (int t = 0; t < 256; t++) begin
        angle = 2.0 * 3.141592653589793 * real'(t) / 256.0;
        cosine[t] = int'($floor(127.0 * $cos(angle) + 0.5));
        sine[t] = int'($floor(127.0 * $sin(angle) + 0.5));
      end
      for (int h = 0; h < HARMONICS; h++) begin
        step[h] = 0;
        for (int r = 0; r < 256; r++) begin
          rows[h][r] = '0;
          known[h][r] = 1'b0;
        end
      end
      period_rows = 1;
    endfunction

    function logic [ROW_WIDTH-1:0] rotate(logic [ROW_WIDTH-1:0] row, int phase, int lane_step);
      logic [ROW_WIDTH-1:0] result;
      int theta;
      int ri;
      int rq;
      for (int lane = 0; lane < LANES; lane++) begin
        theta = ((phase + lane * lane_step) & 16'hFFFF) >> 8;
        ri = adc_part(row, lane, 0);
        rq = adc_part(row, lane, 1);
        result[12 * lane +: 12] = lane_word(saturate(round_shift(ri * cosine[theta] - rq * sine[theta], 7), 6),
                                            saturate(round_shift(ri * sine[theta] + rq * cosine[theta], 7), 6));
      end
      return result;
    endfunction

    // Broadcast word for counter time t, counted from the point where row and phase were zero
    function logic [BROADCAST_WIDTH-1:0] word(longint t);
      logic [BROADCAST_WIDTH-1:0] result;
      longint phase;
      int row;
      if (t < 0) t = 0;
      row = int'(t % longint'(period_rows));
      for (int h = 0; h < HARMONICS; h++) begin
        phase = (4 * longint'(step[h]) * t) & 64'hFFFF;
        result[ROW_WIDTH * h +: ROW_WIDTH] = rotate(rows[h][row], int'(phase), step[h]);
      end
      return result;
    endfunction
  endclass

  // CANCELLER, LMS AND GAIN OF ONE CHAIN
  class canceller_model;
    int accumulator_i [HARMONICS];
    int accumulator_q [HARMONICS];
    int correlation_i [8][HARMONICS];
    int correlation_q [8][HARMONICS];
    bit correlation_run [8];
    int unsigned index;
    int gain;
    int mu;
    int gain_other;                                // gain that may already or still apply
    bit gain_either;
    logic [BASEBAND_WIDTH-1:0] other_output;
    int weight_limits;                             // updates clamped to the accumulator range
    int output_limits;                             // output parts clamped to 8 bits

    function new(int gain_value, int mu_value);
      gain = gain_value;
      mu = mu_value;
      gain_other = gain_value;
      gain_either = 1'b0;
      weight_limits = 0;
      output_limits = 0;
      reset();
    endfunction

    function void reset();
      for (int h = 0; h < HARMONICS; h++) begin
        accumulator_i[h] = 0;
        accumulator_q[h] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        correlation_run[s] = 1'b0;
      end
      index = 0;
    endfunction

    function int weight_i(int harmonic);
      return accumulator_i[harmonic] >>> WEIGHT_EXTENSION;
    endfunction

    function int weight_q(int harmonic);
      return accumulator_q[harmonic] >>> WEIGHT_EXTENSION;
    endfunction

    // bb_data word for one sample at the chain pins
    function logic [BASEBAND_WIDTH-1:0] step(logic [ADC_WIDTH-1:0] sample, logic [BROADCAST_WIDTH-1:0] broadcast, bit run);
      logic [BASEBAND_WIDTH-1:0] output_word;
      int slot;
      int old_slot;
      int wi [HARMONICS];
      int wq [HARMONICS];
      int xi;
      int xq;
      int ri;
      int rq;
      int estimate_i;
      int estimate_q;
      int error_i;
      int error_q;
      int sign_i;
      int sign_q;
      int sum_i [HARMONICS];
      int sum_q [HARMONICS];
      int total;
      int scaled;

      slot = int'(index & 7);
      old_slot = int'((index + 3) & 7);

      // Update from the sample five captures back
      if (correlation_run[old_slot]) begin
        for (int h = 0; h < HARMONICS; h++) begin
          total = accumulator_i[h] + correlation_i[old_slot][h] * (1 << (WEIGHT_EXTENSION - mu));
          accumulator_i[h] = saturate(total, 23);
          if (accumulator_i[h] != total) weight_limits++;
          total = accumulator_q[h] + correlation_q[old_slot][h] * (1 << (WEIGHT_EXTENSION - mu));
          accumulator_q[h] = saturate(total, 23);
          if (accumulator_q[h] != total) weight_limits++;
        end
      end

      // A sample taken while stopped updates nothing and its output is not used
      if (!run) begin
        correlation_run[slot] = 1'b0;
        index++;
        return '0;
      end

      for (int h = 0; h < HARMONICS; h++) begin
        wi[h] = weight_i(h);
        wq[h] = weight_q(h);
        sum_i[h] = 0;
        sum_q[h] = 0;
      end

      // Estimate, error and output per lane
      for (int lane = 0; lane < LANES; lane++) begin
        xi = adc_part(sample, lane, 0);
        xq = adc_part(sample, lane, 1);
        estimate_i = 0;
        estimate_q = 0;
        for (int h = 0; h < HARMONICS; h++) begin
          ri = adc_part(broadcast[ROW_WIDTH * h +: ROW_WIDTH], lane, 0);
          rq = adc_part(broadcast[ROW_WIDTH * h +: ROW_WIDTH], lane, 1);
          estimate_i += wi[h] * ri - wq[h] * rq;
          estimate_q += wi[h] * rq + wq[h] * ri;
        end
        error_i = saturate(round_shift(xi * 4096 - estimate_i, 9), ERROR_WIDTH);
        error_q = saturate(round_shift(xq * 4096 - estimate_q, 9), ERROR_WIDTH);
        scaled = round_shift(error_i * gain, 8);
        output_word[16 * lane + 8 +: 8] = 8'(saturate(scaled, OUTPUT_WIDTH));
        if (saturate(scaled, OUTPUT_WIDTH) != scaled) output_limits++;
        scaled = round_shift(error_q * gain, 8);
        output_word[16 * lane +: 8] = 8'(saturate(scaled, OUTPUT_WIDTH));
        if (saturate(scaled, OUTPUT_WIDTH) != scaled) output_limits++;
        other_output[16 * lane + 8 +: 8] = 8'(saturate(round_shift(error_i * gain_other, 8), OUTPUT_WIDTH));
        other_output[16 * lane +: 8] = 8'(saturate(round_shift(error_q * gain_other, 8), OUTPUT_WIDTH));

        // Sign-data correlation against the conjugate reference
        for (int h = 0; h < HARMONICS; h++) begin
          ri = adc_part(broadcast[ROW_WIDTH * h +: ROW_WIDTH], lane, 0);
          rq = adc_part(broadcast[ROW_WIDTH * h +: ROW_WIDTH], lane, 1);
          sign_i = ri >= 0 ? 1 : -1;
          sign_q = rq <= 0 ? 1 : -1;
          sum_i[h] += error_i * sign_i - error_q * sign_q;
          sum_q[h] += error_i * sign_q + error_q * sign_i;
        end
      end

      for (int h = 0; h < HARMONICS; h++) begin
        correlation_i[slot][h] = sum_i[h];
        correlation_q[slot][h] = sum_q[h];
      end
      correlation_run[slot] = 1'b1;
      index++;
      return output_word;
    endfunction
  endclass

  // One guess of the reference alignment, with a canceller model per chain
  class alignment_candidate;
    longint offset;
    canceller_model chain [CHAINS];
    bit alive;

    function new(longint offset_value);
      offset = offset_value;
      alive = 1'b1;
      for (int k = 0; k < CHAINS; k++) begin
        chain[k] = new(32, 4);
      end
    endfunction
  endclass

  // COMMON GAIN DECISION
  // Judges each observed code change. Within a few cycles of a window edge,
  // and after a step clamped at a limit, either outcome is accepted, because
  // the exact boundary and the hold-off load are not visible at the pins.
  // The same holds while a FREEZE write is in flight, unless the run knows
  // the edge at which FREEZE loads (freeze_at).
  class gain_decision_checker;
    int holdoff;
    int low_threshold;
    int high_threshold;
    int code_low;
    int code_high;
    int counter;
    int uncertain;
    longint last_possible_busy;
    longint last_certain_busy;
    int margin;
    int pending_code;
    int steps_down;
    int steps_up;
    longint last_step;
    bit frozen;
    int freeze_pending;                            // value of a FREEZE write in flight, or -1
    bit freeze_timed;                              // the next FREEZE write is scheduled by freeze_at
    longint freeze_sample;                         // sample whose decision cycle ends with the load
    bit freeze_value;
    int steps_dropped;
    string reason;

    function new();
      margin = 4;
      set_holdoff(int'(AGC_HOLDOFF_RESET));
      low_threshold = 0;
      high_threshold = 16'h3FFF;
      code_low = 0;
      code_high = 63;
      reset();
    endfunction

    function void reset();
      counter = 0;
      uncertain = 0;
      last_possible_busy = -1000000;
      last_certain_busy = -1000000;
      pending_code = -1;
      last_step = -1000000;
      frozen = 1'b0;
      freeze_pending = -1;
      freeze_timed = 1'b0;
      freeze_sample = -1;
    endfunction

    // FREEZE WRITES
    function void freeze_posted(bit value);
      if (freeze_timed || (value == frozen && freeze_sample < 0)) return;
      freeze_pending = value;
    endfunction

    function void freeze_written(bit value);
      if (freeze_sample < 0) frozen = value;
      freeze_pending = -1;
    endfunction

    function void freeze_at(longint n, bit value);
      freeze_sample = n;
      freeze_value = value;
      freeze_timed = 1'b0;
      freeze_pending = -1;
    endfunction

    function void set_holdoff(int value);
      holdoff = value < 16 ? 16 : value;
    endfunction

    function int clamp(int code);
      if (code < code_low) return code_low;
      if (code > code_high) return code_high;
      return code;
    endfunction

    // Returns 1 when the change from code_before to code_after is allowed at sample n
    function bit check(longint n, bit run [CHAINS], bit clip [CHAINS], bit strobe [CHAINS],
                       int power [CHAINS], int window_length, int code_before, int code_after);
      bit ok;
      ok = judge(n, run, clip, strobe, power, window_length, code_before, code_after);
      if (freeze_sample == n) begin
        frozen = freeze_value;
        freeze_sample = -1;
      end
      return ok;
    endfunction

    function bit judge(longint n, bit run [CHAINS], bit clip [CHAINS], bit strobe [CHAINS],
                       int power [CHAINS], int window_length, int code_before, int code_after);
      bit any_run;
      bit any_clip;
      bit all_strobe;
      bit any_strobe;
      bit counter_zero;
      bit definite;
      int direction;
      int largest;
      int delta;
      int target;
      longint window_start;
      bit ok;
      bit freeze_unsure;
      bit dropped;

      delta = code_after - code_before;
      any_run = 1'b0;
      any_clip = 1'b0;
      all_strobe = 1'b1;
      any_strobe = 1'b0;
      largest = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (run[k]) begin
          any_run = 1'b1;
          any_clip |= clip[k];
          all_strobe &= strobe[k];
          any_strobe |= strobe[k];
          if (power[k] > largest) largest = power[k];
        end
      end

      // No chain running
      if (!any_run) begin
        if (delta == 0) return 1'b1;
        if (pending_code >= 0 && code_after == pending_code) begin
          pending_code = -1;
          return 1'b1;
        end
        reason = $sformatf("code moved %0d -> %0d while no chain runs", code_before, code_after);
        return 1'b0;
      end

      // What the rules allow at this sample
      direction = 0;
      definite = 1'b1;
      if (any_clip) begin
        direction = -1;
      end else if (any_strobe && all_strobe) begin
        window_start = n - window_length + 1;
        if (largest > high_threshold) direction = -1;
        else if (largest < low_threshold) direction = 1;
        if (last_certain_busy >= window_start + margin) direction = 0;
        else if (last_possible_busy >= window_start - margin) definite = 1'b0;
      end

      // FREEZE blocks the decision, and a step decided in the cycle that ends
      // with the load is dropped
      freeze_unsure = freeze_pending >= 0 && freeze_sample < 0;
      dropped = !frozen && freeze_sample == n && freeze_value;
      if (frozen && !freeze_unsure) direction = 0;
      if (freeze_unsure) definite = 1'b0;

      // The clamp applies only at a step, so a code left outside the limits holds
      target = dropped || direction == 0 ? code_before : clamp(code_before + direction);
      counter_zero = counter == 0 && uncertain == 0;

      ok = 1'b1;
      if (counter != 0 && uncertain == 0) begin
        if (delta != 0) begin
          ok = 1'b0;
          reason = $sformatf("code moved %0d -> %0d during hold-off (%0d of %0d left)", code_before, code_after, counter, holdoff);
        end
      end else if (counter_zero && definite) begin
        if (code_after != target) begin
          ok = 1'b0;
          reason = $sformatf("code %0d -> %0d, expected %0d (clip %0b, window result %0b, largest power %0d, thresholds %0d..%0d)",
                             code_before, code_after, target, any_clip, any_strobe && all_strobe, largest, low_threshold, high_threshold);
        end
      end else begin
        if (code_after != target && delta != 0) begin
          ok = 1'b0;
          reason = $sformatf("code %0d -> %0d, only %0d or no change allowed (clip %0b, largest power %0d)",
                             code_before, code_after, target, any_clip, largest);
        end
      end

      // Hold-off state after this sample
      if (delta != 0) begin
        counter = holdoff;
        uncertain = 0;
        last_certain_busy = n;
        last_possible_busy = n;
        last_step = n;
        if (delta < 0) steps_down++;
        else steps_up++;
      end else if (dropped && counter_zero && definite && direction != 0) begin
        counter = holdoff;
        last_certain_busy = n;
        last_possible_busy = n;
        steps_dropped++;
      end else if (freeze_unsure && !frozen && direction != 0 && (counter_zero || uncertain > 0)) begin
        // Dropped or never decided: the hold-off may have loaded
        counter = holdoff;
        uncertain = holdoff + 1;
        last_possible_busy = n;
      end else if (counter_zero && definite && direction != 0) begin
        // Step clamped at a limit: it may or may not load the hold-off
        counter = holdoff;
        uncertain = holdoff + 1;
        last_possible_busy = n;
      end else if (direction != 0 && target == code_before && (counter_zero || uncertain > 0)) begin
        uncertain = holdoff + 1;
        last_possible_busy = n;
      end else if (counter != 0) begin
        counter--;
        if (uncertain == 0) last_certain_busy = n;
        last_possible_busy = n;
      end
      if (uncertain > 0) begin
        uncertain--;
        last_possible_busy = n;
      end
      return ok;
    endfunction
  endclass

endpackage
