lassign $argv top_netlist chain_netlist out_dir
set top afton_agc
set partition afton_chain
set chain_count 10
set failures {}
source [file join [file dirname [info script]] netlist.tcl]

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# READ BOTH LEVELS
foreach file [list $top_netlist $chain_netlist] {
  if {![file readable $file]} {
    puts "FAIL: netlist $file is missing"
    exit 1
  }
  if {[catch {read_netlist $file} message]} {
    puts "FAIL: $message"
    exit 1
  }
}
foreach module [list $top $partition] {
  if {$module ni $modules} {
    puts "FAIL: module $module is not in the netlists"
    exit 1
  }
  build_maps $module
}

# TRACE EVERY CHAIN
# Chains 0 to 7 run through the partitions, two in each, and 8 and 9 through the top's own flops.
set lengths {}
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  if {[catch {trace $top "scan_in\[$index\]"} result]} {
    fail "chain $index: $result"
    lappend lengths -1
    continue
  }
  lassign $result flops end parity
  set length [llength $flops]
  lappend lengths $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at $end"
  }
  if {$parity} {
    fail "chain $index inverts its data"
  }
  if {$length == 0} {
    fail "chain $index holds no flop"
  } else {
    puts [format "chain %d: %d flops, %s to %s" $index $length [lindex $flops 0] [lindex $flops end]]
  }
  foreach flop $flops {
    dict incr on_chain $flop
  }
}

# EVERY SCAN FLOP ON EXACTLY ONE CHAIN
# Spare flops (spare_*) are on no chain by design. They are counted apart, and their test enable is held to a tie.
proc is_spare {path} {
  return [string match spare_* [lindex [split $path /] end]]
}

set all {}
set spares {}
foreach flop [all_flops $top ""] {
  if {[is_spare $flop]} {
    lappend spares $flop
  } else {
    lappend all $flop
  }
}
set missing {}
foreach flop $all {
  if {![dict exists $on_chain $flop]} {
    lappend missing $flop
  } elseif {[dict get $on_chain $flop] > 1} {
    fail "$flop is on [dict get $on_chain $flop] chains"
  }
}
puts "scan flops in the hierarchy: [llength $all], on chains: [dict size $on_chain]"
puts "spare flops in the hierarchy: [llength $spares], on no chain, listed in $out_dir/spare_flops.txt"
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}

# TEST ENABLES
# Every scan flop and clock gate must take its test enable from scan_en, and every spare flop from a tie-low cell.
proc tied_low {module instance pin} {
  if {![info exists ::connection($module,$instance,$pin)]} {
    return 0
  }
  set net [lindex $::connection($module,$instance,$pin) 0]
  if {![info exists ::drivers($module,$net)] || [llength $::drivers($module,$net)] != 1} {
    return 0
  }
  lassign [lindex $::drivers($module,$net) 0] instance pin
  return [expr {$instance ne "=assign" && $::master($module,$instance) eq "sg13g2_tielo" && $pin eq "L_LO"}]
}

foreach module [list $top $partition] {
  set wrong 0
  set first ""
  set spare_wrong 0
  set spare_first ""
  foreach instance $::instances($module) {
    set cell $::master($module,$instance)
    if {[is_scan_flop $cell] && [is_spare $instance]} {
      if {![tied_low $module $instance SCE]} {
        incr spare_wrong
        if {$spare_first eq ""} {
          set spare_first "$instance.SCE"
        }
      }
      continue
    }
    if {![is_scan_flop $cell] && ![regexp {^sg13g2_slgcp_} $cell] && $cell ni $::modules} {
      continue
    }
    set pin [expr {$cell in $::modules ? "scan_en" : "SCE"}]
    set net [lindex $::connection($module,$instance,$pin) 0]
    if {[source_port $module $net] ne "scan_en"} {
      incr wrong
      if {$first eq ""} {
        set first "$instance.$pin"
      }
    }
  }
  if {$wrong > 0} {
    fail "$module: $wrong test enables do not come from scan_en, first $first"
  }
  if {$spare_wrong > 0} {
    fail "$module: $spare_wrong spare flops have a test enable that no tie-low cell drives, first $spare_first"
  }
}

# SPARE FLOPS
file mkdir $out_dir
set channel [open $out_dir/spare_flops.txt w]
puts $channel [join $spares "\n"]
close $channel

# RESULTS FOR THE SIMULATION
set channel [open $out_dir/lengths.args w]
for {set index 0} {$index < $chain_count} {incr index} {
  puts $channel "+length$index=[lindex $lengths $index]"
}
close $channel

if {[llength $failures] > 0} {
  puts "trace: [llength $failures] faults"
  exit 1
}
puts "trace: every chain complete"
