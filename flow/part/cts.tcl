source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/part/settings.tcl
source $::env(FLOW_DIR)/part/backend.tcl

set stage_dir $::env(BUILD_DIR)/cts
file mkdir $stage_dir

read_design_corners
read_db $::env(BUILD_DIR)/place_detail/place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TREE
# The memories' clock pins are sinks of the register tree like the
# registers' own. The tree builder balances them with the registers (at the
# slow corner 175.7 to 192.2 ps against 173.5 to 205.8 ps), where buffers of
# our own beside the nearest ungated leaf came 70 ps early or 35 ps late,
# since the registers next to the memories are all behind clock gates.
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
run_hook cts
clock_tree_synthesis {*}$cts_options
source $::env(FLOW_DIR)/stages/scan_order.tcl

# PROPAGATED CONSTRAINTS
# The port budgets count from the mean arrival at the registers, which the
# helper takes from the tree once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1 > $stage_dir/latency_built.txt
report_clock_skew -digits 1 > $stage_dir/skew_built.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# HOLD
# The delay cells are barred by the platform, which leaves hold repair with
# plain buffers only, so they are freed for this step.
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cts -out_file $stage_dir/cts.txt
report_clock_latency -digits 1 > $stage_dir/latency.txt
report_clock_skew -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1 > $stage_dir/timing_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 > $stage_dir/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set summary [open $stage_dir/summary.txt w]
write_summary $summary
close $summary

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
