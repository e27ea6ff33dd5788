source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
load_checkpoint grt {slow}
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# FILL
# Filler cells go in before detailed routing, where the router sees them. Decap cells stay out.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The router's wires can still break a ratio that global routing's estimate met. Diodes need free sites, so the
# fillers come out for each round and go back before the wires are mended.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}
if {[info exists route_antenna_margin]} {
  source $::env(FLOW_DIR)/antenna_margin.tcl
  add_margin_diodes $route_antenna_margin $reports route {detailed_route {*}$route_args}
}
check_antennas -report_file $reports/route_antennas.txt
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_checkpoint route
if {$violations > 0} {
  utl::error FLW 70 "detailed route ends with $violations violations, see $reports/route_drc.rpt"
}
