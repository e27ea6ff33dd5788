source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/abstract_lef.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views $::env(VIEW_DIR)

# Every figure written here is an estimate. The placed chain has no clock tree and no routing, so its clocks are
# ideal, its wires are estimated from placement, and its latency files hold the ideal 0. Only the top's early
# sign-off reads these views, and the top is never built from them.
source $::env(FLOW_DIR)/port_drivers.tcl
load_checkpoint place [list $corner]
estimate_parasitics -placement

# ABSTRACT
# The abstract does not depend on the corner, so the slow session writes it. As for the routed chain, Metal1 to
# Metal5 are obstructed whole and TopMetal1 keeps the supply straps as pins.
if {$corner eq "slow"} {
  set lef $views/afton_chain.lef
  write_partition_abstract $lef
  puts "placed abstract written to $lef"
}

# TIMING VIEW
# Read without the port drivers, as for the routed chain (flow/port_drivers.tcl).
write_timing_model -library_name afton_chain_placed_$corner -cell_name afton_chain $views/afton_chain_$corner.lib
puts "placed timing view written for the $corner corner"

# CLOCK LATENCY
set output [open $views/afton_chain_latency_$corner.txt w]
foreach clock {clk_canceller clk_histogram} {
  puts $output [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $output
