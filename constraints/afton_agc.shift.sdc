# CLOCKS
# Both clock roots select scan_clk, so every flop of the top and the chains shifts on it.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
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

# SCAN MODE
# both clock roots take scan_clk
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$shift_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]

# Scan enable
# scan_en is timed against scan_clk rather than held at 1, because its edges into and out of shift must meet setup
# and hold at every scan flop and clock gate. The flop's D checks carry no SCE condition, so the D paths are timed
# here either way. The tester drives scan_en with the scan_in timing and gives it the same 10 ns.
set_input_delay {*}$shift_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_en]

# Functional ports
# Their flops shift here, so the functional budgets are kept in ns against scan_clk.
set adc_ports [get_ports adc*]
set_input_delay {*}$shift_clock -max 3.3 $adc_ports
set_input_delay {*}$shift_clock -min 0.4 $adc_ports
set baseband_ports [get_ports bb*]
set_output_delay {*}$shift_clock -max 3.7 $baseband_ports
set_output_delay {*}$shift_clock -min 0.0 $baseband_ports
set gain_ports [get_ports agc*]
set_output_delay {*}$shift_clock -max 2.9 $gain_ports
set_output_delay {*}$shift_clock -min 0.0 $gain_ports
set apb_inputs [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$shift_clock -max 8.0 $apb_inputs
set_input_delay {*}$shift_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$shift_clock -max 8.0 $apb_outputs
set_output_delay {*}$shift_clock -min 0.0 $apb_outputs

# RESETS
# rst_smp_n is asynchronous at the pin and feeds only the first stage of u_smp_reset_sync, whose data input is
# still timed while it shifts. Its wire is held to the functional bound.
set_max_delay -ignore_clock_latency 7.3 -from [get_ports rst_smp_n]
# The pin is held by the tester in shift and is synchronized in function, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_smp_n]
# presetn feeds the first stage of u_apb_reset_sync and gets the same bound.
set_max_delay -ignore_clock_latency 7.3 -from [get_ports presetn]
# The pin is held by the tester in shift and is synchronized in function, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]
# presetn also forces apb_pready low through a gate. The tester holds it high in shift, so the path never switches.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
