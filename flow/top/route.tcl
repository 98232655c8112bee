set stage route
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend.tcl

set stage_dir $::env(BUILD_DIR)/route
file mkdir $stage_dir

read_design_corners
read_db $::env(BUILD_DIR)/cts/cts.odb
read_built_constraints
set_top_wires

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Every switching port needs a buffer of its own, and timing repair takes
# some of those that placement put in.
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk reg_clk} || [$bterm getSigType] in {POWER GROUND}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input != [$iterm isOutputSignal] && ![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    incr index
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    puts "port [$bterm getName] given a buffer"
}
global_connect

detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_clock_report $stage_dir/clock_global.txt
set summary [open $stage_dir/summary_global.txt w]
write_summary $summary
close $summary

# ANTENNAS
# The kit has no antenna rules and no diode cell, so a violation found here
# stops the stage rather than being repaired.
set antennas [check_antennas -report_file $stage_dir/antenna_global.txt]
if {$antennas > 0} {
    error "antenna violations on the global routes: $antennas"
}

# DETAILED ROUTE
# Over the partitions only M7 is free, and M8 and M9 carry power alone.
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# The routed clock arms come out up to 50 ps apart, which breaks hold at the
# fast corner, so the tree and the hold paths are repaired once more on the
# extracted routes.
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
run_hook top_backend

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "antenna violations after detailed route: $antennas"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
