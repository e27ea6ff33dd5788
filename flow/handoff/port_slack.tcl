source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}
set corner $::env(CORNER)
set design $::env(DESIGN)

# DESIGN OR MODEL
# The database is read with its parasitics ahead of the constraints, as sign-off reads it, because the constraints
# measure the clock arrival when they are read. The model is the block's Liberty view in a wrapper whose ports have
# the block's names, so the same constraints apply to it.
if {$::env(VIEW) eq "database"} {
  read_timing [list $corner]
  read_db $::env(BUILD_DIR)/final.odb
  read_spef $::env(SPEF_FILE)
} else {
  define_corners $corner
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$::corner_name($corner).lib
  read_liberty $::env(MODEL_LIB)
  # The port list and declarations stand at the head of the netlist, up to its first blank line.
  set input [open $::env(NETLIST)]
  set head {}
  while {[gets $input line] >= 0 && [string trim $line] ne ""} {
    append head $line \n
  }
  close $input
  if {![regexp "^module $design \\((\[^;\]*)\\);(.*)$" $head -> port_list declarations]} {
    error "no port list of $design at the head of $::env(NETLIST)"
  }
  set connections {}
  foreach port [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list] {
    lappend connections ".$port\($port\)"
  }
  set wrapper $::env(SLACK_FILE).wrapper.v
  set output [open $wrapper w]
  puts $output "module ${design}_context ($port_list);$declarations\n  $design u_block ([join $connections {, }]);\nendmodule"
  close $output
  read_verilog $wrapper
  link_design ${design}_context
}
set ::clock_tree_built 1

# IDEAL CONDITIONS
# write_timing_model leaves the derates out of its arcs and is run without input drivers, so its constraints hold
# for an ideal input edge. With CONDITIONS=ideal both views are timed that way, so that the model and the layout are
# compared on equal terms.
if {$::env(CONDITIONS) eq "ideal"} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
}
uplevel #0 [list source $::env(SDC_IN)]

if {$::env(CONDITIONS) eq "ideal"} {
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side $kind 1.0
    }
  }
}

# PORT SLACK
proc slack_of {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.4f $value]
}

set output [open $::env(SLACK_FILE) w]
puts $output "view $::env(VIEW) design $design corner $corner constraints $::env(SDC_IN)"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port direction] in {input output bidirect}} {
    lappend names [get_full_name $port]
  }
}
foreach name [lsort -dictionary -unique $names] {
  set port [get_ports $name]
  if {$name in $clock_ports} {
    puts $output "port $name clock none none"
    continue
  }
  puts $output "port $name [get_property $port direction] [slack_of $port slack_max] [slack_of $port slack_min]"
}
puts $output "end"
close $output
puts "port slack written to $::env(SLACK_FILE)"
