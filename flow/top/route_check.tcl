set stage route_check
source $::env(FLOW_DIR)/top/common.tcl

read_db $::env(BUILD_DIR)/place_detail/place.odb
read_sdc $::env(SDC_FILE)
set_wires

# A trial global route of the placed spine, to judge the spine height and
# the channels. Nothing is saved.
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $stage_dir/congestion.rpt
