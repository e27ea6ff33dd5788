# CLOCKS
create_clock -name clk_canceller -period 7.326 [get_ports clk_canceller]
create_clock -name clk_histogram -period 7.326 [get_ports clk_histogram]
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

# SCAN ENABLE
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
set canceller [at_mean_arrival clk_canceller]
set histogram [at_mean_arrival clk_histogram]

# ADC samples
# The top allows 3.3 ns outside and 0.3 ns for its pin buffer and the band wire up to the chain's south edge.
set adc_ports [get_ports adc_data*]
set_input_delay {*}$canceller -max 3.6 $adc_ports
set_input_delay {*}$canceller -min 0.4 $adc_ports

# Baseband outputs
# The top allows 3.7 ns outside and 0.3 ns for the few um from the chain's north edge and its pin buffer.
set baseband_ports [get_ports {bb_data* bb_valid}]
set_output_delay {*}$canceller -max 4.0 $baseband_ports
set_output_delay {*}$canceller -min 0.0 $baseband_ports

# Links from the top
# Every link launches from a band register below the chain or from the broadcast register up to 1.8 mm away, and is
# captured in a register at the chain's pins. The top gets 4.5 ns of the 7.106 ns left after uncertainty for its wire,
# and the chain keeps 2.6 ns for its pin buffer, hold padding and setup.
set canceller_links [get_ports {rst_n run window_restart gain* mu* window_log2* reference*}]
set_input_delay {*}$canceller -max 4.5 $canceller_links
set_input_delay {*}$canceller -min 0.0 $canceller_links
set histogram_links [get_ports {hist_address* hist_clear hist_read}]
set_input_delay {*}$histogram -max 4.5 $histogram_links
set_input_delay {*}$histogram -min 0.0 $histogram_links

# Links to the top
# Status and readout leave from registers at the chain's pins and are captured by top registers as far as the center.
# The chain keeps 2.6 ns for clock to output and its pin buffer, and the top gets 4.5 ns for the band wire.
set canceller_status [get_ports {power* power_strobe clip}]
set_output_delay {*}$canceller -max 4.5 $canceller_status
set_output_delay {*}$canceller -min 0.0 $canceller_status
set histogram_status [get_ports {hist_count* hist_saturated}]
set_output_delay {*}$histogram -max 4.5 $histogram_status
set_output_delay {*}$histogram -min 0.0 $histogram_status

# Scan ports
# The scan flops' data pins are timed in every mode, so the scan ports get the link budget here and their own in shift.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$canceller -max 4.5 $scan_inputs
set_input_delay {*}$canceller -min 0.0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$canceller -max 4.5 $scan_outputs
set_output_delay {*}$canceller -min 0.0 $scan_outputs
if {$scan_enable_free} {
  set_input_delay {*}$canceller 0.0 [get_ports scan_en]
}
