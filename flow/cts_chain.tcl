source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
load_checkpoint place {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by eight at most.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none
set_propagated_clock [all_clocks]

# CLOCK NETS ACROSS THE SRAM COLUMN
# The tree builder places and sizes its buffers by straight lines from driver to loads, through the SRAMs, and its
# estimate does not see that the router must take such a net round the SRAM column or along its west edge, where
# the wire is over a millimetre long. Every tree net whose pins span an SRAM by more than a cluster diameter in both
# directions therefore gets the largest buffer as its driver, which keeps the slew at the far loads within the SDC's
# clock-path limit (0.50 ns) at slow. This is done before the levelling below, so that it and every repair after it
# see the new drivers. The log lists each net resized and the SRAM it spans.
set clock_driver_cell sg13g2_buf_16
proc net_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return $box
}
proc spans_macro {box limit} {
  lassign $box x0 y0 x1 y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set overlap_x [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
    set overlap_y [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
    if {$overlap_x > $limit && $overlap_y > $limit} {
      return [$inst getName]
    }
  }
  return ""
}
set resized 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[lsearch -exact $clock_buffers $master] < 0} {
    continue
  }
  set macro [spans_macro [net_box $net] [ord::microns_to_dbu $clock_cluster_diameter]]
  if {$macro ne ""} {
    replace_cell [[$driver getInst] getName] $clock_driver_cell
    puts "[$net getName]: spans $macro, driver [[$driver getInst] getName] resized from $master to $clock_driver_cell"
    incr resized
  }
}
puts "clock tree drivers across an SRAM resized: $resized"
detailed_placement

# SRAM CLOCKS
# The tree builder's delay buffers on the SRAMs' own tree stay, so that the SRAM clock pins arrive level with the
# histogram registers: the block's clk_smp skew counts every flop and SRAM. The SRAM's write hold at slow (0.77 ns)
# is met by hold repair on the data side instead (runs/second_pass.rst).
estimate_parasitics -placement

# LEAF BALANCE
# The tree builder leaves some registers on inner nets of its tree and its leaves up to a buffer level apart, which
# the whole top's clk_smp skew counts. clk_histogram's registers spread over 0.28 ns here, and 0.46 ns once routed,
# against 0.18 and 0.22 ns for clk_canceller's, so its tree is levelled: every group of registers on one net that
# arrives more than half a buffer before the tree's latest group is delayed by a buffer, ahead of the leaf's own
# driver where that drives registers only, or else between the net and its registers.
set leaf_buffer_delay 0.13             ;# sg13g2_buf_4 ahead of a leaf at slow, as measured at this stage
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late -1.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set late [expr {max($late, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {1e9 * $late}]
}

# The SRAMs count as registers to the timer, and their clock pins (A_CLK, B_CLK) are left out.
proc register_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict lappend groups [get_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $groups
}

# Registers on an inner net of the tree can stand far apart, on both sides of an SRAM pair, and one buffer in their
# middle would be legalized beside one of them and drive the others over a long wire. They are split into sets
# within one cluster diameter of each set's first register, and each set gets a buffer of its own.
proc nearby_sets {pins diameter} {
  set limit [ord::microns_to_dbu $diameter]
  set sets {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set index 0
    foreach entry $sets {
      lassign $entry first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
        break
      }
      incr index
    }
    if {$index == [llength $sets]} {
      lappend sets [list $x $y {}]
    }
    set entry [lindex $sets $index]
    lset sets $index 2 [concat [lindex $entry 2] [list [get_full_name $pin]]]
  }
  set result {}
  foreach entry $sets {
    lappend result [lindex $entry 2]
  }
  return $result
}

set leaf_index 0
foreach clock {clk_histogram} {
  for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set means [dict create]
    set groups [register_groups $clock]
    dict for {net pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
      }
      dict set means $net [expr {$sum / [llength $pins]}]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts [format "%s leaf groups, round %d: %d groups from %.3f to %.3f ns at slow, target %.3f ns" $clock $round \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      $target]
    set delayed 0
    dict for {net mean} $means {
      if {$mean > $target - $leaf_buffer_delay / 2} {
        continue
      }
      set db_net [$block findNet $net]
      set driver [$db_net getFirstOutput]
      # an SRAM's clock pins are no signal pins, so every load but the driver is looked at
      set registers_only 1
      foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getInst] findITerm CLK] eq "NULL"} {
          set registers_only 0
        }
      }
      if {$registers_only && $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set load_sets [list [list "[[$driver getInst] getName]/A"]]
      } else {
        set load_sets [nearby_sets [dict get $groups $net] $clock_cluster_diameter]
      }
      foreach loads $load_sets {
        set buffer_name clock_leaf_[incr leaf_index]
        insert_buffer -buffer_cell $clock_pad_buffer -load_pins $loads -buffer_name $buffer_name \
          -net_name ${buffer_name}_net
        # insert_buffer leaves the buffer at the old net's driver, from where it drove its loads over long wires at
        # up to 0.535 ns of slew, so it is moved to the middle of its loads
        set first [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
        set buffer [[[$first getNet] getFirstOutput] getInst]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] load_x load_y
          incr sum_x $load_x
          incr sum_y $load_y
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr delayed
      }
    }
    puts "$clock: $delayed groups delayed by a buffer"
    if {$delayed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# LATENCY MATCH
# clk_histogram has about a fifth of clk_canceller's sinks and comes out shallower. Both pins are driven from one tap,
# so the shallower root is padded with buffers until the mean arrivals at the registers agree within one buffer.
source /opt/signoff/sdc.tcl
proc clock_root_net {clock} {
  return [[[ord::get_db_block] findBTerm $clock] getNet]
}
set pad_index 0
for {set round 0} {$round < 8} {incr round} {
  set canceller [mean_clock_arrival clk_canceller slow]
  set histogram [mean_clock_arrival clk_histogram slow]
  puts [format "mean register arrival at slow: clk_canceller %.3f ns, clk_histogram %.3f ns" $canceller $histogram]
  set difference [expr {$canceller - $histogram}]
  set shallow clk_histogram
  if {$difference < 0} {
    set shallow clk_canceller
    set difference [expr {-$difference}]
  }
  if {$difference < $latency_match_step} {
    break
  }
  set net [clock_root_net $shallow]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [$iterm getName]
  }
  set buffer_name clock_pad_[incr pad_index]
  insert_buffer -buffer_cell $clock_pad_buffer -load_pins $loads -buffer_name $buffer_name -net_name ${buffer_name}_net
  # insert_buffer may number the names it is given, so the new buffer is found as the driver of the old loads
  set instance [[[[$block findITerm [lindex $loads 0]] getNet] getFirstOutput] getInst]
  set location [[lindex [[$block findBTerm $shallow] getBPins] 0] getBBox]
  $instance setLocation [$location xMin] [expr {[$location yMax] + [ord::microns_to_dbu 5.0]}]
  $instance setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}

# REPAIR
source $::env(FLOW_DIR)/cts_repair.tcl
save_checkpoint cts
