# Every layer that the partition routes on is obstructed whole, so the top never routes over it there. TopMetal1
# keeps only the supply straps, which are the partition's supply pins, and the top routes across it there.
proc write_partition_abstract {lef} {
  write_abstract_lef -bloat_occupied_layers $lef.raw
  set die [[ord::get_db_block] getDieArea]
  set box [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set input [open $lef.raw]
  set text [read $input]
  close $input
  set start [string first "  OBS" $text]
  set end [string first "  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 120 "no obstruction section in $lef.raw"
  }
  set obstruction "  OBS\n"
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
    append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
  }
  set output [open $lef w]
  puts -nonewline $output "[string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $end end]"
  close $output
  file delete $lef.raw
  add_pin_antennas $lef --effective-gate 200
}

# ANTENNA FIGURES
# write_abstract_lef gives no pin an antenna figure, so the top's check_antennas sees no gate behind a partition's
# input and never repairs the wire that the top brings to it. On release 1.2's top the kit's rule deck with each
# layer's connectivity counted as it is etched found 28 chain gates over the ratio of 200 (up to 324), all inputs
# whose long Metal4 at the top reaches its driver only through Metal5, while both levels' own checks passed
# (runs/antenna.rst). flow/pin_antenna.py gives each input pin the gate area and metal behind it. With
# --effective-gate the gate area is lowered by the pin's metal inside the block over the kit's ratio of 200, because
# OpenROAD's checker reads a block pin's gate area but not its partial metal.
proc add_pin_antennas {lef args} {
  set def $lef.antenna.def
  write_def $def
  set views [list $::cell_lef]
  foreach macro $::sram_macros {
    lappend views [macro_view $macro lef]
  }
  foreach macro $::hard_macros {
    lappend views [hard_view lef]
  }
  set summary [exec python3 $::env(FLOW_DIR)/pin_antenna.py {*}$args $lef $def $::tech_lef {*}$views]
  file delete $def
  puts $summary
}
