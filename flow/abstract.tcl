source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/abstract_lef.tcl
set_thread_count $::env(THREADS)
load_checkpoint final {slow}

# ABSTRACT
set lef $::env(BUILD_DIR)/afton_chain.lef
write_partition_abstract $lef
puts "abstract written to $lef"
