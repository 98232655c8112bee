set stage fill
source $::env(FLOW_DIR)/common/back_end.tcl

set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir

read_db $::env(BUILD_DIR)/route/route.odb

# THRESHOLD SWAPS
# The leakage stage's list, where the level has one. A swap keeps the
# footprint and the pins, so the wires stay as routed.
if {[info exists ::env(LEAKAGE_SWAPS)]} {
    set swaps [open $::env(LEAKAGE_SWAPS)]
    set block [ord::get_db_block]
    while {[gets $swaps line] >= 0} {
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "swap list: no $from named $name in the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
    }
    close $swaps
}

read_built_constraints $final_scan_en_free
set_wires $clock_routing_layers

# FILL
# Only plain fillers go in after routing, because decap cells carry metal
# that can break the spacing to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROW COVERAGE
# Every site of every row must hold a cell once fill is in.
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

run_hook fill

# FINAL DATABASE
# The DEF is written before extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/$design.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so they are read again on
# the extracted wires.
read_built_constraints $final_scan_en_free

write_clock_report $stage_dir/clock.txt
report_clock_latency -digits 1 > $stage_dir/latency.txt
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/latency_internal.txt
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
