set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design.tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)

# DATABASE
set database $::env(ODB)
if {[file extension $database] eq ".def"} {
  read_physical
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# MACROS
set srams {}
set chains {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $sram_macros [$master getName]] >= 0} {
    lappend srams [$inst getName]
  } elseif {[$master getName] eq "afton_chain"} {
    lappend chains [$inst getName]
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set srams [lsort -dictionary $srams]

# UTILIZATION
# Tie cells are left out, because they are made at global placement and the target holds at the floorplan.
if {$design eq "afton_chain"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie} [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set sram_area 0.0
  foreach name $srams {
    set master [[$block findInst $name] getMaster]
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $sram_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  check [expr {abs($utilization - 100 * $partition_utilization) <= 1.0}] \
    [format "partition utilization %.2f%% against %.0f%% +-1" $utilization [expr {100 * $partition_utilization}]]
}

# SRAM PLACEMENT
if {$design eq "afton_chain"} {
  check [expr {[llength $srams] == 4}] "four histogram SRAMs ([llength $srams] found)"
  set expected {R0 MX R0 MX}
  set previous -1
  set previous_top -1
  foreach name $srams orientation $expected {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orientation}] "$name is [$inst getOrient], expected $orientation"
    check [expr {[$box xMin] == [$core xMin]}] "$name stands on the west edge of the core"
    check [expr {[$box yMin] > $previous}] "$name lies north of the bank before it"
    if {$orientation eq "MX"} {
      set gap [expr {[microns [$box yMin]] - [microns $previous_top]}]
      check [expr {$gap >= $sram_pair_gap - 0.0005}] [format "%s stands %.3f um from the bank below it, at least %.2f" $name $gap $sram_pair_gap]
    }
    set previous [$box yMin]
    set previous_top [$box yMax]
  }
} else {
  check [expr {$chains eq {u_chain0 u_chain1 u_chain2 u_chain3}}] "four chains u_chain0 to u_chain3"
  set previous -1
  foreach name $chains {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    check [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient], expected R0"
    check [expr {$x > $previous}] "$name lies east of the chain before it"
    set offset [expr {fmod([microns $x] - [microns [lindex [[$block findInst u_chain0] getLocation] 0]], $strap_pitch)}]
    check [expr {min($offset, $strap_pitch - $offset) < 0.001}] "$name stands on the strap pitch"
    set previous $x
  }
  foreach pair {{u_chain0 u_chain1} {u_chain2 u_chain3}} {
    lassign $pair west east
    set gap [expr {[microns [[[$block findInst $east] getBBox] xMin]] - [microns [[[$block findInst $west] getBBox] xMax]]}]
    check [expr {$gap <= 25.0}] [format "channel between %s and %s is %.2f um, at most 25" $west $east $gap]
  }
  set orientations [expr {[llength $srams] == 1 ? {R0} : {MX R0}}]
  set previous -1
  foreach name $srams orientation $orientations {
    set inst [$block findInst $name]
    check [expr {[$inst getOrient] eq $orientation}] "$name is [$inst getOrient], expected $orientation"
    check [expr {[[$inst getBBox] yMin] > $previous}] "$name lies north of the table before it"
    set previous [[$inst getBBox] yMin]
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu [expr {$design eq "afton_chain" ? $sram_halo : $macro_halo}]]
foreach name [concat $srams $chains] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set rows_inside 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr rows_inside
    }
  }
  # Cells are judged by their centers, which global placement already keeps out of the keep-outs.
  set cells_inside 0
  foreach inst $cells {
    set area [$inst getBBox]
    set x [expr {([$area xMin] + [$area xMax]) / 2}]
    set y [expr {([$area yMin] + [$area yMax]) / 2}]
    if {[$inst isPlaced] && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr cells_inside
    }
  }
  check [expr {$rows_inside == 0 && $cells_inside == 0}] \
    "keep-out of $name [box_text $box] holds no row ($rows_inside) and no cell ($cells_inside)"
}

# PIN SIDES
set expected_edge [dict create]
set order [open $::env(FLOW_DIR)/$design.pins]
while {[gets $order line] >= 0} {
  dict set expected_edge [lindex $line 2] [lindex $line 0]
}
close $order
set wrong {}
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set name [$bterm getName]
  set box "NULL"
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
  }
  if {$box eq "NULL"} {
    lappend missing $name
    continue
  }
  set edge other
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  if {![dict exists $expected_edge $name] || [dict get $expected_edge $name] ne $edge} {
    lappend wrong "$name on $edge"
  }
}
check [expr {[llength $missing] == 0}] "every signal port has a pin ([llength $missing] missing: [lrange $missing 0 4])"
check [expr {[llength $wrong] == 0}] "every pin on the edge of its pin order ([llength $wrong] wrong: [lrange $wrong 0 4])"

# SCAN CHAINS
set port_count [expr {$design eq "afton_chain" ? 2 : 10}]
set stitched [expr {$design eq "afton_chain" ? {0 1} : {8 9}}]
set flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    incr flops
  }
}
set visited 0
foreach index $stitched {
  set port [$block findBTerm "scan_in\[$index\]"]
  set length 0
  set last ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set last [$iterm getInst]
        set next [[$last findITerm Q] getNet]
        incr length
        break
      }
    }
    if {$length > $flops} {
      break
    }
    set net $next
    if {$next ne "NULL"} {
      set ends 0
      foreach bterm [$next getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set ends 1
        }
      }
      if {$ends} {
        break
      }
    }
  }
  set reaches [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$index\]"] >= 0}]
  check [expr {$length > 0 && $reaches}] "scan chain $index runs from scan_in to scan_out through $length flops"
  if {$last ne ""} {
    check [expr {![regexp {stage1} [$last getName]]}] "scan chain $index ends on [$last getName], not on a synchronizer first stage"
  }
  incr visited $length
}
check [expr {$visited == $flops && $flops > 0}] "the stitched chains hold all $flops scan flops ($visited)"

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] 1]
set expected_top [expr {$design eq "afton_chain" ? "Metal5" : "TopMetal1"}]
check [expr {$top_layer eq $expected_top}] "signal routing ends on $top_layer, expected $expected_top"
set forbidden [[ord::get_db_tech] findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $forbidden} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $forbidden} {
        incr shapes
      }
    }
  }
}
check [expr {$shapes == 0}] "no shapes on TopMetal2 ($shapes found)"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
