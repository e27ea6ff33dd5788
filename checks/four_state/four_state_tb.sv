`timescale 1ns / 1ps

module four_state_tb;

  import afton_pkg::*;

  localparam real SMP_PERIOD = 7.326;
  localparam real PCLK_PERIOD = 20.0;
  localparam int SMP_RESET_CYCLES = 32;   // minimum length of rst_smp_n
  localparam int APB_RESET_CYCLES = 8;    // minimum length of presetn
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 100;       // pclk cycles

  // DUT PINS
  logic                    clk_smp = 1'b0;
  logic                    pclk = 1'b0;
  logic                    scan_clk = 1'b0;
  logic                    rst_smp_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    scan_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [9:0]              scan_in = '0;
  wire  [9:0]              scan_out;
  logic [ADC_WIDTH-1:0]    adc_data [CHAINS];
  wire  [CODE_WIDTH-1:0]   agc_gain [CHAINS];
  wire  [BASEBAND_WIDTH-1:0] bb_data [CHAINS];
  wire  [CHAINS-1:0]       bb_valid;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [12:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  wire  [31:0]             apb_prdata;
  wire                     apb_pready;
  wire                     apb_pslverr;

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

  // CLOCKS
  // pclk starts a third of a cycle late, so that its first edges do not meet those of clk_smp.
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;

  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always #20 scan_clk = ~scan_clk;

  // ADC STIMULUS
  always @(negedge clk_smp) begin
    for (int k = 0; k < CHAINS; k++) begin
      adc_data[k] = {$urandom, $urandom};
    end
  end

  // UNKNOWN OUTPUTS
  // Each domain's outputs are sampled at every falling edge of either clock. From the rise of its own reset pin on,
  // an X or Z fails. Before that, unknown samples are only counted, to show that the run starts from X.
  bit smp_checking = 1'b0;
  bit apb_checking = 1'b0;
  int unknown_samples = 0;
  int unknown_in_reset = 0;
  int faults = 0;
  bit reported [32];

  function automatic void unknown(input int id, input string name, input logic [63:0] value, input int width,
                                  input bit judged);
    logic [63:0] mask;
    string       bits;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    if (!judged) begin
      unknown_in_reset++;
      return;
    end
    unknown_samples++;
    if (!reported[id]) begin
      reported[id] = 1'b1;
      bits = "";
      for (int index = width - 1; index >= 0; index--) begin
        bits = {bits, $sformatf("%b", value[index])};
      end
      $display("FOUR-STATE FAIL %s is %s at %0.3f ns", name, bits, $realtime);
      faults++;
    end
  endfunction

  task automatic sample_outputs();
    for (int k = 0; k < CHAINS; k++) begin
      unknown(k, $sformatf("agc%0d_gain", k), 64'(agc_gain[k]), CODE_WIDTH, smp_checking);
      unknown(4 + k, $sformatf("bb%0d_valid", k), 64'(bb_valid[k]), 1, smp_checking);
    end
    for (int index = 0; index < 10; index++) begin
      unknown(8 + index, $sformatf("scan_out[%0d]", index), 64'(scan_out[index]), 1, smp_checking);
    end
    unknown(18, "apb_pready", 64'(apb_pready), 1, apb_checking);
    unknown(19, "apb_pslverr", 64'(apb_pslverr), 1, apb_checking);
    if (apb_psel) begin
      unknown(20, "apb_prdata", 64'(apb_prdata), 32, apb_checking);
    end
  endtask

  always @(negedge clk_smp) begin
    sample_outputs();
  end

  always @(negedge pclk) begin
    sample_outputs();
  end

  // RESETS AT THEIR MINIMUM LENGTH
  // Both pins are low from time zero, when every register is X, and each rises after exactly its minimum number of
  // rising edges of its own clock.
  initial begin
    repeat (SMP_RESET_CYCLES) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    smp_checking = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_checking = 1'b1;
  end

  // APB ACCESS
  // Signals change at the falling edge of pclk, and the access ends at the rising edge that sees apb_pready.
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $display("FOUR-STATE FAIL no apb_pready within %0d pclk cycles at address %h", APB_TIMEOUT, address);
        faults++;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    $display("%s %h: data %h, error %b", write ? "write" : "read ", address, write ? data : read_data, error);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic        error;

    wait (rst_smp_n && presetn);
    repeat (IDLE_CYCLES) @(posedge clk_smp);

    apb_access(1'b0, 13'h000, 32'h0, data, error);
    if (data !== 32'h41470200 + HARMONICS || error !== 1'b0) begin  // base layout 2, REVISION 0
      $display("FOUR-STATE FAIL ID reads %h with error %b", data, error);
      faults++;
    end
    apb_access(1'b0, 13'h008, 32'h0, data, error);
    apb_access(1'b1, 13'h024, 32'h0000_9320, data, error);
    apb_access(1'b0, 13'h024, 32'h0, data, error);
    apb_access(1'b1, 13'h040, 32'h0000_0028, data, error);
    apb_access(1'b0, 13'h040, 32'h0, data, error);
    apb_access(1'b0, 13'h07c, 32'h0, data, error);
    if (error !== 1'b1) begin
      $display("FOUR-STATE FAIL an access to unmapped address 07c ends without apb_pslverr");
      faults++;
    end
    repeat (40) @(posedge clk_smp);

    $display("unknown output samples before the resets ended: %0d, after: %0d", unknown_in_reset, unknown_samples);
    if (unknown_in_reset == 0) begin
      $display("FOUR-STATE FAIL no output was X before the resets ended, so the run did not start from X");
      faults++;
    end
    if (faults == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d faults", faults);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
