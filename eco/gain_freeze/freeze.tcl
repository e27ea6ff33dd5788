source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::scan_enable_free 1
set start [clock seconds]
set released $::env(RELEASED_DIR)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# RELEASED DATABASE
# The ECO starts from the released top after its own ECO stage, the database that the final stage writes out as
# final.odb, and the wires of that route stay wherever the patch leaves a net alone.
open_routed $released/eco.odb

# RELEASED SLACK
# The setup slack at every released pin that the patch reads, on the released extraction, before any edit.
read_spef $released/final.spef
set input [open $::env(BUILD_DIR)/patch.tcl]
set patch_text [read $input]
close $input
foreach {match name pin} [regexp -all -inline {\{([^{} ]+)\} ([A-Z][A-Z0-9_]*)} $patch_text] {
  set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
  if {[llength $sta_pin] == 1} {
    set released_slack($name/$pin) [get_property $sta_pin slack_max]
  }
}
puts "released slack recorded at [array size released_slack] pins that the patch reads"

# PATCH
# patch.tcl (cones.py) names each new cell and where each of its inputs comes from: a new cell's output, a pin of
# the released database (a register's output, or the driver of a net whose function the patch reuses), a port or a
# constant.
set new_cells {}
set new_ties 0
set disconnected {}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error ECO 1 "no cell $name in the libraries"
  }
  return $master
}

proc source_net {kind args} {
  switch $kind {
    cell {
      lassign $args name pin
      return [output_net [$::block findInst $name] $pin]
    }
    pin {
      lassign $args name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        utl::error ECO 3 "the patch reads $name/$pin, which the released database lacks"
      }
      return [output_net $inst $pin]
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        utl::error ECO 4 "no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    const {
      set name eco_freeze_tie_[incr ::new_ties]
      set cell [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $::block [master $cell] $name]
      lappend ::new_cells $inst
      return [output_net $inst $pin]
    }
  }
  utl::error ECO 5 "unknown source kind $kind"
}

proc eco_cell {name type} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error ECO 6 "cell $name exists already"
  }
  lappend ::new_cells [odb::dbInst_create $::block [master $type] $name]
}

# Where several released nets carry the function, the first is taken here and the nearest after placement.
set choices {}

proc choose {iterm kind args} {
  if {$kind eq "choice"} {
    set candidates [lindex $args 0]
    lappend ::choices [list $iterm $candidates]
    return [source_net pin {*}[lindex $candidates 0]]
  }
  return [source_net $kind {*}$args]
}

proc eco_connect {name pin args} {
  set iterm [[$::block findInst $name] findITerm $pin]
  $iterm connect [choose $iterm {*}$args]
}

# A new register takes the layout's scan flop, which has the functional flop's pins and the scan pins.
proc eco_register {name type} {
  if {$type ne "sg13g2_dfrbpq_1"} {
    utl::error ECO 7 "new register $name is a $type, which has no scan twin here"
  }
  set inst [odb::dbInst_create $::block [master sg13g2_sdfrbpq_1] $name]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_endpoint {name pin args} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 12 "no register $name in the released database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::disconnected $old
  }
  $iterm connect [choose $iterm {*}$args]
}

set new_registers {}
source $::env(BUILD_DIR)/patch.tcl
puts "patch: [llength $new_cells] new cells, [llength $new_registers] new registers, [llength $disconnected] register inputs moved"

# DEAD LOGIC
# The released cones in front of the moved register inputs lose their loads. Each cell whose outputs drive nothing
# but antenna diodes is removed with those diodes, and its input nets are looked at in turn. Registers, macros and
# ports stop the walk.
set swept {}
set work $disconnected
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set loads 0
  set driver NULL
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [lsearch -exact $new_cells $driver] >= 0} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach diode $diodes {
    lappend swept "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
set report [open $reports/freeze_swept.txt w]
puts $report [join $swept \n]
close $report
puts "dead logic: [llength $swept] cells removed"

# NEW REGISTER PINS
# The new flop takes its clock from the nearest leaf with room for a sink under the kit's fanout limit of 8 that
# hangs from the same root as its scan neighbour's, behind no clock gate. Its asynchronous reset pin gets a tie cell
# of its own, as every flop has, since the register's reset is synchronous, and its scan enable is its neighbour's.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell starts at the weighted mean of the released pins that it connects to, then of all its neighbours.
proc place_new {cells} {
  foreach inst $cells {
    set placed($inst) 0
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[info exists placed($neighbour)] && !$placed($neighbour)} {
            continue
          }
          # A released register pulls four times as hard, so that the last gate of a cone stands by the register
          # that it feeds (a trial lost 0.1 ns on two such wires of 45 fF), and a gate that reads registers stands
          # by them, which keeps the wires that they gain short (a trial lost 0.16 ns on the released path from
          # access_address[12]_reg).
          set weight [expr {[[$neighbour getMaster] isSequential] && ![info exists placed($neighbour)] ? 4 : 1}]
          lassign [inst_center $neighbour] x y
          incr sum_x [expr {$weight * $x}]
          incr sum_y [expr {$weight * $y}]
          incr count $weight
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        set placed($inst) 1
      }
    }
  }
  foreach inst $cells {
    if {!$placed($inst)} {
      utl::error ECO 8 "[$inst getName] connects to nothing placed"
    }
  }
}

foreach inst $new_registers {
  set name [$inst getName]
  set reset [odb::dbInst_create $block [master sg13g2_tiehi] ${name}_tiehi]
  lappend new_cells $reset
  [$inst findITerm RESET_B] connect [output_net $reset L_HI]
}
place_new $new_cells

proc refine_choices {} {
  set changed 0
  foreach choice $::choices {
    lassign $choice iterm candidates
    lassign [inst_center [$iterm getInst]] x y
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
      set driver [find_inst [lindex $candidate 0]]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [inst_center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      # A hold delay cell costs 0.9 ns at slow, so its output is taken only where nothing else carries the function.
      if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        set distance [expr {$distance + 1e12}]
      }
      if {$distance < $best_distance} {
        set best [output_net $driver [lindex $candidate 1]]
        set best_distance $distance
      }
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
      incr changed
    }
  }
  return $changed
}

for {set round 0} {$round < 3} {incr round} {
  set changed [refine_choices]
  puts "nearest drivers, round $round: $changed inputs moved"
  place_new $new_cells
}

# ISOLATION
# A released net that a gate drives on a path with little slack takes the patch's loads through a buffer of their
# own at its driver, so that the released path sees one small input instead of the new wires. Without it a first
# trial lost 0.43 ns at sign-off on a released decode path (access_address[12]_reg to table_data_low[9]_reg), whose
# nets had gained loads. A register's output keeps the new loads itself: buffered there, the access_address nets
# crossed the band cut west of the center twice and took it over its 60% of the tracks (416 nets).
set isolation_slack 1.5
set isolated 0
set released_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net ne "NULL" && [info exists pins_before([$net getName])]
        && [lsearch -exact {CLK SCD SCE RESET_B} $pin] < 0} {
      dict lappend released_nets [$net getName] $iterm
    }
  }
}
dict for {name loads} $released_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [lsearch -exact $new_cells [$driver getInst]] >= 0 || [[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set key [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  if {![info exists released_slack($key)] || $released_slack($key) >= $isolation_slack} {
    continue
  }
  set buffer_name eco_freeze_isolate_[incr isolated]
  set buffer [odb::dbInst_create $block [master sg13g2_buf_2] $buffer_name]
  lappend new_cells $buffer
  [$buffer findITerm A] connect $net
  set isolated_net [output_net $buffer X]
  foreach load $loads {
    $load disconnect
    $load connect $isolated_net
  }
  lassign [inst_center [$driver getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "released nets under $isolation_slack ns of slack that now feed the patch through a buffer: $isolated"

set scan_neighbour {holdoff[15]_reg}
set neighbour [find_inst $scan_neighbour]
if {$neighbour eq "NULL"} {
  utl::error ECO 9 "no scan neighbour $scan_neighbour"
}
# The clock tree's root of a net: its drivers are followed back through buffers and inverters to the first other
# cell (a clock gate or the clock multiplexer) or a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error ECO 17 "no clock root found within 64 stages of [$net getName]"
}

foreach inst $new_registers {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  set neighbour_clock [[$neighbour findITerm CLK] getNet]
  set root [clock_root $neighbour_clock]
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] && $net ne $neighbour_clock} {
      continue
    }
    if {[clock_root $net] ne $root} {
      continue
    }
    set sinks 0
    set domain_ok 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {[string match u_register_block.* [[$iterm getInst] getName]] || [string match u_gain_decision.* [[$iterm getInst] getName]]} {
          set domain_ok 1
        }
      }
    }
    if {!$domain_ok || $sinks >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [inst_center [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 10 "no leaf of the register block's clock tree with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "%s: clock from %s, whose buffer is %.1f um away, on the tree of %s as %s" [$inst getName] [$best getName] \
    [expr {$best_distance / 1000.0}] $root $scan_neighbour]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
}

# SCAN STITCH
# The new flop goes into the clk_smp chain right after its neighbour in the register block: it takes over the
# neighbour's scan output net as its SCD, and the flop that followed now shifts from the new flop.
set next_scan {}
foreach iterm [[[$neighbour findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend next_scan $iterm
  }
}
if {[llength $next_scan] != 1 || [llength $new_registers] != 1} {
  utl::error ECO 11 "scan neighbour $scan_neighbour feeds [llength $next_scan] scan inputs directly, one expected"
}
set register [lindex $new_registers 0]
set following [lindex $next_scan 0]
set chain_net [$following getNet]
$following disconnect
[$register findITerm SCD] connect $chain_net
$following connect [output_net $register Q]
puts "scan: [[$following getInst] getName] now shifts from [$register getName], which shifts from $scan_neighbour"

# LEGALIZE
legalize
puts "placed: [elapsed]"

# TIMING
# Untouched nets keep their extracted parasitics from the released route, and the patch's nets are estimated from
# placement, which also keeps repair_design off the global routes of the routed nets (RSZ-0074). Repair then works
# as the release's ECO stage did.

estimate_parasitics -placement
read_spef $released/final.spef
report_slack "patched, before repair" $reports/freeze_before_checks.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 -corner slow > $reports/freeze_before_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > $reports/freeze_before_hold.txt

# REPAIR
set eco_setup_margin [expr {$setup_margin + 0.25}]
repair_electrical
report_slack "patched, after electrical repair" $reports/freeze_electrical_checks.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 -corner slow > $reports/freeze_electrical_setup.txt
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}
keep_released_masters
legalize
report_slack "patched, after repair" $reports/freeze_repair_checks.txt
puts "repair done: [elapsed]"

# COUNTS
set touched [touched_nets]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    incr added
  } elseif {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange $cell_before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[array size cell_before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed, $moved moved, [dict size $touched] nets touched"
set report [open $reports/freeze_nets.txt w]
dict for {name net} $touched {
  puts $report $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
global_route -end_incremental -congestion_report_file $reports/freeze_congestion.rpt
puts "global route done: [elapsed]"

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set drc_report $reports/freeze_drc.rpt
set access_nets {}
reroute
puts "detailed route done: [elapsed]"

# ANTENNAS AND NAMES
repair_antenna_rounds
name_new_cells
save_checkpoint route
puts "patch and route: [elapsed]"

# RECORD
# Cells and nets as sign-off's frozen check counts them are in its own report. These lists serve the run record. The
# routed database is then extracted by the release's route_rc stage, and repair.tcl mends timing on the routed
# wires.
set touched [touched_nets]
set report [open $reports/freeze_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  } elseif {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
    puts $report "resized [$inst getName] [lindex $cell_before($name) 0] [[$inst getMaster] getName]"
  }
}
close $report
puts "after the route: [dict size $touched] nets touched, [llength $access_nets] more rerouted for pin access"
