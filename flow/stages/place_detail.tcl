set stage place_detail
source $::env(FLOW_DIR)/common/front_end.tcl

open_stage spares
read_placement_constraints

# PORT BUFFERS AND REPAIR
if {$place_port_buffers} {
    buffer_ports -inputs -outputs
}
estimate_parasitics -placement
repair_design
if {$place_setup_repair} {
    repair_timing -setup
}
global_connect

# LEVEL STEPS
if {[info exists detail_place_steps]} {
    foreach script $detail_place_steps {
        source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/$script
    }
}

# LEGALIZE
detailed_placement
improve_placement
# A second repair after the moves of legalization catches the nets that they
# stretched, such as the ends of the scan chains.
if {$place_repair_legalized} {
    estimate_parasitics -placement
    repair_design
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
