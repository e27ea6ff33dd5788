source $::env(FLOW_DIR)/afton_agc.tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set ::clock_tree_built 1

# PORT DRIVERS
# The constraints are read without their port drivers (flow/port_drivers.tcl).
source $::env(FLOW_DIR)/port_drivers.tcl
load_checkpoint final [list $corner]
read_spef $::env(SPEF_FILE)

# TIMING MODEL
write_timing_model -library_name afton_agc_$corner -cell_name afton_agc $::env(LIBERTY_FILE)
puts "timing model of afton_agc written for the $corner corner"
