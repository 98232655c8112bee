set stage place_global
source $::env(FLOW_DIR)/top/common.tcl

open_stage scan_swap
read_sdc $::env(SDC_FILE)
# scan_en stays free during placement, so that repair builds its buffer tree
# and times the shift paths. The reports hold it as each mode does.
unset_case_analysis [get_ports scan_en]
set_wires
set_dont_use $dont_use_cells

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PIPELINE STAGES
source $::env(FLOW_DIR)/top/stages.tcl

estimate_parasitics -placement
report_wns
report_tns

save_stage place_global
