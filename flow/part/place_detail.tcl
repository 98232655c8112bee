source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/place_detail
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/scan_stitch/scan_stitch.odb
read_sdc $::env(SDC_FILE)
# The flow times scan_en free, so that the enable gets its buffer tree and
# the shift paths their repairs. The reports hold it at 0 as the mode does.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZE
# A second repair after the moves of legalization catches the nets that they
# stretched, such as the ends of the scan chains.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
