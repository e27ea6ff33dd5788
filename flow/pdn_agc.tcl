source $::env(FLOW_DIR)/$::env(DESIGN).tcl
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
load_checkpoint pins {slow}
set block [ord::get_db_block]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP TRACKS
# The top's TopMetal1 straps continue the chains' strap pins on the same tracks. Chains stand on half pitches, so each
# chain's offset and first net are read from its own westmost supply pin.
proc first_strap {inst} {
  set first ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[lsearch -exact {POWER GROUND} $type] < 0} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "TopMetal1" && ($first eq "" || [$box xMin] < [lindex $first 0])} {
        set first [list [$box xMin] [$box dx] $type]
      }
    }
  }
  if {$first eq ""} {
    utl::error FLW 70 "[$inst getName] has no TopMetal1 supply pin"
  }
  return $first
}

# LOGIC REGIONS
# The top's own cells stand in the band, the center and the north strip. A grid over the whole core would cross the
# chains, and pdngen drops every strap that crosses an instance, so the top's grid is drawn in regions: below and
# above each chain, split in the middle of the channels, and the center from edge to edge.
set chains {}
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
  lappend chains [$block findInst $name]
}
set boxes [lmap chain $chains {$chain getBBox}]
set band_top [[lindex $boxes 0] yMin]
set strip_bottom [[lindex $boxes 0] yMax]
set west [[lindex $boxes 1] xMax]
set east [[lindex $boxes 2] xMin]
set edges [list [$core xMin] [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin]) / 2}] $west \
  $east [expr {([[lindex $boxes 2] xMax] + [[lindex $boxes 3] xMin]) / 2}] [$core xMax]]
set spans [list [lrange $edges 0 1] [lrange $edges 1 2] [lrange $edges 3 4] [lrange $edges 4 5]]
foreach chain $chains span $spans index {0 1 2 3} {
  lassign [first_strap $chain] strap_x width net
  set width [ord::dbu_to_microns $width]
  set offset [expr {fmod([ord::dbu_to_microns [expr {$strap_x - [lindex $span 0]}]], $strap_pitch)}]
  foreach {name y0 y1} [list band_$index [$core yMin] $band_top strip_$index $strip_bottom [$core yMax]] {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [lindex $span 0] $y0 [lindex $span 1] $y1
    set domain [string toupper $name]
    set_voltage_domain -name $domain -region $name -power VDD -ground VSS
    define_pdn_grid -name $name -voltage_domains $domain
    add_pdn_stripe -grid $name -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid $name -layer TopMetal1 -width $width -pitch $strap_pitch -offset [expr {$offset + $width / 2}] \
      -starts_with $net -extend_to_boundary
    add_pdn_connect -grid $name -layers {Metal1 TopMetal1}
  }
  puts [format "%s: TopMetal1 straps %.2f um wide from %.2f um on a %.2f um pitch, %s first" [$chain getName] $width \
    $offset $strap_pitch $net]
}

# CENTER GRID
# The band carries no Metal5 straps, which keeps its Metal3 and Metal5 tracks for the east-west nets under the chains.
# The center's TopMetal1 straps keep the first chain's tracks.
lassign [first_strap [lindex $chains 0]] strap_x width first_net
set width [ord::dbu_to_microns $width]
set center_offset [expr {fmod([ord::dbu_to_microns [expr {$strap_x - $west}]] + 100 * $strap_pitch, $strap_pitch)}]
set region [odb::dbRegion_create $block center]
odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
set_voltage_domain -name CENTER -region center -power VDD -ground VSS
set band_offset [expr {$band_height - [ord::dbu_to_microns [$core yMin]] + $strap_pitch_m5 / 4}]
define_pdn_grid -name center -voltage_domains CENTER
add_pdn_stripe -grid center -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid center -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $band_offset
add_pdn_stripe -grid center -layer TopMetal1 -width $width -pitch $strap_pitch -offset [expr {$center_offset + $width / 2}] \
  -starts_with $first_net -extend_to_boundary
add_pdn_connect -grid center -layers {Metal1 TopMetal1}
add_pdn_connect -grid center -layers {Metal5 TopMetal1}

# TABLE GRID
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CENTER -halo [list $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# STRAP JOINS
# pdngen stops the band and strip straps about 10 um short of the chains. Each is extended into the chain's own strap
# pin of the same net, so that the two overlap and the chains are fed from the top's grid at both edges.
set joins 0
set joined [dict create]
set reach [ord::microns_to_dbu 20.0]
set overlap [ord::microns_to_dbu 1.64]
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
  set inst [$block findInst $name]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      continue
    }
    set net [$iterm getNet]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "TopMetal1"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire xMin] != [$box xMin] || [$wire xMax] != [$box xMax]} {
            continue
          }
          set key "[$net getName] [$wire xMin] [$wire yMin]"
          if {[dict exists $joined $key]} {
            continue
          }
          if {[$box yMin] == $bottom && [$wire yMax] < $bottom && [$wire yMax] > $bottom - $reach} {
            odb::dbSBox_create $swire $layer [$wire xMin] [$wire yMax] [$wire xMax] [expr {$bottom + $overlap}] STRIPE
            dict set joined $key 1
            incr joins
          } elseif {[$box yMax] == $top && [$wire yMin] > $top && [$wire yMin] < $top + $reach} {
            odb::dbSBox_create $swire $layer [$wire xMin] [expr {$top - $overlap}] [$wire xMax] [$wire yMin] STRIPE
            dict set joined $key 1
            incr joins
          }
        }
      }
    }
  }
}
puts "band straps joined to chain strap pins: $joins"

# STRAP ALIGNMENT
# Every chain strap pin must be met by a top strap of its own net on the same track.
set misses 0
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      continue
    }
    set net [$iterm getNet]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set found 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] == [$box xMin] && [$wire xMax] == [$box xMax]} {
            set found 1
          }
        }
      }
      if {!$found} {
        incr misses
        puts [format "no top strap on %s/%s at x %.2f" $name [[$iterm getMTerm] getName] [ord::dbu_to_microns [$box xMin]]]
      }
    }
  }
}
if {$misses > 0} {
  utl::error FLW 71 "$misses chain strap pins have no top strap on their track"
}
puts "every chain strap pin continues in a top strap"

save_checkpoint pdn
