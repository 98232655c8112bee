set stage place_detail
source $::env(FLOW_DIR)/top/common.tcl

open_stage scan_stitch
read_sdc $::env(SDC_FILE)
# scan_en stays free during placement, so that repair builds its buffer tree
# and times the shift paths. The reports hold it as each mode does.
unset_case_analysis [get_ports scan_en]
set_wires
set_dont_use $dont_use_cells

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
