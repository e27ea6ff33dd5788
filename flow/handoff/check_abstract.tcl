# UNLOADED names the input pins that reach no gate, which carry no antenna figures.
lassign $argv lef_file order_file result_file unloaded
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# LEF
set macro ""
set pins {}
set obstructions {}
set section ""
set line_number 0
set input [open $lef_file]
while {[gets $input line] >= 0} {
  incr line_number
  regsub -all {\s+} [string trim $line] " " clean
  switch -regexp -matchvar match -- $clean {
    {^$} - {^VERSION } - {^BUSBITCHARS } - {^DIVIDERCHAR } - {^UNITS$} - {^DATABASE MICRONS } - {^END UNITS$} -
    {^FOREIGN } - {^CLASS } - {^ORIGIN } - {^SYMMETRY } - {^SHAPE } - {^PORT$} - {^END$} -
    {^END LIBRARY$} {}
    {^DIRECTION (\S+) ;$} {
      dict set pins $section direction [lindex $match 1]
    }
    {^ANTENNAPARTIALMETALAREA (\S+) LAYER (\S+) ;$} - {^ANTENNAMODEL OXIDE1 ;$} {}
    {^ANTENNAGATEAREA (\S+) LAYER (\S+) ;$} {
      if {![string is double -strict [lindex $match 1]]} {
        fail "$lef_file:$line_number: unparsed line: $line"
      } else {
        dict set pins $section gate [lindex $match 1]
      }
    }
    {^MACRO (\S+)$} {
      set macro [lindex $match 1]
    }
    {^SIZE (\S+) BY (\S+) ;$} {
      lassign [lrange $match 1 2] width height
    }
    {^PIN (\S+)$} {
      set section [lindex $match 1]
      dict set pins $section {use SIGNAL shapes {} direction {} gate {}}
    }
    {^USE (\S+) ;$} {
      dict set pins $section use [lindex $match 1]
    }
    {^OBS$} {
      set section OBS
    }
    {^LAYER (\S+) ;$} {
      set layer [lindex $match 1]
    }
    {^RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      set rect [lrange $match 1 4]
      if {$section eq "OBS"} {
        dict lappend obstructions $layer $rect
      } else {
        dict with pins $section {
          lappend shapes [list $layer {*}$rect]
        }
      }
    }
    {^END (\S+)$} {
      set section ""
    }
    default {
      fail "$lef_file:$line_number: unparsed line: $line"
    }
  }
}
close $input
if {$macro eq "" || ![info exists width]} {
  fail "$lef_file: no MACRO with a SIZE"
  set width 0
  set height 0
}

# PIN ORDER
set order {}
set input [open $order_file]
while {[gets $input line] >= 0} {
  if {[llength $line] != 3} {
    fail "$order_file: unparsed line: $line"
    continue
  }
  lassign $line edge region pin
  dict set order $pin [list $edge $region]
}
close $input

# SIGNAL PINS
set positions {}
dict for {pin data} $pins {
  if {[dict get $data use] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $order $pin]} {
    fail "$pin is in the abstract and not in the pin order"
    continue
  }
  set edges {}
  foreach shape [dict get $data shapes] {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    dict set positions $pin [expr {$x0 == 0 || $x1 == $width ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  }
  set edges [lsort -unique $edges]
  set expected [lindex [dict get $order $pin] 0]
  if {$edges ne [list $expected]} {
    fail "$pin is on the [expr {[llength $edges] ? [join $edges " and "] : "no"}] edge, and the pin order puts it on the $expected edge"
  }
}
dict for {pin place} $order {
  if {![dict exists $pins $pin]} {
    fail "$pin is in the pin order and not in the abstract"
  }
}

# ANTENNA FIGURES
# Every input signal pin gives the gate area behind it (flow/pin_antenna.py), or the chip's router cannot check the
# wires that it brings to the pin.
dict for {pin data} $pins {
  if {[dict get $data use] in {POWER GROUND} || [dict get $data direction] ne "INPUT"} {
    continue
  }
  set has_gate [expr {[string is double -strict [dict get $data gate]] && [dict get $data gate] > 0}]
  if {$pin in $unloaded} {
    if {$has_gate} {
      fail "$pin is listed as an input with no load, but has an antenna gate area"
    }
  } elseif {!$has_gate} {
    fail "$pin is an input with no antenna gate area"
  }
}

# Pins of one group follow the order file from low to high coordinate, as the pin placement lays them out.
set previous {}
dict for {pin place} $order {
  if {![dict exists $positions $pin]} {
    continue
  }
  if {[dict exists $previous $place]} {
    lassign [dict get $previous $place] last_pin last_position
    if {[dict get $positions $pin] <= $last_position} {
      fail "$pin stands at [dict get $positions $pin] um, not after $last_pin at $last_position um as the pin order has it"
    }
  }
  dict set previous $place [list $pin [dict get $positions $pin]]
}

# SUPPLY PINS
set supply_shapes {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "no supply pin $name"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    fail "$name has USE [dict get $pins $name use], not $use"
  }
  set straps [lsearch -all -inline -index 0 [dict get $pins $name shapes] TopMetal1]
  if {![llength $straps]} {
    fail "$name has no shape on TopMetal1"
  }
  lappend supply_shapes {*}$straps
}

# OBSTRUCTIONS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
  }
}
if {[dict exists $obstructions TopMetal1]} {
  foreach rect [dict get $obstructions TopMetal1] {
    lassign $rect a0 b0 a1 b1
    foreach shape $supply_shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        fail "TopMetal1 obstruction $rect covers the supply strap [lrange $shape 1 end]"
      }
    }
  }
}

# TOPMETAL2
foreach layer {TopVia2 TopMetal2} {
  if {[dict exists $obstructions $layer]} {
    fail "obstruction on $layer, which belongs to the chip grid"
  }
  dict for {pin data} $pins {
    if {[lsearch -index 0 [dict get $data shapes] $layer] >= 0} {
      fail "$pin has a shape on $layer, which belongs to the chip grid"
    }
  }
}

# RESULT
set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] failures)" : "PASS"}]
set output [open $result_file w]
puts $output "abstract $lef_file against $order_file"
puts $output "signal pins [expr {[dict size $pins] - 2}], pin order entries [dict size $order]"
foreach failure $failures {
  puts $output "FAIL $failure"
}
puts $output "check-abstract: $verdict"
close $output
puts "check-abstract: $verdict"
exit [expr {[llength $failures] > 0}]
