# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_hop 220
set clock_column_buffers 0
set clock_entry_inset 3.0
set clock_pad_buffer BUFx24_ASAP7_75t_SL
set clock_pad_step 40.0
set clock_pad_limit 12
set clock_trunk_layers M6-M7
set clock_max_skew 30
set clock_max_slew 70
# The trunk wires take the narrowest wide width of the kit's width table on
# M6 and M7 (0.16 um; twice the minimum is not in it), which cut the trunk
# from the port to the partition pins by 40 ps. The port net alone stays at
# the minimum width with a wider spacing: the port's driver is weak, and a
# wide wire's larger capacitance made that stretch 11 ps slower.
set clock_ndr clock_wide
set clock_ndr_layers {M6 M7}
set clock_ndr_width 0.16
set clock_ndr_spacing 0.16
set clock_port_ndr clock_port
set clock_port_ndr_width 0.032
set clock_port_ndr_spacing 0.096
set part_clock_pin clk

# TIMING REPAIR
set setup_margin 5
set hold_margin 10
set hold_buffer_pattern {HB*xp67_ASAP7_75t_*}
set slew_margin 10
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB)}

# ROUTING
set route_layer_adjustment 0.10
# The router keeps off M1. Its short M1 jogs on cell pins leave a V0 of the
# cell narrower than the M1 over it (V0.M1.AUX.3 at sign-off).
set detail_bottom_layer M2
set detail_top_layer M7

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CORNERS
# The slow corner takes the partition's slow view and the fast corner its
# fast view, each written from the routed partition alone.
proc corner_lib_files {corner role} {
    set files {}
    foreach flavor $::vt_flavors {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        }
    }
    concat $files $::macro_lib_files [list $::view_dir/attn_part_$role.lib]
}

proc read_design_corners {} {
    define_corners slow fast
    foreach lib [corner_lib_files SS slow] {
        read_liberty -corner slow $lib
    }
    foreach lib [corner_lib_files FF fast] {
        read_liberty -corner fast $lib
    }
    set_dont_use $::dont_use_cells
}

proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    # scan_en stays free, so that the shift paths get hold repair too.
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# WIRES
# M8 and M9 take the resistance of the extraction rules, which the platform
# leaves out. Clock nets above the sinks keep to M6 and M7, where they get
# the wide rule, because on M4 and M5 the trunk alone took 250 ps.
proc set_top_wires {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M7
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::clock_trunk_layers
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

# Mean late arrival of the rising clock edge over a list of pins, in ps.
proc mean_late_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [rise_arrival $pin $clock $corner]
        if {[llength $arrival]} {
            set sum [expr {$sum + [lindex $arrival 1]}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at any of [llength $pins] pins"
    }
    expr {$sum / $count}
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "min %.1f  mean %.1f  max %.1f  spread %.1f" $low $mean $high [expr {$high - $low}]
}

# The partition pins carry the arrival of clk at the top; the registers
# inside each partition follow by the latency of its view. The top's own
# registers are listed by clock.
proc write_clock_report {file_name} {
    set report [open $file_name w]
    foreach corner {slow fast} {
        puts $report "corner $corner"
        set pin_times {}
        foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::part_master" *] { get_full_name $cell }]] {
            set pin [get_pins $inst/$::part_clock_pin]
            lassign [rise_arrival $pin clk $corner] early late
            puts $report [format "  %-14s early %6.1f  late %6.1f ps" $inst/$::part_clock_pin $early $late]
            lappend pin_times $late
        }
        puts $report "  partition pins (late): [spread $pin_times]"
        foreach clock {clk reg_clk} {
            set times {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                set arrival [rise_arrival $pin $clock $corner]
                if {[llength $arrival]} {
                    lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                }
            }
            if {[llength $times]} {
                puts $report "  $clock top registers ([llength $times]): [spread $times]"
            }
        }
    }
    close $report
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
