# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
array set corner_name {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner_name {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

# SRAM views come from the kit's SRAM folder. The platform's copy of the 256x48 slow view gives its outputs a maximum
# capacitance of 6.4e-14 pF, a unit slip that stops repair_design (RSZ-0169), and the kit's own view has 0.064 pF.
proc macro_view {macro kind {corner ""}} {
  if {$kind eq "lef"} {
    set name $macro.lef
  } else {
    set name ${macro}_$::sram_corner_name($corner).lib
  }
  foreach folder [list $::sram_dir $::platform_dir] {
    if {[file exists $folder/$kind/$name]} {
      return $folder/$kind/$name
    }
  }
  error "no $kind view of $macro"
}

proc hard_view {kind {corner ""}} {
  set folder $::env(CHAIN_DIR)
  if {$kind eq "lef"} {
    return $folder/afton_chain.lef
  }
  return $folder/afton_chain_$corner.lib
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::sram_macros {
    read_lef [macro_view $macro lef]
  }
  foreach macro $::hard_macros {
    read_lef [hard_view lef]
  }
}

proc read_timing {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$::corner_name($corner).lib
    foreach macro $::sram_macros {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
    foreach macro $::hard_macros {
      read_liberty -corner $corner [hard_view lib $corner]
    }
  }
}

# An SDC that names an object that does not exist must stop the run, because sign-off reads the same file.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    utl::error FLW 1 "SDC names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Repair does not use sg13g2_buf_1: at 0.6 to 0.7 ns a stage at slow, its fan-out trees set the chain's last setup
# miss (runs/second_pass.rst).
proc load_checkpoint {stage corners} {
  read_timing $corners
  read_db $::env(BUILD_DIR)/$stage.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use sg13g2_buf_1
}

proc save_checkpoint {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
}
