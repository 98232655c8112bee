set stage route
source $::env(FLOW_DIR)/common/back_end.tcl
source $::env(FLOW_DIR)/eco/procs.tcl

read_db $::env(BUILD_DIR)/patch/patch.odb
read_built_constraints
set_wires $clock_routing_layers
set block [ord::get_db_block]

# START CELLS
set start_cells [dict create]
set listing [open $::env(BUILD_DIR)/patch/start_cells.txt]
while {[gets $listing line] >= 0} {
    lassign $line name master x y
    dict set start_cells $name [list $master $x $y]
}
close $listing

# Pins of every signal net before the repairs, to find the nets that they
# change.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set summary [open $stage_dir/summary_patch.txt w]
write_summary $summary
close $summary

# REPAIR
# Setup is repaired only where the patch left a path short of the margin,
# since a repair of the whole block resizes cells on paths that meet. The
# tool layer's hook may narrow the repair to the failing paths.
set setup_options [list -setup -setup_margin $setup_margin]
run_hook eco_route

# The start's cells are locked through the repairs, since the placement of
# new buffers nudges its neighbours otherwise.
set repair_locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend repair_locked $inst
    }
}
repair_design
if {1e12 * [sta::worst_slack_cmd max] < $setup_margin} {
    repair_timing {*}$setup_options
}
# The base layers' threshold swaps can leave a patched path short, and the
# repair of a few cells stopped 13 ps short on one. The cells of failing
# paths may then go back to a lower threshold, which keeps their places.
if {1e12 * [sta::worst_slack_cmd max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
}
# Hold is repaired where it fails, not to the margin. On the global-route
# estimates the frozen partition's scan links read a few ps shorter of hold
# than on its extracted wires, and padding them to the margin took 343 cells
# on the base layers of release 1.3. A margin just under zero also leaves
# out the layout tool's padding of paths that meet hold narrowly.
set eco_hold_margin -0.1
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

# PORT BUFFERS
# The patch can hang logic straight on an input (part_id), which needs a
# buffer of its own as every input of the partition has.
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
        -buffer_name eco_${port_buffer_prefix}_buffer_$index -net_name eco_${port_buffer_prefix}_net_$index
    puts "[string tolower [$bterm getIoType]] [$bterm getName] given a buffer"
}
global_connect
foreach inst $repair_locked {
    $inst setPlacementStatus PLACED
}

# LEGAL PLACES
# Cells of the start that kept master and place are locked, so that only
# new and resized cells move.
set held {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $start_cells $name] &&
        [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] &&
        [lrange [dict get $start_cells $name] 1 2] eq [$inst getLocation]}]
    if {!$kept} {
        lappend changed_cells $inst
    } else {
        lappend held $inst
    }
}
eco_legalize $held

# WIRES OF CHANGED NETS
# A net is routed again where the repairs changed its pins, or where one of
# its cells is new, resized or moved.
set rewired [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rewired [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set rewired $name 1
    }
}
set unwired [eco_unwire $block [dict keys $rewired]]
puts "eco: [llength $changed_cells] cells new, resized or moved; wires taken up on $unwired more nets"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
write_clock_report $stage_dir/clock_global.txt
set summary [open $stage_dir/summary_global.txt w]
write_summary $summary
close $summary

# ANTENNAS
set antennas [check_antennas -report_file $stage_dir/antenna_global.txt]
if {$antennas > 0} {
    error "antenna violations on the global routes: $antennas"
}

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "antenna violations after detailed route: $antennas"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
