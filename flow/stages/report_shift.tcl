set stage report_shift
source $::env(FLOW_DIR)/common/front_end.tcl

read_db $::env(BUILD_DIR)/place_detail/place.odb
set_wires

# SHIFT MODE AT THE SLOW CORNER
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.txt
report_checks -path_delay max -through [get_ports scan_out*] -group_path_count 8 -format end -digits 1 > $stage_dir/scan_out.txt

set summary [open $stage_dir/summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary
