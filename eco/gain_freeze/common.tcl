# A routed database, ready for edits: fillers out, the global router in its incremental mode before any parasitics
# are estimated (its restart on a routed database drops the routes that an estimate reads), and every cell and net
# recorded, so that new, resized and moved cells and the nets that they touch can be found.
proc open_routed {odb} {
  global block cell_before pins_before
  read_timing {slow fast}
  read_db $odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  set block [ord::get_db_block]
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The database escapes the brackets of instance names.
proc find_inst {name} {
  return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Only new and resized cells move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::cell_before($name)] && [lindex $::cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::cell_before($name)] || $::cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  return $touched
}

proc report_slack {label file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set input [open $file]
  set violations [regexp -all {\(VIOLATED\)} [read $input]]
  close $input
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "$label: $violations electrical violations"
  return $violations
}

# repair_design builds its trees from global routes and stops with RSZ-0074 on a net whose guides do not join every
# pin. Such a net is kept out of repair for the moment, and the run is tried again.
proc repair_electrical {} {
  set held {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {repair_design -match_cell_footprint -max_wire_length $::max_wire_length} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\][^\n]*and net '([^']+)'} $messages -> net_name] || [llength $held] >= 40} {
      utl::error ECO 13 "repair_design failed: $message"
    }
    lappend held $net_name
    [$::block findNet $net_name] setDoNotTouch 1
  }
  foreach net_name $held {
    [$::block findNet $net_name] setDoNotTouch 0
  }
  if {[llength $held] > 0} {
    puts "nets kept out of electrical repair (RSZ-0074): $held"
  }
}

# The router can stop with DRT-1231 on a pin of a net that the patch left alone, where a new cell now stands on
# that net's old access point. Such a net loses its wires too, and the route runs again, up to three times.
proc reroute {} {
  set route_args [list -output_drc $::drc_report -droute_end_iter $::route_iterations -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {[llength $pins] == 0 || $attempt >= 3} {
      utl::error ECO 14 "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set term [$::block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$::block findBTerm $pin]
      }
      if {$term eq "NULL"} {
        utl::error ECO 15 "DRT-1231 names $pin, which is no pin of this block"
      }
      set net [$term getNet]
      puts "DRT-1231 at $pin, wires of [$net getName] destroyed"
      lappend ::access_nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Diodes need free sites, so the fillers come out for each round and go back before the wires are mended.
proc repair_antenna_rounds {} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
    reroute
  }
  check_antennas -report_file [file rootname $::drc_report]_antennas.txt
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  if {$violations > 0} {
    write_db $::env(BUILD_DIR)/failed.odb
    utl::error ECO 16 "detailed route ends with $violations violations, see $::drc_report"
  }
}

# Cells that repair added take the patch's prefix, so that every cell of the ECO can be told from the released
# ones by name. Fillers keep theirs, which follow their place.
proc name_new_cells {} {
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::cell_before($name)] && ![string match eco_freeze_* $name] && ![string match freeze_reg* $name]
        && ![string match FILLER_* $name]} {
      $inst rename eco_freeze_$name
      incr renamed
    }
  }
  puts "cells added by repair, renamed: $renamed"
}

# Released cells keep their masters, so that the frozen placement holds: a released cell that repair resized gets
# its master back and stays where it was. Do-not-touch would also stop buffers at the cells' pins (RSZ-3006).
proc keep_released_masters {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match eco_freeze_* $name] || [string match freeze_reg* $name] || ![info exists ::cell_before($name)]} {
      continue
    }
    set master [lindex $::cell_before($name) 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "released cells resized by repair and given their masters back: $restored"
}
