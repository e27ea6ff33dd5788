source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::scan_enable_free 1
set start [clock seconds]
set reports $::env(BUILD_DIR)/reports
set drc_report $reports/repair_drc.rpt

# ROUTED PATCH
# The patched route and its extraction in a session of its own (extract.tcl), as in the release's ECO stage.
open_routed $::env(BUILD_DIR)/route.odb
read_spef -corner slow $::env(BUILD_DIR)/route_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/route_fast.spef

# MARGINS
# Each corner reads the extraction scaled as sign-off scales it (extract.tcl). Setup is mended to 0.25 ns, so that
# the patched top stays within the record's 2% of the period (0.147 ns) of release 1.0's +0.300 ns; the patch's
# decision paths read +0.110 ns at sign-off when mended to 0.05 ns only. Released paths read +0.300 ns or more.
set eco_setup_margin [expr {$setup_margin + 0.25}]
set electrical [report_slack "routed patch" $reports/repair_before_checks.txt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 -corner slow > $reports/repair_before_setup.txt
if {[sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= $hold_margin && $electrical == 0} {
  puts "nothing to repair against [format %.3f $eco_setup_margin] ns of setup and $hold_margin ns of hold margin"
  file copy -force $::env(BUILD_DIR)/route.odb $::env(BUILD_DIR)/eco.odb
  exit
}

# REPAIR
if {$electrical > 0} {
  repair_electrical
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}
keep_released_masters
report_slack "after repair" $reports/repair_after_checks.txt
legalize

# REROUTE
set touched [touched_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
set access_nets {}
reroute
repair_antenna_rounds
name_new_cells
save_checkpoint eco
puts "repair: [dict size $touched] nets touched, [elapsed]"
