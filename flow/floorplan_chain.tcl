source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
load_checkpoint scan {slow}
set block [ord::get_db_block]

# AREA
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 10 "expected four histogram SRAMs, found [llength $srams]"
}
set core_area [expr {$cell_area / $partition_utilization + $sram_area}]
puts [format "cell area %.0f um2, SRAM area %.0f um2, core area at %.0f%% %.0f um2" $cell_area $sram_area [expr {100 * $partition_utilization}] $core_area]

# OUTLINE
# One chain and one plain channel make 14.5 TopMetal1 strap pitches, so that every chain origin at the top lies on a
# half pitch and four chains, three channels, the center and the band make a 5 to 1 outline (doc/plan.rst). The
# height then takes up the area to the nearest row.
set row_height 3.78
if {abs(2 * $chain_step_pitches - round(2 * $chain_step_pitches)) > 1e-6} {
  utl::error FLW 11 "a chain step of $chain_step_pitches strap pitches is not a whole number of half pitches"
}
set die_width [expr {$chain_step_pitches * $strap_pitch - $channel_width}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set rows [expr {round($core_area / $core_width / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows" $die_width $die_height [expr {$die_width - 2 * $core_margin_x}] $core_height $rows]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# HISTOGRAM COLUMN
# The banks stand in one column on the west edge. Banks 0 and 1 and banks 2 and 3 are back to back, so their pins face
# three channels: bank 0 the bottom one, banks 1 and 2 the middle one, bank 3 the top one. Each outer channel serves one
# bank and the middle channel two, which sets their heights in the ratio 1:2:1.
set names {}
foreach inst $srams {
  lappend names [$inst getName]
}
set srams {}
foreach name [lsort -dictionary $names] {
  lappend srams [$block findInst $name]
}

# The SRAM's NWell and Metal4 reach the edge opposite its pins, and its Metal2 comes within 0.03 um of it, so two banks
# back to back keep a gap between them. Abutted, their NWells and Metal2 break NW.b and M2.b of the kit's deck. Sign-off
# reads the SRAMs as black boxes and takes the two wells for two nets, so the gap also meets NW.b1 (1.8 um), the
# spacing of wells on different nets.
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set channel [expr {($core_height - 4 * $sram_height - 2 * $sram_pair_gap) / 4}]
set x [expr {$core_margin_x}]
set y0 [expr {$core_margin_y + round($channel / $row_height) * $row_height}]
set y2 [expr {$core_margin_y + round((3 * $channel + 2 * $sram_height + $sram_pair_gap) / $row_height) * $row_height}]
set column [list \
  [list $y0 R0] \
  [list [expr {$y0 + $sram_height + $sram_pair_gap}] MX] \
  [list $y2 R0] \
  [list [expr {$y2 + $sram_height + $sram_pair_gap}] MX]]
foreach inst $srams place $column {
  lassign $place y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}
puts [format "channels bottom %.2f middle %.2f top %.2f um" \
  [expr {$y0 - $core_margin_y}] [expr {$y2 - $y0 - 2 * $sram_height - $sram_pair_gap}] \
  [expr {$die_height - $core_margin_y - $y2 - 2 * $sram_height - $sram_pair_gap}]]

# KEEP-OUTS
# Placement blockages over each SRAM and its halo keep global placement out as well as the cut rows keep out
# legalization.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set halo [ord::microns_to_dbu $sram_halo]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# UTILIZATION
set free_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]] - $sram_area}]
puts [format "partition utilization %.2f%%" [expr {100 * $cell_area / $free_area}]]

save_checkpoint floorplan
