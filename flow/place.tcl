source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)

# The SDC leaves scan_en free when this is set, so that the scan enable tree is timed and buffered during repair.
set ::scan_enable_free 1
load_checkpoint global_place {slow}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, placed by the port: the baseband buffers in the north strip over
# the chains, the ADC buffers in the band under the chains' south pins.
buffer_ports -inputs -outputs
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
# Nets from a partition pin carry no slew limit of their own, so a wire length limit is what buffers the scan outputs
# that cross the band from the east chains to the west end.
repair_design -match_cell_footprint -max_wire_length $max_wire_length
detailed_placement
global_connect

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect

# SPARES
# The clusters are placed once port buffers and repair buffers stand, so that they cover the long-wire repeaters in
# the sparse stretches of the band too.
source $::env(FLOW_DIR)/spares.tcl
check_placement -verbose

# SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/place_endpoints.txt
report_design_area
puts "rebuffer cells: [llength [get_cells -quiet rebuffer*]]"
puts [format "placed slow corner: WNS %.3f ns, TNS %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint place
write_verilog $::env(BUILD_DIR)/place.v
