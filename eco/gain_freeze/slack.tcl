# Setup slack at the output of every released cell, on the released extraction, for cones.py.
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_timing {slow fast}
read_db $::env(RELEASED_DIR)/eco.odb
read_constraints
read_spef $::env(RELEASED_DIR)/final.spef
set block [ord::get_db_block]
set out [open $::env(SLACK_FILE) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error ECO 20 "no timing pin for $name"
    }
    set slack [get_property $pin slack_max]
    puts $out "$name $slack"
    incr count
  }
}
close $out
puts "slack written for $count released cell outputs"
