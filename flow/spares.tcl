
# PLACED CELLS
set spare_points $::env(BUILD_DIR)/spare_points.txt
set spare_sites $::env(BUILD_DIR)/spare_sites.txt
set points [open $spare_points w]
set chains {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    if {[$master getName] eq "afton_chain"} {
      lappend chains [$inst getBBox]
    }
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isSequential] ? "register" : "cell"}]
  puts $points [format "%s %.2f %.2f %s" $kind [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
    [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}] [string map {\\ ""} [$inst getName]]]
}

# Every port gets a buffer at placement, so the ports are covered as cells are.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  puts $points [format "port %.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TOP REGIONS
if {[llength $chains] > 0} {
  set band_top [lindex [lsort -integer [lmap box $chains {$box yMin}]] 0]
  set strip_bottom [lindex [lsort -integer -decreasing [lmap box $chains {$box yMax}]] 0]
  puts $points [format "outline band_top %.2f" [ord::dbu_to_microns $band_top]]
  puts $points [format "outline strip_bottom %.2f" [ord::dbu_to_microns $strip_bottom]]
  puts $points [format "outline west_end %.2f" [expr {[ord::dbu_to_microns [$core xMin]] + $apb_width}]]

  # Repair and the clock tree add repeaters and clock buffers later, anywhere along the band and in the center, so
  # every row there counts as placed, except under a macro.
  set edges [lsort -integer -index 0 [lmap box $chains {list [$box xMin] [$box xMax]}]]
  set center_left 0
  set center_right 0
  foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    if {[lindex $east 0] - [lindex $west 1] > $center_right - $center_left} {
      set center_left [lindex $west 1]
      set center_right [lindex $east 0]
    }
  }
  set step [ord::microns_to_dbu 10.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_top} {
      set left [$box xMin]
      set right [$box xMax]
    } elseif {$y < $strip_bottom} {
      set left [expr {max([$box xMin], $center_left)}]
      set right [expr {min([$box xMax], $center_right)}]
    } else {
      continue
    }
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
      set inside 0
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        puts $points [format "cell %.2f %.2f row" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
}
close $points

# SITES
exec python3 $::env(FLOW_DIR)/spare_sites.py $spare_points $spare_sites --design $::env(DESIGN) \
  --radius $spare_radius >@ stdout

# SPARE CLOCKS
# A register with a tied clock is clocked in no mode, which sign-off refuses, so each spare flop hangs on the root of
# its region's own clock (settings: spare_clocks). Its data, scan and reset pins are tied low, so it holds 0.
foreach {region net_name} $spare_clocks {
  set spare_clock($region) [$block findNet $net_name]
  if {$spare_clock($region) eq "NULL"} {
    utl::error FLW 140 "spare clock net $net_name of region $region not found"
  }
}

# CLUSTERS
# Each cluster is laid out in three rows around its site, with its flop and first NAND2 in the middle of the middle
# row, and detailed placement then legalizes it with the rest. Inputs share a tie cell by eight at most, the kit's
# fanout limit.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spares {}
set spare_nets {}
set sites [open $spare_sites r]
while {[gets $sites line] >= 0} {
  lassign $line cluster x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set region [regsub {_[0-9]+$} $cluster ""]
  set masters [lmap cell [dict get $spare_mixes $region] {string cat sg13g2_ $cell}]

  set keys {}
  set others {}
  foreach master_name $masters {
    if {$master_name eq "sg13g2_sdfrbpq_1" && [lsearch $keys $master_name] < 0 || \
        $master_name eq "sg13g2_nand2_1" && [lsearch $keys $master_name] < 0} {
      lappend keys $master_name
    } else {
      lappend others $master_name
    }
  }
  array unset row_cells
  array set row_width {0 0 1 0 2 0}
  set row_cells(0) {}
  set row_cells(2) {}
  foreach master_name $keys {
    incr row_width(1) [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set middle_others {}
  foreach master_name $others {
    set row [lindex [lsort -integer -index 1 [list [list 0 $row_width(0)] [list 1 $row_width(1)] [list 2 $row_width(2)]]] 0 0]
    incr row_width($row) [[[ord::get_db] findMaster $master_name] getWidth]
    if {$row == 1} {
      lappend middle_others $master_name
    } else {
      lappend row_cells($row) $master_name
    }
  }
  set half [expr {[llength $middle_others] / 2}]
  set row_cells(1) [concat [lrange $middle_others 0 [expr {$half - 1}]] $keys [lrange $middle_others $half end]]

  # A cluster inside a placement region joins its group, or legalization pushes it out of the region.
  set cluster_group ""
  foreach group [$block getGroups] {
    set group_region [$group getRegion]
    if {$group_region eq "NULL"} {
      continue
    }
    foreach box [$group_region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set cluster_group $group
      }
    }
  }

  set inputs {}
  array unset count
  foreach row {0 1 2} {
    set left [expr {$x - $row_width($row) / 2}]
    set row_y [expr {$y + ($row - 1) * $row_height}]
    foreach master_name $row_cells($row) {
      set master [[ord::get_db] findMaster $master_name]
      set short [string map {sg13g2_ ""} $master_name]
      set index [expr {[info exists count($short)] ? [incr count($short)] : [set count($short) 0]}]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$index]
      $inst setLocation [expr {$left - $left % $site_width}] $row_y
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      lappend spares $inst
      if {$cluster_group ne ""} {
        $cluster_group addInst $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $spare_clock($region)
        } else {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$index]
    $tie setLocation [expr {$x - $x % $site_width}] $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    if {$cluster_group ne ""} {
      $cluster_group addInst $tie
    }
    set net [odb::dbNet_create $block spare_${cluster}_tie_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend spare_nets $net
  }
}
close $sites
global_connect
detailed_placement

# KEEP
# Every spare is locked where it was legalized. The gates, ties and tie nets are kept from repair and resizing. The
# flops stay free, because the tree builder stops on a dont-touch register.
set record [open $::env(BUILD_DIR)/spares.txt w]
foreach inst $spares {
  $inst setPlacementStatus LOCKED
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  puts $record [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $record
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spares] cells, [llength $spare_nets] tie nets"
