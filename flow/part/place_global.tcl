source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/place_global
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/scan_swap/scan_swap.odb
read_sdc $::env(SDC_FILE)
# The flow times scan_en free, so that the enable gets its buffer tree and
# the shift paths their repairs. The reports hold it at 0 as the mode does.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

# WIRES
# The clock will run on M5, whose resistance is well under the platform's
# clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_dir/place_global.odb
