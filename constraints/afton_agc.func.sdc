# CLOCKS
create_clock -name clk_smp -period 7.326 [get_ports clk_smp]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SLEW
set_max_transition 0.5 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN MODE AND ENABLE
# both clock roots take their functional clock
set_case_analysis 0 [get_ports scan_mode]
# The flow sets ::scan_enable_free during repair so that scan_en itself is timed and buffered. Sign-off times it in
# the shift mode.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
  # scan shift off, so every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_smp]
set bus_clock [at_mean_arrival pclk]

# ADC samples
set adc_ports [get_ports adc*]
set_input_delay {*}$sample_clock -max 3.3 $adc_ports
set_input_delay {*}$sample_clock -min 0.4 $adc_ports

# Baseband outputs
set baseband_ports [get_ports bb*]
set_output_delay {*}$sample_clock -max 3.7 $baseband_ports
set_output_delay {*}$sample_clock -min 0.0 $baseband_ports

# Gain codes
set gain_ports [get_ports agc*]
set_output_delay {*}$sample_clock -max 2.9 $gain_ports
set_output_delay {*}$sample_clock -min 0.0 $gain_ports

# APB
set apb_inputs [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$bus_clock -max 8.0 $apb_inputs
set_input_delay {*}$bus_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$bus_clock -max 8.0 $apb_outputs
set_output_delay {*}$bus_clock -min 0.0 $apb_outputs

# Scan ports
# The scan flops' data pins are timed in every mode, so the scan ports get a small budget here against the clock of
# their chain. Bit 9 is the chain of pclk flops. One ns outside leaves most of the cycle to the 4 mm wire to u_chain3.
set smp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$sample_clock -max 1.0 $smp_scan_inputs
set_input_delay {*}$sample_clock -min 0.0 $smp_scan_inputs
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$sample_clock -max 1.0 $smp_scan_outputs
set_output_delay {*}$sample_clock -min 0.0 $smp_scan_outputs
set_input_delay {*}$bus_clock -max 1.0 [get_ports {scan_in[9]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus_clock -max 1.0 [get_ports {scan_out[9]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[9]}]
if {$scan_enable_free} {
  set_input_delay {*}$sample_clock 0.0 [get_ports scan_en]
}

# RESETS
# rst_smp_n is asynchronous at the pin and feeds only the first stage of u_smp_reset_sync. Its wire is held to one
# clk_smp period.
set_max_delay -ignore_clock_latency 7.3 -from [get_ports rst_smp_n]
# The second stage takes any value that changes at the edge, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_smp_n]
# presetn is asynchronous at the pin and feeds the first stage of u_apb_reset_sync. Its wire is held to the same
# bound as every crossing.
set_max_delay -ignore_clock_latency 7.3 -from [get_ports presetn]
# The second stage takes any value that changes at the edge, so the pin has no hold requirement.
set_false_path -hold -from [get_ports presetn]
# presetn also forces apb_pready low through a gate. Only its fall can reach the pin, in a bus reset during which
# pready is not sampled, because the pready register is still held in reset when presetn rises.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]

# APB CROSSING
# pclk and clk_smp are asynchronous. From pclk come the request, into u_request_sync, and the payload, which is held
# while the request is high and read only after it is synchronized. Their wires are held to one clk_smp period.
set_max_delay -ignore_clock_latency 7.3 -from [get_clocks pclk] -to [get_clocks clk_smp]
# The request reaches a synchronizer and the payload is stable when it is read, so no hold check applies.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_smp]
# From clk_smp come the acknowledge and the reset state, into u_acknowledge_sync and u_reset_state_sync, and the read
# data, which is held until the acknowledge falls. Their wires get the same bound.
set_max_delay -ignore_clock_latency 7.3 -from [get_clocks clk_smp] -to [get_clocks pclk]
# The acknowledge and reset state reach synchronizers and the read data is stable when it is read, so no hold check applies.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]
