source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
load_checkpoint route {slow}

# PARASITICS
# The routed database is extracted in a session of its own, because extraction rewrites the wires it reads (the
# router then stops on them with DRT-1010), and the ECO must start from the routed wires as they are.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
puts "routed parasitics written to $::env(BUILD_DIR)/route.spef"
