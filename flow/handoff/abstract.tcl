source $::env(FLOW_DIR)/afton_agc.tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef $::env(LEF_FILE)
set die [$block getDieArea]
set strap_layer [$tech findLayer TopMetal1]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}

# SIGNAL PINS
write_abstract_lef $lef.raw
set input [open $lef.raw]
set raw [read $input]
close $input
file delete $lef.raw
set header_end [string first "  PIN " $raw]
set header [string range $raw 0 [expr {$header_end - 1}]]
set signal_pins {}
set keep 0
foreach line [split $raw \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set keep [expr {[[$block findBTerm $name] getSigType] ni {POWER GROUND}}]
  }
  if {[regexp {^  OBS} $line]} {
    break
  }
  if {$keep} {
    append signal_pins $line \n
  }
  if {[regexp {^  END (\S+)$} $line]} {
    set keep 0
  }
}

# SUPPLY STRAPS
# A supply pin is every TopMetal1 shape of its net, the top's straps and the chains' own, so that the chip's TopVia2
# can land anywhere along them. Shapes in one column are joined where they touch or overlap.
proc merge_columns {boxes} {
  set merged {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box x0 y0 x1 y1
    if {[llength $merged]} {
      lassign [lindex $merged end] a0 b0 a1 b1
      if {$a0 == $x0 && $a1 == $x1 && $y0 <= $b1} {
        lset merged end [list $a0 $b0 $a1 [expr {max($b1, $y1)}]]
        continue
      }
    }
    lappend merged $box
  }
  return $merged
}

set straps {}
foreach net $supply_nets {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {$layer eq $strap_layer} {
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 60 "[$net getName] has no TopMetal1 shape for a supply pin"
  }
  dict set straps [$net getName] [merge_columns $boxes]
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set supply_pins {}
dict for {name boxes} $straps {
  set use [string tolower [[$block findNet $name] getSigType]]
  append supply_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE [string toupper $use] ;\n    PORT\n      LAYER TopMetal1 ;\n"
  foreach box $boxes {
    append supply_pins "        RECT [join [lmap value $box {microns $value}]] ;\n"
  }
  append supply_pins "    END\n  END $name\n"
}

# OBSTRUCTIONS
# Every layer from Metal1 to TopVia1 is obstructed whole, because the chip routes nothing over the block below
# TopMetal2. TopMetal1 is obstructed between the straps, one spacing clear of them, and TopVia2 and TopMetal2 are
# left free.
set obstruction "  OBS\n"
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] <= [[$tech findLayer Cont] getNumber]} {
    continue
  }
  if {$layer eq $strap_layer} {
    break
  }
  append obstruction "    LAYER [$layer getName] ;\n      RECT [join [lmap value $die_box {microns $value}]] ;\n"
}

set spacing [$strap_layer getSpacing]
set edges [list [$die xMin] [$die xMax]]
set cleared {}
foreach box [concat {*}[dict values $straps]] {
  lassign $box x0 y0 x1 y1
  set bloated [list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
    [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
  lappend cleared $bloated
  lappend edges [lindex $bloated 0] [lindex $bloated 2]
}
set edges [lsort -integer -unique $edges]
append obstruction "    LAYER TopMetal1 ;\n"
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach box $cleared {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend covered [list $y0 $y1]
    }
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y0 y1
    if {$y0 > $bottom} {
      append obstruction "      RECT [microns $left] [microns $bottom] [microns $right] [microns $y0] ;\n"
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$bottom < [$die yMax]} {
    append obstruction "      RECT [microns $left] [microns $bottom] [microns $right] [microns [$die yMax]] ;\n"
  }
}
append obstruction "  END\n"

set output [open $lef w]
puts -nonewline $output "$header$signal_pins$supply_pins${obstruction}END afton_agc\n\nEND LIBRARY\n"
close $output

# ANTENNA FIGURES
# Each input pin gets the gate area and the metal behind it, so that the chip's router can check the wires that it
# brings to the pin (flow/abstract_lef.tcl, flow/pin_antenna.py). The chip is given the true gate area.
source $::env(FLOW_DIR)/abstract_lef.tcl
add_pin_antennas $lef
puts "abstract written to $lef: [regexp -all -line {^  PIN } $signal_pins] signal pins, supply [dict keys $straps]"
