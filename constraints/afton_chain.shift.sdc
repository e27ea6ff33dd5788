# CLOCKS
# Both chain clocks carry scan_clk in shift, through the open regional gates at the chain's tap.
create_clock -name clk_canceller -period 40.0 [get_ports clk_canceller]
create_clock -name clk_histogram -period 40.0 [get_ports clk_histogram]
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set canceller [at_mean_arrival clk_canceller]
set histogram [at_mean_arrival clk_histogram]

# Scan chains
# The top gives its scan pins 10 ns outside, and its longest scan wire runs about 4 mm from the west end to u_chain3,
# so each chain port is given 15 ns and the chain keeps 24.8 ns.
set_input_delay {*}$canceller -max 15.0 [get_ports scan_in*]
set_input_delay {*}$canceller -min 0.0 [get_ports scan_in*]
set_output_delay {*}$canceller -max 15.0 [get_ports scan_out*]
set_output_delay {*}$canceller -min 0.0 [get_ports scan_out*]

# Scan enable
# scan_en is timed rather than held at 1, because its edges into and out of shift must meet setup and hold at every
# scan flop and clock gate. It crosses the same 4 mm of the top as the scan data and gets the same 15 ns.
set_input_delay {*}$canceller -max 15.0 [get_ports scan_en]
set_input_delay {*}$canceller -min 0.0 [get_ports scan_en]

# Functional ports
# Their flops shift here, so the functional budgets are kept in ns against the slower clock.
set adc_ports [get_ports adc_data*]
set_input_delay {*}$canceller -max 3.6 $adc_ports
set_input_delay {*}$canceller -min 0.4 $adc_ports
set baseband_ports [get_ports {bb_data* bb_valid}]
set_output_delay {*}$canceller -max 4.0 $baseband_ports
set_output_delay {*}$canceller -min 0.0 $baseband_ports
set canceller_links [get_ports {rst_n run window_restart gain* mu* window_log2* reference*}]
set_input_delay {*}$canceller -max 4.5 $canceller_links
set_input_delay {*}$canceller -min 0.0 $canceller_links
set histogram_links [get_ports {hist_address* hist_clear hist_read}]
set_input_delay {*}$histogram -max 4.5 $histogram_links
set_input_delay {*}$histogram -min 0.0 $histogram_links
set canceller_status [get_ports {power* power_strobe clip}]
set_output_delay {*}$canceller -max 4.5 $canceller_status
set_output_delay {*}$canceller -min 0.0 $canceller_status
set histogram_status [get_ports {hist_count* hist_saturated}]
set_output_delay {*}$histogram -max 4.5 $histogram_status
set_output_delay {*}$histogram -min 0.0 $histogram_status
