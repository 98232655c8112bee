# STAGE DATABASES
proc open_stage {name} {
    read_db $::env(BUILD_DIR)/$name/$name.odb
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# WIRES
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules.
proc set_wires {{clock_layers {}}} {
    if {$clock_layers eq {}} {
        set clock_layers $::min_clock_layer-$::max_routing_layer
    }
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $clock_layers
}

# PLACEMENT
# scan_en stays free during placement, so that repair builds its buffer tree
# and times the shift paths. The reports hold it as each mode does.
proc read_placement_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_wires
    set_dont_use $::dont_use_cells
}

# CORNERS
# A hardened block takes its own view of each corner.
proc read_design_corners {} {
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        set block_libs [lmap block $::hard_blocks { file join $::view_dir ${block}_$corner.lib }]
        foreach lib [concat [kit_lib_files $kit_corner] $::macro_lib_files $block_libs] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use_cells
}

# Once the tree stands, the port budgets count from the mean arrival at the
# registers, which the constraint helper takes from the tree when the flag
# is set. Where scan_en is left free, the shift paths get hold repair too.
proc read_built_constraints {{scan_en_free 1}} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    # A level with hardened blocks bounds their inputs by their budgets.
    if {[info exists ::env(BUDGET_SDC_FILE)]} {
        read_sdc $::env(BUDGET_SDC_FILE)
    }
    if {$scan_en_free} {
        unset_case_analysis [get_ports scan_en]
    }
    set_propagated_clock [all_clocks]
}

# SUMMARY
proc write_summary {channel} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $channel [format "%s_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
        puts $channel [format "%s_hold_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts $channel [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $channel [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

# CLOCK REPORTS
# Early and late arrival of the rising clock edge at a pin, in ps.
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

proc format_spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "min %.1f  mean %.1f  max %.1f  spread %.1f" $low $mean $high [expr {$high - $low}]
}

# The clock pins of the hardened blocks carry the arrival of clk at this
# level, and the registers inside each block follow by the latency of its
# view. The level's own registers are listed by clock.
proc write_clock_report {file_name} {
    set report [open $file_name w]
    foreach corner {slow fast} {
        puts $report "corner $corner"
        foreach block $::hard_blocks {
            set pin_times {}
            foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]] {
                set pin [get_pins $inst/$::part_clock_pin]
                lassign [rise_arrival $pin clk $corner] early late
                puts $report [format "  %-14s early %6.1f  late %6.1f ps" $inst/$::part_clock_pin $early $late]
                lappend pin_times $late
            }
            puts $report "  partition pins (late): [format_spread $pin_times]"
        }
        foreach clock [lmap object [all_clocks] { get_name $object }] {
            set times {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                set arrival [rise_arrival $pin $clock $corner]
                if {[llength $arrival]} {
                    lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                }
            }
            if {[llength $times]} {
                puts $report "  $clock registers ([llength $times]): [format_spread $times]"
            }
        }
    }
    close $report
}
