set stage fill
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend.tcl

set stage_dir $::env(BUILD_DIR)/fill
set final_dir $::env(BUILD_DIR)/final
file mkdir $stage_dir $final_dir

read_design_corners
read_db $::env(BUILD_DIR)/route/route.odb
read_built_constraints
set_top_wires

# FILL
# Plain fillers only, because decap cells carry metal that can break the
# spacing to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROW COVERAGE
set block [ord::get_db_block]
set cells_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $cells_by_row [$box yMin]]} {
        foreach span [dict get $cells_by_row [$box yMin]] {
            lassign $span low high
            if {$low >= [$box xMin] && $high <= [$box xMax]} {
                incr covered [expr {$high - $low}]
            }
        }
    }
    if {$covered != [$box xMax] - [$box xMin]} {
        lappend gaps "[$row getName]: [expr {[$box xMax] - [$box xMin] - $covered}] dbu open"
    }
}
puts "rows: [llength [$block getRows]], rows with open sites: [llength $gaps]"
if {[llength $gaps]} {
    error "rows left open after fill: [join [lrange $gaps 0 9] {, }]"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef -corner slow $final_dir/$design.spef
read_spef -corner fast $final_dir/$design.spef

write_clock_report $stage_dir/clock.txt
report_clock_latency -digits 1 > $stage_dir/latency.txt
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/latency_engine.txt
report_clock_skew -include_internal_latency -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $stage_dir/skew.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/timing_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_design_area

set summary [open $stage_dir/summary.txt w]
write_summary $summary
close $summary

