# CLOCK TREE
# BUFx4 is left out: with it the tree builder drove 100 um branches from
# BUFx4 stages of 50 to 60 ps, and the latest register came at 254 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
# The aim at the slow corner. At the typical corner, where sign-off reads the
# clock pins against 60 ps, the largest slew came out at 44 ps.
set clock_max_slew 65

# TIMING REPAIR
set setup_margin 5
set hold_margin 10
set hold_buffer_pattern {HB*xp67_ASAP7_75t_*}
set slew_margin 10
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB)}

# ROUTING
set route_layer_adjustment 0.25
set detail_top_layer M6
# The router keeps off M1. Its short M1 jogs on cell pins leave a V0 of the
# cell narrower than the M1 over it (V0.M1.AUX.3 at sign-off).
set detail_bottom_layer M2

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CORNERS
# The memories have one view, which serves every corner.
proc corner_lib_files {corner} {
  set files {}
  foreach flavor $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
    }
  }
  concat $files $::macro_lib_files
}

proc read_design_corners {} {
  define_corners slow fast
  foreach lib [corner_lib_files SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_lib_files FF] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::dont_use_cells
}

# SUMMARY
proc write_summary {channel} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $channel [format "%s_hold_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts $channel [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $channel [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}
