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

# PARTITION PINS ON THE TRACKS
# The floorplan places the partitions on the site grid, which leaves their M5
# pins between the top's M5 tracks, where the router finds no access. Each
# partition moves along x to the nearest position that puts its pins on the
# tracks. The shift stays far inside the row halo, and the V6 arrays stay on
# the partition's horizontal M6 straps.
set pin_layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set pin_x ""
    foreach iterm [$inst getITerms] {
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[$shape getTechLayer] eq $pin_layer} {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            break
        }
    }
    set shift [expr {$track_origin + round(double($pin_x - $track_origin) / $track_step) * $track_step - $pin_x}]
    if {$shift == 0} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts [format "%s moved by %.3f um onto the M5 tracks" [$inst getName] [expr {double($shift) / $micron}]]
}

# TREE
# Each partition clock pin is a sink whose insertion delay the tree builder
# takes from the partition's timing view, so the top's registers land level
# with the registers inside the partitions.
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none]
run_hook top_backend
clock_tree_synthesis {*}$cts_options

# TRUNK
# The builder runs the shared trunk from the port to the middle of the spine
# in short hops of small buffers, which spends the partition pins' budget.
# The trunk keeps only buffers at least clock_trunk_hop apart, and these and
# every buffer from the middle out to a partition pin take the largest
# clock buffer. The trunk is shared by every sink, so thinning it keeps the
# balance.
proc buffer_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::micron)}
}

set net [[$block findBTerm clk] getNet]
set trunk {}
while {1} {
    set loads [buffer_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    lappend trunk $inst
    set net [[$inst findITerm Y] getNet]
}
set hub [lindex $trunk end]

set kept [list [lindex $trunk 0]]
for {set index 1} {$index < [llength $trunk] - 1} {incr index} {
    set inst [lindex $trunk $index]
    if {[distance [lindex $kept end] [lindex $trunk [expr {$index + 1}]]] <= $clock_trunk_hop} {
        # The buffer's loads move to its input net, and the buffer goes.
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [buffer_loads $output] {
            $iterm disconnect
            $iterm connect $input
        }
        puts "trunk [$inst getName] taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    } else {
        lappend kept $inst
    }
}
lappend kept $hub

set sized [dict create]
foreach inst $kept {
    dict set sized $inst 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set net [[$inst findITerm $part_clock_pin] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {$driver eq $hub || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        dict set sized $driver 1
        set net [[$driver findITerm A] getNet]
    }
}
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
foreach inst [dict keys $sized] {
    puts [format "trunk %s at %.1f %.1f um: %s to %s" [$inst getName] \
        {*}[lmap value [center $inst] { expr {$value / $micron} }] \
        [[$inst getMaster] getName] $clock_trunk_buffer]
    $inst swapMaster $trunk_master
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
# clock pins included, gets double width and spacing on M6 and M7.
create_ndr -name $clock_ndr -width [list [join $clock_ndr_layers :] *2] -spacing [list [join $clock_ndr_layers :] *2]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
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

global_connect
detailed_placement

# PROPAGATED CONSTRAINTS
read_built_constraints
estimate_parasitics -placement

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
# The platform bars the delay cells, so they are freed for hold repair only.
# Slew repair afterwards may size one into a plain buffer, which is why hold
# is repaired a second time with them barred again.
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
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
