source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
load_checkpoint route {slow}

# PARASITICS BY CORNER
# The routed patch is extracted in a session of its own, since extraction rewrites the wires it reads. Sign-off
# scales the kit's extraction by 1.12 at slow and 0.88 at fast, and so does each corner's file here, so that repair
# sees the delays that sign-off will: on the patch's long paths the nominal extraction read setup 0.40 ns better than
# sign-off did.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
# adjust_rc scales the extraction itself, not its last adjustment.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD_DIR)/route_$corner.spef
}
puts "routed parasitics written for the slow and fast corners"
