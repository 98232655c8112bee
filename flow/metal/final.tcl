set stage final
source $::env(FLOW_DIR)/common/back_end.tcl

# The spliced DEF is the layout. This stage only writes its database,
# netlist, constraints and parasitics, and reports its timing.
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files [lmap block $hard_blocks { file join $view_dir $block.lef }]] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/final/$design.def
set_wires $clock_routing_layers

write_db $stage_dir/$design.odb
write_verilog $stage_dir/$design.v

# EXTRACTED TIMING
# The constraints are read once the parasitics are in, since the port
# budgets take their reference register from the clock arrivals at that
# moment (Engine top floorplan, Hold at the KV fill ports).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$design.spef
}
read_built_constraints $final_scan_en_free
write_sdc $stage_dir/$design.sdc

write_clock_report $stage_dir/clock.txt
report_clock_skew -include_internal_latency -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $stage_dir/skew.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/timing_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_$corner.txt
}
# The paths through the change, from its flop and into the command register.
report_checks -corner slow -path_delay max -through [get_nets metal_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/timing_change_slow.txt
report_checks -corner fast -path_delay min -through [get_nets metal_*] -group_path_count 10 -digits 1 > $stage_dir/hold_change_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set summary [open $stage_dir/summary.txt w]
write_summary $summary
close $summary
