set stage cts
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend.tcl

set stage_dir $::env(BUILD_DIR)/cts
file mkdir $stage_dir

read_design_corners
read_db $::env(BUILD_DIR)/place_detail/place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_top_wires

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PARTITION CLOCK TREE
# The eight partition clock pins get a tree of our own. A trunk runs from
# the port to the middle of the spine, and from there an arm of equal length
# runs to the middle of each half, where one buffer drives the clock pins of
# the four partitions of that half (clock_column_buffers puts a buffer in
# front of each column). The buffers stand on the spine's centre line no
# more than clock_trunk_hop apart, so the arms are symmetric about the
# middle. Shorter hops, inverters and a buffer for each column all came out
# slower once routed.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set columns [dict create]
set pin_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    lassign [pin_point [$inst findITerm $part_clock_pin]] x y
    dict lappend columns $x [$inst findITerm $part_clock_pin]
    lappend pin_rows $y
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "expected the partition clock pins in four columns, found [llength $column_x]"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]
set hub_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets {}

# Places a trunk buffer with its input on the given net and returns its
# output net. The buffer goes on the site nearest to the point, in the row
# that holds it, and stays there: legalizing moves the cells around it, so
# that the arms keep their lengths.
proc trunk_buffer {name input x y} {
    set inst [odb::dbInst_create $::block $::trunk_master clkbuf_trunk_$name]
    set output [odb::dbNet_create $::block clknet_trunk_$name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach row [$::block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$y >= $row_y && $y < $row_y + [[$row getSite] getHeight]} break
    }
    set site [[$row getSite] getWidth]
    set left [expr {$row_x + round(($x - [$::trunk_master getWidth] / 2.0 - $row_x) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    puts [format "trunk buffer %s at %.1f %.1f um" [$inst getName] [expr {$x / $::micron}] [expr {$y / $::micron}]]
    return $output
}

proc hop_count {from to} {
    expr {max(1, int(ceil(abs($to - $from) / double($::clock_trunk_hop * $::micron))))}
}

# Buffers along a row from one x to another in equal hops, the last one at
# the far end, and returns the last output net.
proc trunk_line {name input from to y} {
    set hops [hop_count $from $to]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set input [trunk_buffer ${name}_$hop $input [expr {$from + $hop * ($to - $from) / double($hops)}] $y]
    }
    return $input
}

# The port net feeds the trunk alone. The partition pins and the top's
# registers and clock gates leave it; the registers come back on a tap at the
# hub.
set port_net [[$block findBTerm clk] getNet]
set register_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] ne $part_master} {
        lappend register_loads $iterm
    }
    $iterm disconnect
}

# The trunk enters the spine at its west end, in the row nearest the port.
set core [$block getCoreArea]
set entry_x [expr {[$core xMin] + round($clock_entry_inset * $micron)}]
set entry_y [expr {[tcl::mathfunc::min {*}$pin_rows] + round($clock_entry_inset * $micron)}]
set entry [trunk_buffer entry $port_net $entry_x $entry_y]
set hub [trunk_line hub $entry $entry_x $hub_x $spine_y]

# The register tap stands beside the hub on the hub's own input, because the
# register tree is deeper than the arms and the partitions' trees together.
set hub_input [[[lindex $trunk_cells end] findITerm A] getNet]
set register_tap [trunk_buffer registers $hub_input $hub_x [expr {$spine_y - 2 * $row_height * $micron}]]
foreach iterm $register_loads {
    $iterm connect $register_tap
}

# The tree builder and the later repairs keep these cells, and every trunk
# net but the register tap, below which the register tree is built.
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets [$port_net getName]]
foreach net $trunk_nets {
    if {$net ne $register_tap} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# REGISTER TREE
# The tree builder takes the top's registers and clock gates below the
# register tap, and reg_clk from its port. The partition pins are off the
# clock while it runs.
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
run_hook top_backend
clock_tree_synthesis {*}$cts_options

# PARTITION ARMS
# The arms go in once the register tree stands, so that the tree builder
# balances the registers among themselves and not against the partitions'
# deepest sinks.
unset_dont_touch [get_nets [$hub getName]]
foreach {side side_x side_columns} [list west $west_x [lrange $column_x 0 1] east $east_x [lrange $column_x 2 3]] {
    # The arms run two rows above the trunk, whose buffers stand where the
    # west arm ends.
    set arm_y [expr {$spine_y + 2 * $row_height * $micron}]
    set arm [trunk_line $side $hub $hub_x $side_x $arm_y]
    foreach column $side_columns {
        set leaf $arm
        if {$clock_column_buffers} {
            set leaf [trunk_line column[lsearch $column_x $column] $arm $side_x $column $arm_y]
        }
        foreach iterm [dict get $columns $column] {
            $iterm connect $leaf
        }
    }
}

foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
    if {$net ne $register_tap} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# SMALL CLOCKS
# A clock of a few registers can be left without a buffer by the tree
# builder, which the sign-off check of a built tree fails.
foreach clock_name {clk reg_clk} {
    set net [[$block findBTerm $clock_name] getNet]
    set loads [llength [$net getITerms]]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
            -buffer_name clkbuf_root_$clock_name -net_name clknet_root_$clock_name
        puts "$clock_name: $loads loads without a tree, given a root buffer"
    }
}

# TRUNK RULE
# Every clock net above the register level, the nets into the partition
# clock pins included, gets the wide rule on M6 and M7, and the port net its
# own.
create_ndr -name $clock_ndr -width [list [join $clock_ndr_layers :] $clock_ndr_width] \
    -spacing [list [join $clock_ndr_layers :] $clock_ndr_spacing]
create_ndr -name $clock_port_ndr -width [list [join $clock_ndr_layers :] $clock_port_ndr_width] \
    -spacing [list [join $clock_ndr_layers :] $clock_port_ndr_spacing]
assign_ndr -ndr $clock_port_ndr -net [$port_net getName]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $port_net} continue
    set into_partition 0
    set into_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $part_master} {
            set into_partition 1
        } elseif {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set into_register 1
        }
    }
    if {$into_partition || !$into_register} {
        assign_ndr -ndr $clock_ndr -net [$net getName]
        incr ruled
    }
}
puts "clock nets under $clock_ndr: $ruled"

source $::env(FLOW_DIR)/stages/scan_order.tcl
global_connect
detailed_placement

# PROPAGATED CONSTRAINTS
read_built_constraints
estimate_parasitics -placement

# REGISTER LATENCY
# The top's registers are clocked in the middle of the span of the
# partition's own sinks, which its latency report gives from the clock pin.
# Buffers go in at the register tap while the mean arrival of the top's
# registers is at least a buffer's delay early, so that they never come
# after the middle.
set latency_text [read [open $view_dir/latency_slow.txt]]
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency$} $latency_text -> part_early part_late]} {
    error "no latency line in $view_dir/latency_slow.txt"
}
set part_pins [lmap cell [get_cells -filter "ref_name == $part_master" *] { get_pins [get_full_name $cell]/$part_clock_pin }]
set top_pins [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set pin
}]
set target [expr {[mean_late_arrival $part_pins clk slow] + ($part_early + $part_late) / 2}]
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
for {set pad 1} {$pad <= $clock_pad_limit} {incr pad} {
    set gap [expr {$target - [mean_late_arrival $top_pins clk slow]}]
    puts [format "top registers %.1f ps ahead of the partition sinks' middle" $gap]
    if {$gap < $clock_pad_step} break
    # The pad goes right behind the register tap and takes over all its loads.
    set loads [lmap iterm [$register_tap getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set pad_inst [odb::dbInst_create $block $pad_master clkbuf_pad_$pad]
    set pad_net [odb::dbNet_create $block clknet_pad_$pad]
    $pad_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $pad_net
    }
    [$pad_inst findITerm A] connect $register_tap
    [$pad_inst findITerm Y] connect $pad_net
    $pad_inst setLocation {*}[[$block findInst clkbuf_trunk_registers] getLocation]
    $pad_inst setPlacementStatus PLACED
    set_dont_touch [get_cells clkbuf_pad_$pad]
    estimate_parasitics -placement
}

write_clock_report $stage_dir/clock_built.txt
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/latency_built.txt
report_clock_skew -digits 1 > $stage_dir/skew_built.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# HOLD
# Hold is left to the extracted routes of the final tree. On the placement
# and global-route estimates the trunk and arms came out up to 250 ps slower
# than routed, and their repair took most of the top's hold cells.
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_clock_report $stage_dir/clock.txt
report_cts -out_file $stage_dir/cts.txt
report_clock_latency -digits 1 > $stage_dir/latency.txt
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/latency_engine.txt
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
