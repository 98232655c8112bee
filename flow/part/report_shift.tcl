source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/report_shift
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/place_detail/place.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# SHIFT MODE
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 1 > $stage_dir/timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $stage_dir/hold.txt
report_checks -path_delay max -through [get_ports scan_out*] -group_path_count 8 -format end -digits 1 > $stage_dir/scan_out.txt
