// Four-antenna AGC and spur canceller with a shared reference bank.
module afton_agc
  import afton_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      clk_smp,
  input  logic                      pclk,
  input  logic                      scan_clk,
  input  logic                      rst_smp_n,
  input  logic                      presetn,

  // SCAN
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [9:0]                scan_in,
  output logic [9:0]                scan_out,

  // ADC AND VGA
  input  logic [ADC_WIDTH-1:0]      adc0_data,
  input  logic [ADC_WIDTH-1:0]      adc1_data,
  input  logic [ADC_WIDTH-1:0]      adc2_data,
  input  logic [ADC_WIDTH-1:0]      adc3_data,
  output logic [CODE_WIDTH-1:0]     agc0_gain,
  output logic [CODE_WIDTH-1:0]     agc1_gain,
  output logic [CODE_WIDTH-1:0]     agc2_gain,
  output logic [CODE_WIDTH-1:0]     agc3_gain,

  // BASEBAND
  output logic [BASEBAND_WIDTH-1:0] bb0_data,
  output logic [BASEBAND_WIDTH-1:0] bb1_data,
  output logic [BASEBAND_WIDTH-1:0] bb2_data,
  output logic [BASEBAND_WIDTH-1:0] bb3_data,
  output logic                      bb0_valid,
  output logic                      bb1_valid,
  output logic                      bb2_valid,
  output logic                      bb3_valid,

  // APB3
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [12:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  // CLOCKS AND RESETS
  logic                                   clk_smp_root;
  logic                                   pclk_root;
  logic                                   clk_reference;
  logic                                   smp_reset_sync_n;
  logic                                   apb_reset_sync_n;
  logic                                   smp_reset_n;
  logic                                   apb_reset_n;
  logic                                   smp_reset_state;
  logic                                   apb_pready_register;

  // CROSSING
  logic                                   request;
  logic [12:2]                            request_address;
  logic                                   request_write;
  logic [31:0]                            request_write_data;
  logic                                   acknowledge;
  logic [31:0]                            response_data;
  logic                                   response_error;

  // REGISTER ACCESS
  logic                                   access_start;
  logic [12:2]                            access_address;
  logic                                   access_write;
  logic [31:0]                            access_write_data;
  logic                                   access_done;
  logic [31:0]                            access_read_data;
  logic                                   access_error;

  // RUN CONTROL AND GATES
  logic [CHAINS-1:0]                      run_request;
  logic [CHAINS-1:0]                      sequencer_idle;
  logic [CHAINS-1:0]                      sequencer_run;
  logic [CHAINS-1:0]                      sequencer_start;
  logic [CHAINS-1:0]                      sequencer_open_next;
  logic [CHAINS-1:0]                      canceller_enable;
  logic [CHAINS-1:0]                      histogram_enable;
  logic                                   reference_enable;
  logic                                   window_restart;
  logic [CHAINS-1:0]                      clk_canceller;
  logic [CHAINS-1:0]                      clk_histogram;

  // CONFIGURATION
  logic [CHAINS-1:0][GAIN_WIDTH-1:0]      gain;
  logic [CHAINS-1:0][MU_WIDTH-1:0]        mu;
  logic [CHAINS-1:0][3:0]                 window_log2;
  logic [POWER_WIDTH-1:0]                 threshold_low;
  logic [POWER_WIDTH-1:0]                 threshold_high;
  logic [CODE_WIDTH-1:0]                  limit_low;
  logic [CODE_WIDTH-1:0]                  limit_high;
  logic [15:0]                            holdoff;
  logic                                   freeze;
  logic                                   code_write;
  logic [CODE_WIDTH-1:0]                  code_write_value;
  logic [CODE_WIDTH-1:0]                  code;
  logic [7:0]                             ref_period;
  logic [HARMONICS-1:0][15:0]             nco_step;

  // TABLES AND HISTOGRAMS
  logic                                   table_busy;
  logic [7:0]                             table_row;
  logic [1:0]                             table_harmonic;
  logic                                   table_write;
  logic [ROW_WIDTH-1:0]                   table_write_data;
  logic [HARMONICS-1:0][ROW_WIDTH-1:0]    table_read_data;
  logic [BROADCAST_WIDTH-1:0]             broadcast;
  logic [CHAINS-1:0]                      hist_access;
  logic [BIN_WIDTH-1:0]                   hist_address;
  logic [CHAINS-1:0]                      hist_clear;
  logic [CHAINS-1:0]                      hist_read;

  // BAND, TOWARDS THE CHAINS
  logic [CHAINS-1:0]                      chain_reset_n;
  logic [CHAINS-1:0]                      chain_run;
  logic [CHAINS-1:0]                      chain_window_restart;
  logic [CHAINS-1:0][GAIN_WIDTH-1:0]      chain_gain;
  logic [CHAINS-1:0][MU_WIDTH-1:0]        chain_mu;
  logic [CHAINS-1:0][3:0]                 chain_window_log2;
  logic [CHAINS-1:0][BIN_WIDTH-1:0]       chain_hist_address;
  logic [CHAINS-1:0]                      chain_hist_clear;
  logic [CHAINS-1:0]                      chain_hist_read;
  logic [CHAINS-1:0][CODE_WIDTH-1:0]      agc_gain;

  // CHAIN OUTPUTS AND LINK REGISTERS
  logic [CHAINS-1:0][POWER_WIDTH-1:0]     chain_power;
  logic [CHAINS-1:0]                      chain_power_strobe;
  logic [CHAINS-1:0]                      chain_clip;
  logic [CHAINS-1:0][SUM_WIDTH-1:0]       chain_hist_count;
  logic [CHAINS-1:0]                      chain_hist_saturated;
  logic [CHAINS-1:0][POWER_WIDTH-1:0]     power;
  logic [CHAINS-1:0]                      power_strobe;
  logic [CHAINS-1:0]                      clip;
  logic [CHAINS-1:0]                      running;
  logic [CHAINS-1:0][SUM_WIDTH-1:0]       hist_count;
  logic [CHAINS-1:0]                      hist_saturated;

  // CLOCK ROOTS
  afton_clock_mux u_clk_smp_mux (
    .functional_clock(clk_smp),
    .scan_clock      (scan_clk),
    .scan_mode       (scan_mode),
    .clock           (clk_smp_root)
  );

  afton_clock_mux u_pclk_mux (
    .functional_clock(pclk),
    .scan_clock      (scan_clk),
    .scan_mode       (scan_mode),
    .clock           (pclk_root)
  );

  // RESET SYNCHRONIZERS
  afton_reset_synchronizer u_smp_reset_sync (
    .clock      (clk_smp_root),
    .reset_in_n (rst_smp_n),
    .reset_out_n(smp_reset_sync_n)
  );

  afton_reset_synchronizer u_apb_reset_sync (
    .clock      (pclk_root),
    .reset_in_n (presetn),
    .reset_out_n(apb_reset_sync_n)
  );

  // RESET DISTRIBUTION
  // Kept apart from the equal chain reset registers in the band.
  (* keep *)
  always_ff @(posedge clk_smp_root) begin
    smp_reset_n <= smp_reset_sync_n;
    smp_reset_state <= ~smp_reset_n;
  end

  always_ff @(posedge pclk_root) begin
    apb_reset_n <= apb_reset_sync_n;
  end

  // APB SLAVE AND CROSSING
  afton_apb_slave u_apb_slave (
    .clock             (pclk_root),
    .reset_n           (apb_reset_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr[12:2]),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready_register),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_write_data(request_write_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .smp_reset_state   (smp_reset_state)
  );

  // The pin forces pready low at once, because the synchronous reset reaches
  // the pready register only three pclk edges after presetn falls.
  assign apb_pready = apb_pready_register & presetn;

  afton_access_port u_access_port (
    .clock             (clk_smp_root),
    .reset_n           (smp_reset_n),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_write_data(request_write_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .access_start      (access_start),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // REGISTER BLOCK
  afton_register_block u_register_block (
    .clock            (clk_smp_root),
    .reset_n          (smp_reset_n),
    .access_start     (access_start),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .run_request      (run_request),
    .sequencer_idle   (sequencer_idle),
    .run_at_pins      (chain_run),
    .canceller_open   (canceller_enable),
    .histogram_open   (histogram_enable),
    .reference_open   (reference_enable),
    .chain_gain       (gain),
    .chain_mu         (mu),
    .chain_window_log2(window_log2),
    .chain_power      (power),
    .threshold_low    (threshold_low),
    .threshold_high   (threshold_high),
    .limit_low        (limit_low),
    .limit_high       (limit_high),
    .holdoff          (holdoff),
    .freeze           (freeze),
    .code_write       (code_write),
    .code_write_value (code_write_value),
    .code             (code),
    .ref_period       (ref_period),
    .nco_step         (nco_step),
    .table_busy       (table_busy),
    .table_row        (table_row),
    .table_harmonic   (table_harmonic),
    .table_write      (table_write),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .hist_access      (hist_access),
    .hist_address     (hist_address),
    .hist_clear       (hist_clear),
    .hist_read        (hist_read),
    .hist_count       (hist_count),
    .hist_saturated   (hist_saturated)
  );

  // GATE SEQUENCERS
  // Each sequencer stands at its chain's tap and registers its own reset copy, in step with the center's, which
  // would otherwise have to reach both ends of the die.
  for (genvar k = 0; k < CHAINS; k++) begin : g_sequencer
    logic sequencer_reset_n;

    (* keep *)
    always_ff @(posedge clk_smp_root) begin
      sequencer_reset_n <= smp_reset_sync_n;
    end

    afton_gate_sequencer u_sequencer (
      .clock           (clk_smp_root),
      .reset_n         (sequencer_reset_n),
      .run_request     (run_request[k]),
      .histogram_access(hist_access[k]),
      .canceller_enable(canceller_enable[k]),
      .histogram_enable(histogram_enable[k]),
      .run             (sequencer_run[k]),
      .start           (sequencer_start[k]),
      .open_next       (sequencer_open_next[k]),
      .idle            (sequencer_idle[k])
    );
  end

  // REFERENCE GATE ENABLE AND WINDOW RESTART
  // The reference enable rises with the enables of a starting chain, so the
  // refill is counted from the same edge for the tables and the chain.
  always_ff @(posedge clk_smp_root) begin
    if (!smp_reset_n) begin
      reference_enable <= 1'b1;
      window_restart <= 1'b0;
    end else begin
      reference_enable <= (|sequencer_open_next) | table_busy;
      window_restart <= |sequencer_start;
    end
  end

  // REGIONAL GATES
  afton_clock_gate u_gate_canceller0 (
    .clock      (clk_smp_root),
    .enable     (canceller_enable[0]),
    .test_enable(scan_en),
    .gated_clock(clk_canceller[0])
  );

  afton_clock_gate u_gate_canceller1 (
    .clock      (clk_smp_root),
    .enable     (canceller_enable[1]),
    .test_enable(scan_en),
    .gated_clock(clk_canceller[1])
  );

  afton_clock_gate u_gate_canceller2 (
    .clock      (clk_smp_root),
    .enable     (canceller_enable[2]),
    .test_enable(scan_en),
    .gated_clock(clk_canceller[2])
  );

  afton_clock_gate u_gate_canceller3 (
    .clock      (clk_smp_root),
    .enable     (canceller_enable[3]),
    .test_enable(scan_en),
    .gated_clock(clk_canceller[3])
  );

  afton_clock_gate u_gate_histogram0 (
    .clock      (clk_smp_root),
    .enable     (histogram_enable[0]),
    .test_enable(scan_en),
    .gated_clock(clk_histogram[0])
  );

  afton_clock_gate u_gate_histogram1 (
    .clock      (clk_smp_root),
    .enable     (histogram_enable[1]),
    .test_enable(scan_en),
    .gated_clock(clk_histogram[1])
  );

  afton_clock_gate u_gate_histogram2 (
    .clock      (clk_smp_root),
    .enable     (histogram_enable[2]),
    .test_enable(scan_en),
    .gated_clock(clk_histogram[2])
  );

  afton_clock_gate u_gate_histogram3 (
    .clock      (clk_smp_root),
    .enable     (histogram_enable[3]),
    .test_enable(scan_en),
    .gated_clock(clk_histogram[3])
  );

  afton_clock_gate u_gate_reference (
    .clock      (clk_smp_root),
    .enable     (reference_enable),
    .test_enable(scan_en),
    .gated_clock(clk_reference)
  );

  // REFERENCE BANK
  afton_reference_bank u_reference_bank (
    .clock           (clk_smp_root),
    .reference_clock (clk_reference),
    .reset_n         (smp_reset_n),
    .period          (ref_period),
    .step            (nco_step),
    .table_busy      (table_busy),
    .table_row       (table_row),
    .table_harmonic  (table_harmonic),
    .table_write     (table_write),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data),
    .broadcast       (broadcast)
  );

  // GAIN DECISION
  afton_gain_decision u_gain_decision (
    .clock           (clk_smp_root),
    .reset_n         (smp_reset_n),
    .power           (power),
    .power_strobe    (power_strobe),
    .clip            (clip),
    .running         (running),
    .restart         (window_restart),
    .threshold_low   (threshold_low),
    .threshold_high  (threshold_high),
    .limit_low       (limit_low),
    .limit_high      (limit_high),
    .holdoff         (holdoff),
    .freeze          (freeze),
    .code_write      (code_write),
    .code_write_value(code_write_value),
    .code            (code)
  );

  // BAND REGISTERS
  for (genvar k = 0; k < CHAINS; k++) begin : g_band
    afton_chain_band u_band (
      .clock               (clk_smp_root),
      .reset_sync_n        (smp_reset_sync_n),
      .run                 (sequencer_run[k]),
      .window_restart      (window_restart),
      .gain                (gain[k]),
      .mu                  (mu[k]),
      .window_log2         (window_log2[k]),
      .hist_address        (hist_address),
      .hist_clear          (hist_clear[k]),
      .hist_read           (hist_read[k]),
      .code                (code),
      .chain_reset_n       (chain_reset_n[k]),
      .chain_run           (chain_run[k]),
      .chain_window_restart(chain_window_restart[k]),
      .chain_gain          (chain_gain[k]),
      .chain_mu            (chain_mu[k]),
      .chain_window_log2   (chain_window_log2[k]),
      .chain_hist_address  (chain_hist_address[k]),
      .chain_hist_clear    (chain_hist_clear[k]),
      .chain_hist_read     (chain_hist_read[k]),
      .agc_gain            (agc_gain[k]),
      .chain_power         (chain_power[k]),
      .chain_power_strobe  (chain_power_strobe[k]),
      .chain_clip          (chain_clip[k]),
      .chain_hist_count    (chain_hist_count[k]),
      .chain_hist_saturated(chain_hist_saturated[k]),
      .power               (power[k]),
      .power_strobe        (power_strobe[k]),
      .clip                (clip[k]),
      .running             (running[k]),
      .hist_count          (hist_count[k]),
      .hist_saturated      (hist_saturated[k])
    );
  end

  assign agc0_gain = agc_gain[0];
  assign agc1_gain = agc_gain[1];
  assign agc2_gain = agc_gain[2];
  assign agc3_gain = agc_gain[3];

  // CHAINS
  afton_chain u_chain0 (
    .clk_canceller (clk_canceller[0]),
    .clk_histogram (clk_histogram[0]),
    .rst_n         (chain_reset_n[0]),
    .run           (chain_run[0]),
    .window_restart(chain_window_restart[0]),
    .gain          (chain_gain[0]),
    .mu            (chain_mu[0]),
    .window_log2   (chain_window_log2[0]),
    .reference     (broadcast),
    .adc_data      (adc0_data),
    .bb_data       (bb0_data),
    .bb_valid      (bb0_valid),
    .power         (chain_power[0]),
    .power_strobe  (chain_power_strobe[0]),
    .clip          (chain_clip[0]),
    .hist_address  (chain_hist_address[0]),
    .hist_clear    (chain_hist_clear[0]),
    .hist_read     (chain_hist_read[0]),
    .hist_count    (chain_hist_count[0]),
    .hist_saturated(chain_hist_saturated[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  afton_chain u_chain1 (
    .clk_canceller (clk_canceller[1]),
    .clk_histogram (clk_histogram[1]),
    .rst_n         (chain_reset_n[1]),
    .run           (chain_run[1]),
    .window_restart(chain_window_restart[1]),
    .gain          (chain_gain[1]),
    .mu            (chain_mu[1]),
    .window_log2   (chain_window_log2[1]),
    .reference     (broadcast),
    .adc_data      (adc1_data),
    .bb_data       (bb1_data),
    .bb_valid      (bb1_valid),
    .power         (chain_power[1]),
    .power_strobe  (chain_power_strobe[1]),
    .clip          (chain_clip[1]),
    .hist_address  (chain_hist_address[1]),
    .hist_clear    (chain_hist_clear[1]),
    .hist_read     (chain_hist_read[1]),
    .hist_count    (chain_hist_count[1]),
    .hist_saturated(chain_hist_saturated[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  afton_chain u_chain2 (
    .clk_canceller (clk_canceller[2]),
    .clk_histogram (clk_histogram[2]),
    .rst_n         (chain_reset_n[2]),
    .run           (chain_run[2]),
    .window_restart(chain_window_restart[2]),
    .gain          (chain_gain[2]),
    .mu            (chain_mu[2]),
    .window_log2   (chain_window_log2[2]),
    .reference     (broadcast),
    .adc_data      (adc2_data),
    .bb_data       (bb2_data),
    .bb_valid      (bb2_valid),
    .power         (chain_power[2]),
    .power_strobe  (chain_power_strobe[2]),
    .clip          (chain_clip[2]),
    .hist_address  (chain_hist_address[2]),
    .hist_clear    (chain_hist_clear[2]),
    .hist_read     (chain_hist_read[2]),
    .hist_count    (chain_hist_count[2]),
    .hist_saturated(chain_hist_saturated[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  afton_chain u_chain3 (
    .clk_canceller (clk_canceller[3]),
    .clk_histogram (clk_histogram[3]),
    .rst_n         (chain_reset_n[3]),
    .run           (chain_run[3]),
    .window_restart(chain_window_restart[3]),
    .gain          (chain_gain[3]),
    .mu            (chain_mu[3]),
    .window_log2   (chain_window_log2[3]),
    .reference     (broadcast),
    .adc_data      (adc3_data),
    .bb_data       (bb3_data),
    .bb_valid      (bb3_valid),
    .power         (chain_power[3]),
    .power_strobe  (chain_power_strobe[3]),
    .clip          (chain_clip[3]),
    .hist_address  (chain_hist_address[3]),
    .hist_clear    (chain_hist_clear[3]),
    .hist_read     (chain_hist_read[3]),
    .hist_count    (chain_hist_count[3]),
    .hist_saturated(chain_hist_saturated[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // SCAN
  // The two top chains are stitched by the flow.
  assign scan_out[9:8] = 2'b00;

endmodule
