# ANTENNA MARGIN
# A level that sets route_antenna_margin gives a diode to every gate whose cumulative ratio stands within that margin
# of a limit, after detailed routing (flow/route.tcl) and after the ECO's route (flow/eco.tcl), because the kit's rule
# deck read layer by layer finds a few percent more than OpenROAD's checker: a macro pin's own metal and each cell's
# Metal1 are left out of the checker's sums, and the checker counts a driver's diffusion of under 0.16 um2, which the
# deck does not (runs/antenna.rst). repair_antennas -ratio_margin does not serve: it left a cumulative ratio of 198
# against 200 with a margin of 10%.

proc gates_near_limit {report margin} {
  set found {}
  set net ""
  set pin ""
  set ratio ""
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      continue
    }
    if {[regexp {^  Pin: +(\S+) \(} $line -> pin]} {
      continue
    }
    if {[regexp {^ +Cumulative area ratio: +([-0-9.]+)$} $line -> ratio]} {
      continue
    }
    if {[regexp {^ +Required ratio: +([-0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$ratio ne "" && $limit > 0 && $limit < 1000 && $ratio > $limit * (1 - $margin / 100.0)} {
        dict set found $pin $net
      }
      set ratio ""
    }
  }
  close $input
  return $found
}
# Each diode stands at its gate's pin, legalized with every other cell locked. ROUTE is the command that routes the
# touched nets again.
proc add_margin_diodes {margin reports tag route} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  for {set round 1} {$round <= 2} {incr round} {
    check_antennas -verbose -report_file $reports/${tag}_antenna_ratios.txt
    set gates [gates_near_limit $reports/${tag}_antenna_ratios.txt $margin]
    puts "antenna round $round: [dict size $gates] gate pins within $margin% of a cumulative limit"
    if {[dict size $gates] == 0} {
      return
    }
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set touched [dict create]
    set count 0
    dict for {pin net_name} $gates {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        utl::error FLW 140 "the antenna report names $pin, which is no pin of this block"
      }
      set net [$term getNet]
      set box [$term getBBox]
      set diode [odb::dbInst_create $block $diode_master ${tag}_antenna_margin_${round}_[incr count]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set touched [$net getName] $net
      puts "antenna diode [$diode getName] on [$net getName] for $pin"
    }
    global_connect
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
    uplevel #0 $route
  }
  check_antennas -verbose -report_file $reports/${tag}_antenna_ratios.txt
  set gates [gates_near_limit $reports/${tag}_antenna_ratios.txt $margin]
  puts "antenna margin: [dict size $gates] gate pins still within $margin% of a cumulative limit"
}
