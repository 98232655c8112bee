set stage route
source $::env(FLOW_DIR)/common/back_end.tcl

read_db $::env(BUILD_DIR)/cts/cts.odb
read_built_constraints
set_wires $clock_routing_layers
set block [ord::get_db_block]

# HELD WIRES
# A re-assembled level gives the trunk and arm nets the wires of the frozen
# level before anything else is routed, and keeps them. Routed anew, the west
# arm dropped to M4 in front of its wide M6 and reached its partitions 34 ps
# late.
set held {}
if {[info exists ::env(HELD_WIRES)]} {
    source $::env(FLOW_DIR)/eco/procs.tcl
    set held [read_held_wires $block $::env(HELD_WIRES)]
    foreach name [dict keys $held] {
        set_dont_touch [get_nets $name]
    }
    puts "held nets: [dict size $held] with the frozen level's wires"
}
# The held nets are special shapes while the router runs, so that it routes
# around them and moves none of their wires. A special shape carries no rule
# of its own, so the shapes are widened by the spacing to keep: the wide
# rule's 0.16 um on M6 and M7, and a free track beside the arms' M4 and M5.
# Without it, one run gave the west arm's hub net 3 fF more than in the frozen
# top, and the west partitions took the clock 5 ps later than there.
set held_clearance {M4 0.048 M5 0.048 M6 0.128 M7 0.128}

if {[info exists route_hook]} {
    run_hook $route_hook
}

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
if {[dict size $held]} {
    held_as_special $block $held $held_clearance
}
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1
if {[dict size $held]} {
    held_as_wires $block $held
}

# REPAIR ON EXTRACTED WIRES
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
run_hook $routed_hook

# HELD WIRES BACK
# The repairs route the nets that they change with the held nets as plain
# wires, which the router may shift to make way. Any held net that moved
# gets its frozen wires back, and a last detailed route, with the held nets
# special again, moves what is in their way. The router counts the widened
# shapes among themselves and against the supply wires as violations (53 in
# the first detailed route), so the finished wiring is checked once more as
# it is.
if {[dict size $held]} {
    set moved [held_moved $block $held]
    puts "held nets moved by the repairs: [llength $moved] [join $moved { }]"
    file delete $stage_dir/drc_held.rpt
    if {[llength $moved]} {
        foreach name $moved {
            wire_from_ops [$block findNet $name] [dict get $held $name]
        }
        held_as_special $block $held $held_clearance
        detailed_route -output_drc $stage_dir/drc_held.rpt \
            -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1
        held_as_wires $block $held
    }
    set moved [held_moved $block $held]
    if {[llength $moved]} {
        error "held nets not as in the frozen level: [join $moved { }]"
    }
    detailed_route -check_only -output_drc $stage_dir/drc.rpt
}

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "antenna violations after detailed route: $antennas"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
