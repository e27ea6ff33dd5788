// Common VGA code from the power results and clip flags of the running chains.
module afton_gain_decision
  import afton_pkg::*;
(
  input  logic                                  clock,   // free-running clk_smp
  input  logic                                  reset_n,

  // LINK, EDGE 5
  input  logic [CHAINS-1:0][POWER_WIDTH-1:0]    power,
  input  logic [CHAINS-1:0]                     power_strobe,
  input  logic [CHAINS-1:0]                     clip,
  input  logic [CHAINS-1:0]                     running,
  input  logic                                  restart,  // window_restart one stage before the band

  // SETTINGS
  input  logic [POWER_WIDTH-1:0]                threshold_low,
  input  logic [POWER_WIDTH-1:0]                threshold_high,
  input  logic [CODE_WIDTH-1:0]                 limit_low,
  input  logic [CODE_WIDTH-1:0]                 limit_high,
  input  logic [15:0]                           holdoff,
  input  logic                                  freeze,   // AGC_HOLDOFF.FREEZE
  input  logic                                  code_write,
  input  logic [CODE_WIDTH-1:0]                 code_write_value,

  output logic [CODE_WIDTH-1:0]                 code      // edge 7
);

  localparam logic [15:0] HOLDOFF_MINIMUM = 16'd16;

  logic [5:0]              restart_delay;     // band stage and chain edges 1 to 5
  logic [15:0]             holdoff_count;
  logic                    holding;           // holdoff_count is not zero
  logic                    spoiled;           // the current window overlapped a step or a hold-off
  logic                    step_down;         // edge 6
  logic                    step_up;

  logic                    any_running;
  logic                    window_start;
  logic                    result;
  logic                    clip_seen;
  logic                    above;
  logic                    below;
  logic                    step_down_next;
  logic                    step_up_next;
  (* keep *) logic         step_down_free;    // decision without the freeze
  (* keep *) logic         step_up_free;
  logic [CHAINS-1:0]       result_valid;
  logic [CHAINS-1:0]       above_chain;
  logic [CHAINS-1:0]       below_chain;
  logic [15:0]             holdoff_load;

  // RESTART ALIGNED TO THE LINK
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restart_delay <= '0;
    end else begin
      restart_delay <= {restart_delay[4:0], restart};
    end
  end

  assign window_start = restart_delay[5];

  // INPUTS OF THE RUNNING CHAINS
  // The largest result is above high exactly when one result is, and below low
  // exactly when all are, so no maximum is formed.
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      above_chain[k] = result_valid[k] & (power[k] > threshold_high);
      below_chain[k] = ~running[k] | (power[k] < threshold_low);
    end
  end

  assign result_valid = power_strobe & running;
  assign any_running = |running;
  assign result = any_running & (result_valid == running);
  assign clip_seen = |(clip & running);
  assign above = |above_chain;
  assign below = &below_chain;

  // DECISION
  // The decision without the freeze keeps nets of its own, so that the layout
  // ECO reuses the released logic in front of them and masks only their
  // outputs. While frozen no step is decided, so the hold-off counter is not
  // loaded and runs down, and a window is spoiled only by a running hold-off.
  assign step_down_free = any_running & ~holding & (clip_seen | (result & ~spoiled & above));
  assign step_up_free = any_running & ~holding & ~clip_seen & result & ~spoiled & ~above & below;
  assign step_down_next = step_down_free & ~freeze;
  assign step_up_next = step_up_free & ~freeze;
  assign holdoff_load = (holdoff < HOLDOFF_MINIMUM) ? HOLDOFF_MINIMUM : holdoff;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step_down <= 1'b0;
      step_up <= 1'b0;
      holdoff_count <= '0;
      holding <= 1'b0;
      spoiled <= 1'b0;
    end else begin
      step_down <= step_down_next;
      step_up <= step_up_next;

      // The zero flag is kept in a register of its own to keep the 16-bit
      // compare out of the step decision.
      if (any_running) begin
        if (step_down_next || step_up_next) begin
          holdoff_count <= holdoff_load;
          holding <= 1'b1;
        end else if (holding) begin
          holdoff_count <= holdoff_count - 1'b1;
          holding <= (holdoff_count != 16'd1);
        end
      end

      // A result closes the current window, and the next one starts clean.
      if (any_running) begin
        if (result) begin
          spoiled <= 1'b0;
        end else begin
          spoiled <= (spoiled & ~window_start) | holding | step_down_next | step_up_next;
        end
      end
    end
  end

  // CODE
  // A step decided in the cycle before the freeze register loads is dropped,
  // so the code cannot change in any cycle in which freeze is high.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      code <= CODE_WIDTH'(32);
    end else if (code_write) begin
      code <= code_write_value;
    end else if (freeze) begin
      code <= code;
    end else if (step_down) begin
      if (code == 0 || code - 1'b1 < limit_low) begin
        code <= limit_low;
      end else if (code - 1'b1 > limit_high) begin
        code <= limit_high;
      end else begin
        code <= code - 1'b1;
      end
    end else if (step_up) begin
      if (code == '1 || code + 1'b1 > limit_high) begin
        code <= limit_high;
      end else if (code + 1'b1 < limit_low) begin
        code <= limit_low;
      end else begin
        code <= code + 1'b1;
      end
    end
  end

endmodule
