read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]

# FLOATING INPUT
lassign [split $::env(SPARE_BAD_PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
  error "no pin $::env(SPARE_BAD_PIN) in $::env(SPARE_DATABASE)"
}
set iterm [$inst findITerm $pin_name]
if {[$iterm getNet] eq "NULL"} {
  error "$::env(SPARE_BAD_PIN) has no net to take away"
}
# The spares and their tie nets are dont-touch, which odb enforces on edits too.
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
puts "disconnected $::env(SPARE_BAD_PIN) from [$net getName]"

# CLUSTER REMOVED
set removed {}
foreach inst [$block getInsts] {
  if {[string match spare_$::env(SPARE_BAD_CLUSTER)_* [$inst getName]]} {
    lappend removed $inst
  }
}
if {![llength $removed]} {
  error "no cluster $::env(SPARE_BAD_CLUSTER) in $::env(SPARE_DATABASE)"
}
if {[string match spare_$::env(SPARE_BAD_CLUSTER)_* $inst_name]} {
  error "the floating pin must lie outside the removed cluster"
}
puts "removed cluster $::env(SPARE_BAD_CLUSTER): [llength $removed] instances"
foreach inst $removed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}

write_db $::env(SPARE_BAD_DATABASE)
