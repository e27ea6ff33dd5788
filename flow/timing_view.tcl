source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set ::clock_tree_built 1
# scan_en is left free so that the view carries its setup and hold arcs, which the top's shift mode times.
set ::scan_enable_free 1
source $::env(FLOW_DIR)/port_drivers.tcl
load_checkpoint final [list $corner]
read_spef $::env(BUILD_DIR)/final.spef

# TIMING VIEW
# The constraints were read without their port drivers (flow/port_drivers.tcl), so no arc counts a driving cell, and
# the latencies below start at the clock ports as the top's tree meets them.
write_timing_model -library_name afton_chain_$corner -cell_name afton_chain $::env(BUILD_DIR)/afton_chain_$corner.lib
puts "timing view written for the $corner corner"

# CLOCK LATENCY
# The top balances its own flops against the mean arrival at the partition's registers, which the model hides in its
# arcs.
set output [open $::env(BUILD_DIR)/afton_chain_latency_$corner.txt w]
foreach clock {clk_canceller clk_histogram} {
  puts $output [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $output
