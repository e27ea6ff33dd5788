source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
load_checkpoint eco {slow fast}
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set name $::env(BUILD_DIR)/final

# HAND-OFF VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $name.odb
write_def $name.def
write_verilog -remove_cells $fill_cells $name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $name.pg.v

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $name.spef
read_spef $name.spef

# REPORTS
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 -corner slow > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 -corner fast > $reports/final_hold.txt
foreach corner {slow fast} {
  puts [format "final, %s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
