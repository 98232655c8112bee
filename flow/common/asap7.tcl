# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# The first flavor gives the flops and the clock buffers.
set vt_flavors {LVT RVT SLVT}

# LIBERTY
# Standard cells come first, because the first file sets the time unit (ps).
# The memories have one view, which serves every corner.
proc kit_lib_files {corner} {
  set files {}
  foreach flavor $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
    }
  }
  return $files
}
set lib_files [kit_lib_files SS]
set macro_lib_files {}
foreach master $macro_masters {
  lappend macro_lib_files $lib_dir/$master.lib
}

# LEF
set cell_lef_files {}
foreach suffix {L R SL} {
  lappend cell_lef_files $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
set macro_lef_files {}
foreach master $macro_masters {
  lappend macro_lef_files $lef_dir/$master.lef
}

# CELL CHOICE
# DFFHQx4 and the asynchronous flops have no scan twin, and scan cells are
# put in after the floorplan.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHL* DLL*
}

set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
