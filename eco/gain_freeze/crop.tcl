# Boxes for the ECO's layout crop: every placed standard cell of the database, marked new (eco_freeze_* and
# freeze_reg*) or released, and, from the released database, the cells that the patch swept.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) $::env(BOXES_MODE)]
if {$::env(BOXES_MODE) eq "w"} {
  puts $out "dbu [$block getDbUnitsPerMicron]"
}
set swept {}
if {[info exists ::env(SWEPT)]} {
  set input [open $::env(SWEPT)]
  foreach line [split [read $input] "\n"] {
    if {[llength $line] > 0} {
      lappend swept [lindex $line 0]
    }
  }
  close $input
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[info exists ::env(SWEPT)]} {
    if {[lsearch -exact $swept $name] < 0} {
      continue
    }
    set kind swept
  } elseif {[string match eco_freeze_* $name] || [string match freeze_reg* $name]} {
    set kind new
  } else {
    set kind released
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $out
puts "crop: $count cells from [$block getName]"
