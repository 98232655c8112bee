set stage route
source $::env(FLOW_DIR)/common/back_end.tcl

read_db $::env(BUILD_DIR)/cts/cts.odb
read_built_constraints
set_wires $clock_routing_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
run_hook global_route
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
if {$global_route_hold_repair} {
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_buffer_pattern]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_buffer_pattern]

    # SLOW EDGES OF HOLD CELLS
    # A delay cell on a long net can break the slew limit. Slew repair may
    # size it into a plain buffer, so hold is repaired once more with the
    # delay cells barred.
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $hold_margin
} else {
    # The layout tool's setup repair pads hold as it ends. On the global
    # routes the clock comes some 200 ps later than routed, so it is given
    # no hold cells here.
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 0
    repair_design -slew_margin $slew_margin
}

# PORT BUFFERS
# Every switching port of the listed directions needs a buffer of its own,
# and timing repair takes out some of those that were there.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] ni $port_buffer_directions} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        if {$input != [$iterm isOutputSignal] && ![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    incr index
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name ${port_buffer_prefix}_buffer_$index -net_name ${port_buffer_prefix}_net_$index
    puts "[string tolower [$bterm getIoType]] [$bterm getName] given a buffer"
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
# The kit's LEF carries no antenna rules and it has no diode cell, so any
# violation found here stops the stage.
set antennas [check_antennas -report_file $stage_dir/antenna_global.txt]
if {$antennas > 0} {
    error "antenna violations on the global routes: $antennas"
}

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
run_hook $routed_hook

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "antenna violations after detailed route: $antennas"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
