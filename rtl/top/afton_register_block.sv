// APB registers on clk_smp, with the table, histogram clear and readout sequences.
module afton_register_block
  import afton_pkg::*;
(
  input  logic                                  clock,        // free-running clk_smp
  input  logic                                  reset_n,

  // ACCESS
  input  logic                                  access_start,
  input  logic [12:2]                           access_address,
  input  logic                                  access_write,
  input  logic [31:0]                           access_write_data,
  output logic                                  access_done,
  output logic [31:0]                           access_read_data,
  output logic                                  access_error,

  // RUN CONTROL
  output logic [CHAINS-1:0]                     run_request,
  input  logic [CHAINS-1:0]                     sequencer_idle,
  input  logic [CHAINS-1:0]                     run_at_pins,
  input  logic [CHAINS-1:0]                     canceller_open,
  input  logic [CHAINS-1:0]                     histogram_open,
  input  logic                                  reference_open,

  // CHAIN CONFIGURATION
  output logic [CHAINS-1:0][GAIN_WIDTH-1:0]     chain_gain,
  output logic [CHAINS-1:0][MU_WIDTH-1:0]       chain_mu,
  output logic [CHAINS-1:0][3:0]                chain_window_log2,
  input  logic [CHAINS-1:0][POWER_WIDTH-1:0]    chain_power,

  // GAIN DECISION
  output logic [POWER_WIDTH-1:0]                threshold_low,
  output logic [POWER_WIDTH-1:0]                threshold_high,
  output logic [CODE_WIDTH-1:0]                 limit_low,
  output logic [CODE_WIDTH-1:0]                 limit_high,
  output logic [15:0]                           holdoff,
  output logic                                  freeze,       // AGC_HOLDOFF bit 31
  output logic                                  code_write,
  output logic [CODE_WIDTH-1:0]                 code_write_value,
  input  logic [CODE_WIDTH-1:0]                 code,

  // REFERENCE BANK
  output logic [7:0]                            ref_period,
  output logic [HARMONICS-1:0][15:0]            nco_step,
  output logic                                  table_busy,
  output logic [7:0]                            table_row,
  output logic [1:0]                            table_harmonic,
  output logic                                  table_write,
  output logic [ROW_WIDTH-1:0]                  table_write_data,
  input  logic [HARMONICS-1:0][ROW_WIDTH-1:0]   table_read_data,

  // HISTOGRAM ACCESS
  output logic [CHAINS-1:0]                     hist_access,
  output logic [BIN_WIDTH-1:0]                  hist_address,
  output logic [CHAINS-1:0]                     hist_clear,
  output logic [CHAINS-1:0]                     hist_read,
  input  logic [CHAINS-1:0][SUM_WIDTH-1:0]      hist_count,
  input  logic [CHAINS-1:0]                     hist_saturated
);

  // ID[11:8] numbers the base layout and ID[15:12] counts its metal revisions.
  localparam logic [3:0]  REVISION = 4'd0;
  localparam logic [3:0]  BASE_LAYOUT = 4'd2;
  localparam logic [31:0] IDENTITY = {16'h4147, REVISION, BASE_LAYOUT, 8'(HARMONICS)};

  // BYTE ADDRESSES
  localparam logic [12:0] ADDRESS_ID              = 13'h000;
  localparam logic [12:0] ADDRESS_RUN             = 13'h004;
  localparam logic [12:0] ADDRESS_STATUS          = 13'h008;
  localparam logic [12:0] ADDRESS_REF_PERIOD      = 13'h010;
  localparam logic [12:0] ADDRESS_NCO_STEP        = 13'h014;
  localparam logic [12:0] ADDRESS_CHAIN_CONFIG    = 13'h020;
  localparam logic [12:0] ADDRESS_CHAIN_POWER     = 13'h030;
  localparam logic [12:0] ADDRESS_AGC_CODE        = 13'h040;
  localparam logic [12:0] ADDRESS_AGC_LIMITS      = 13'h044;
  localparam logic [12:0] ADDRESS_AGC_THRESHOLDS  = 13'h048;
  localparam logic [12:0] ADDRESS_AGC_HOLDOFF     = 13'h04C;
  localparam logic [12:0] ADDRESS_TABLE_ROW       = 13'h060;
  localparam logic [12:0] ADDRESS_TABLE_DATA_LOW  = 13'h064;
  localparam logic [12:0] ADDRESS_TABLE_DATA_HIGH = 13'h068;
  localparam logic [12:0] ADDRESS_TABLE_COMMAND   = 13'h06C;
  localparam logic [12:0] ADDRESS_HIST_CLEAR      = 13'h070;

  // SEQUENCE STEPS, counted from the edge that accepts the access
  localparam logic [8:0] TABLE_DONE       = 9'd3;
  localparam logic [8:0] READOUT_SAMPLE   = 9'd10;
  localparam logic [8:0] READOUT_RELEASE  = 9'd13;
  localparam logic [8:0] READOUT_DONE     = 9'd15;
  localparam logic [8:0] CLEAR_END        = 9'd256;
  localparam logic [8:0] CLEAR_RELEASE    = 9'd263;
  localparam logic [8:0] CLEAR_DONE       = 9'd265;

  typedef enum logic [1:0] {
    OPERATION_NONE,
    OPERATION_TABLE,
    OPERATION_READOUT,
    OPERATION_CLEAR
  } operation_t;

  logic [31:0]             table_data_low;
  logic [15:0]             table_data_high;
  operation_t              operation;
  logic [8:0]              step;
  logic                    table_write_access;
  logic [1:0]              readout_chain;
  logic [CHAINS-1:0]       clear_chains;
  logic [31:0]             readout_value;

  logic [12:0]             byte_address;
  logic [CHAINS-1:0]       chain_idle;
  logic                    all_idle;
  logic [1:0]              bin_chain;
  logic                    mapped;
  logic                    refused;
  logic                    start_table;
  logic                    start_readout;
  logic                    start_clear;
  logic                    simple_done;
  logic [31:0]             register_value;
  logic                    write_enable;
  logic                    decided;
  logic                    refused_decoded;
  logic [31:0]             register_value_decoded;
  logic                    response_done;
  logic                    response_error;
  logic [31:0]             response_data;
  logic [ROW_WIDTH-1:0]    selected_read_data;

  assign byte_address = {access_address, 2'b00};
  assign chain_idle = sequencer_idle & ~run_request;
  assign all_idle = &chain_idle;
  assign bin_chain = access_address[11:10];
  assign selected_read_data = table_read_data[table_harmonic];

  // READ VALUES AND ADDRESS MAP
  always_comb begin
    mapped = 1'b1;
    register_value = '0;
    if (!access_address[12]) begin
      case (byte_address)
        ADDRESS_ID: register_value = IDENTITY;
        ADDRESS_RUN: register_value[CHAINS-1:0] = run_request;
        ADDRESS_STATUS: register_value[12:0] = {reference_open, histogram_open, canceller_open, run_at_pins};
        ADDRESS_REF_PERIOD: register_value[7:0] = ref_period;
        ADDRESS_AGC_CODE: register_value[CODE_WIDTH-1:0] = code;
        ADDRESS_AGC_LIMITS: register_value[13:0] = {limit_high, 2'b00, limit_low};
        ADDRESS_AGC_THRESHOLDS: register_value[29:0] = {threshold_high, 2'b00, threshold_low};
        ADDRESS_AGC_HOLDOFF: register_value = {freeze, 15'b0, holdoff};
        ADDRESS_TABLE_ROW: register_value[9:0] = {table_harmonic, table_row};
        ADDRESS_TABLE_DATA_LOW: register_value = table_data_low;
        ADDRESS_TABLE_DATA_HIGH: register_value[15:0] = table_data_high;
        ADDRESS_TABLE_COMMAND: register_value = '0;
        ADDRESS_HIST_CLEAR: register_value = '0;
        default: begin
          mapped = 1'b0;
          for (int h = 0; h < HARMONICS; h++) begin
            if (byte_address == ADDRESS_NCO_STEP + 13'(4 * h)) begin
              mapped = 1'b1;
              register_value[15:0] = nco_step[h];
            end
          end
          for (int k = 0; k < CHAINS; k++) begin
            if (byte_address == ADDRESS_CHAIN_CONFIG + 13'(4 * k)) begin
              mapped = 1'b1;
              register_value[15:0] = {chain_window_log2[k], 1'b0, chain_mu[k], chain_gain[k]};
            end
            if (byte_address == ADDRESS_CHAIN_POWER + 13'(4 * k)) begin
              mapped = 1'b1;
              register_value[POWER_WIDTH-1:0] = chain_power[k];
            end
          end
        end
      endcase
    end
  end

  // ACCEPTANCE
  always_comb begin
    refused = ~mapped;
    if (access_address[12]) begin
      refused = ~access_write & ~chain_idle[bin_chain];
    end else if (access_write) begin
      case (byte_address)
        ADDRESS_TABLE_COMMAND: refused = ~all_idle | (table_harmonic >= 2'(HARMONICS));
        ADDRESS_HIST_CLEAR: refused = |(access_write_data[CHAINS-1:0] & ~chain_idle);
        ADDRESS_AGC_CODE: refused = ~all_idle;
        default: refused = ~mapped;
      endcase
    end
  end

  // DECODE STAGE
  // The access is decided one cycle after it starts, from registered decode
  // results, because the address decode and read multiplexer fill a cycle.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decided <= 1'b0;
    end else begin
      decided <= access_start;
    end
  end

  always_ff @(posedge clock) begin
    refused_decoded <= refused;
    register_value_decoded <= register_value;
  end

  assign start_table = decided & access_write & ~access_address[12]
                     & (byte_address == ADDRESS_TABLE_COMMAND) & ~refused_decoded;
  assign start_clear = decided & access_write & ~access_address[12]
                     & (byte_address == ADDRESS_HIST_CLEAR) & ~refused_decoded
                     & (|access_write_data[CHAINS-1:0]);
  assign start_readout = decided & ~access_write & access_address[12] & ~refused_decoded;
  assign simple_done = decided & ~start_table & ~start_clear & ~start_readout;
  assign write_enable = decided & access_write & ~refused_decoded;

  // RESPONSE
  // Registered, so that the decode does not run on into the crossing registers.
  always_comb begin
    response_done = simple_done;
    response_error = simple_done & refused_decoded;
    response_data = (simple_done && !access_write && !refused_decoded) ? register_value_decoded : '0;
    case (operation)
      OPERATION_TABLE: response_done = (step == TABLE_DONE);
      OPERATION_READOUT: begin
        response_done = (step == READOUT_DONE);
        response_data = response_done ? readout_value : '0;
      end
      OPERATION_CLEAR: response_done = (step == CLEAR_DONE);
      default: ;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= response_done;
    end
  end

  // Valid in the cycle of access_done, where the access port takes them.
  always_ff @(posedge clock) begin
    access_error <= response_error;
    access_read_data <= response_data;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run_request <= '0;
      ref_period <= '0;
      nco_step <= '0;
      for (int k = 0; k < CHAINS; k++) begin
        chain_gain[k] <= GAIN_WIDTH'(32);
        chain_mu[k] <= MU_WIDTH'(4);
        chain_window_log2[k] <= 4'd10;
      end
      limit_low <= '0;
      limit_high <= CODE_WIDTH'(63);
      threshold_low <= '0;
      threshold_high <= POWER_WIDTH'(16'h3FFF);
      holdoff <= 16'd1024;
      freeze <= 1'b0;
      table_row <= '0;
      table_harmonic <= '0;
      table_data_low <= '0;
      table_data_high <= '0;
    end else begin
      if (write_enable && !access_address[12]) begin
        case (byte_address)
          ADDRESS_RUN: run_request <= access_write_data[CHAINS-1:0];
          ADDRESS_REF_PERIOD: ref_period <= access_write_data[7:0];
          ADDRESS_AGC_LIMITS: begin
            limit_low <= access_write_data[5:0];
            limit_high <= access_write_data[13:8];
          end
          ADDRESS_AGC_THRESHOLDS: begin
            threshold_low <= access_write_data[13:0];
            threshold_high <= access_write_data[29:16];
          end
          ADDRESS_AGC_HOLDOFF: begin
            holdoff <= access_write_data[15:0];
            freeze <= access_write_data[31];
          end
          ADDRESS_TABLE_ROW: begin
            table_row <= access_write_data[7:0];
            table_harmonic <= access_write_data[9:8];
          end
          ADDRESS_TABLE_DATA_LOW: table_data_low <= access_write_data;
          ADDRESS_TABLE_DATA_HIGH: table_data_high <= access_write_data[15:0];
          default: begin
            for (int h = 0; h < HARMONICS; h++) begin
              if (byte_address == ADDRESS_NCO_STEP + 13'(4 * h)) begin
                nco_step[h] <= access_write_data[15:0];
              end
            end
            for (int k = 0; k < CHAINS; k++) begin
              if (byte_address == ADDRESS_CHAIN_CONFIG + 13'(4 * k)) begin
                chain_gain[k] <= access_write_data[7:0];
                chain_mu[k] <= access_write_data[10:8];
                chain_window_log2[k] <= access_write_data[15:12];
              end
            end
          end
        endcase
      end

      // A table read ends with the captured row in TABLE_DATA.
      if (operation == OPERATION_TABLE && step == TABLE_DONE && !table_write_access) begin
        table_data_low <= selected_read_data[31:0];
        table_data_high <= selected_read_data[47:32];
      end
    end
  end

  assign code_write = write_enable & ~access_address[12] & (byte_address == ADDRESS_AGC_CODE);
  assign code_write_value = access_write_data[CODE_WIDTH-1:0];
  assign table_write_data = {table_data_high, table_data_low};
  assign table_busy = (operation == OPERATION_TABLE);

  // SEQUENCES
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation <= OPERATION_NONE;
      step <= '0;
      table_write_access <= 1'b0;
      table_write <= 1'b0;
      readout_chain <= '0;
      clear_chains <= '0;
      hist_access <= '0;
      hist_address <= '0;
      hist_clear <= '0;
      hist_read <= '0;
    end else begin
      table_write <= 1'b0;

      case (operation)
        OPERATION_NONE: begin
          step <= '0;
          if (start_table) begin
            operation <= OPERATION_TABLE;
            table_write_access <= access_write_data[0];
          end else if (start_readout) begin
            operation <= OPERATION_READOUT;
            readout_chain <= bin_chain;
            hist_access[bin_chain] <= 1'b1;
            hist_read[bin_chain] <= 1'b1;
            hist_address <= access_address[9:2];
          end else if (start_clear) begin
            operation <= OPERATION_CLEAR;
            clear_chains <= access_write_data[CHAINS-1:0];
            hist_access <= access_write_data[CHAINS-1:0];
            hist_address <= '0;
          end
        end

        // The gate opens one edge after table_busy, so the strobe is staged at its
        // first edge and written at its second.
        OPERATION_TABLE: begin
          step <= step + 1'b1;
          table_write <= table_write_access & (step == 0);
          if (step == TABLE_DONE) begin
            operation <= OPERATION_NONE;
          end
        end

        OPERATION_READOUT: begin
          step <= step + 1'b1;
          if (step == READOUT_SAMPLE) begin
            hist_read <= '0;
          end
          if (step == READOUT_RELEASE) begin
            hist_access <= '0;
          end
          if (step == READOUT_DONE) begin
            operation <= OPERATION_NONE;
          end
        end

        default: begin
          step <= step + 1'b1;
          if (step < CLEAR_END) begin
            hist_clear <= clear_chains;
            hist_address <= step[7:0];
          end else begin
            hist_clear <= '0;
          end
          if (step == CLEAR_RELEASE) begin
            hist_access <= '0;
          end
          if (step == CLEAR_DONE) begin
            operation <= OPERATION_NONE;
          end
        end
      endcase
    end
  end

  // READOUT VALUE
  always_ff @(posedge clock) begin
    if (operation == OPERATION_READOUT && step == READOUT_SAMPLE) begin
      readout_value <= {hist_saturated[readout_chain], 13'b0, hist_count[readout_chain]};
    end
  end

endmodule
