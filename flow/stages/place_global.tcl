set stage place_global
source $::env(FLOW_DIR)/common/front_end.tcl

open_stage scan_swap
read_placement_constraints

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# LEVEL STEPS
foreach script $global_place_steps {
    source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/$script
}

estimate_parasitics -placement
report_wns
report_tns

save_stage place_global
