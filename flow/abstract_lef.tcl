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
}
