read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE AND ROWS
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getDieArea]]
foreach row [$block getRows] {
  puts $out [box_line row [$row getBBox]]
}

# INSTANCES
# Fill cells are left out, because they would shade every row as fully used.
set counts [dict create block 0 cell 0 spare 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    utl::error FLW 150 "[$inst getName] is not placed"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [$inst getOrigin] x y
    set box [$inst getBBox]
    puts $out "block [$master getName] [$inst getOrient] $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr counts block
  } elseif {[$master isCore] && ![$master isFiller]} {
    set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "cell"}]
    puts $out [box_line $kind [$inst getBBox]]
    dict incr counts $kind
  }
}
close $out
if {[dict get $counts cell] == 0} {
  utl::error FLW 151 "no placed standard cell in $::env(ODB)"
}
puts "picture: [dict get $counts block] macros, [dict get $counts cell] cells, [dict get $counts spare] spares,\
  [llength [$block getRows]] rows from [$block getName]"
