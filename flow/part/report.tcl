source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/report
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/place_detail/place.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FUNCTIONAL MODE
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $stage_dir/endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_power > $stage_dir/power.txt

# STATIC DROP
# The memories draw their stated loads. Every M6 strap is a supply pin that
# the top feeds from M7, so the whole top layer counts as the source.
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] \
    $sram_master {set_pdnsim_inst_power -inst [$inst getName] -power $sram_power} \
    $regfile_master {set_pdnsim_inst_power -inst [$inst getName] -power $regfile_power}
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $stage_dir/$net.voltage.csv
}

set summary [open $stage_dir/summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area %.1f" $area]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $summary

run_hook report
