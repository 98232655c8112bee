source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

proc need_file {path} {
    if {![file readable $path]} {
        puts "flat timing: FAIL: missing $path"
        exit 1
    }
}

# LIBRARIES
# One corner a session, so that every pin property below is that corner's.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}
foreach lib $macro_lib_files {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
    read_lef $lef
}

# NETLISTS
foreach netlist [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    need_file $netlist
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

set part_instances $::env(FLAT_PART_INSTANCES)
# The hierarchical link gives every copy but the first a module name of its own.
foreach instance $part_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![string match $::env(FLAT_PART)* [get_property $cell ref_name]]} {
        puts "flat timing: FAIL: $instance is not an instance of $::env(FLAT_PART)"
        exit 1
    }
}

# DELAY MODEL
# Sign-off times the inputs of a gate one at a time, as the Liberty tables
# were made. Where the timer would take inputs on one net as switching
# together, the tool layer's hook sets it back to that model.
run_hook flat_timing

# PARASITICS
proc read_parasitics {} {
    need_file $::env(FLAT_TOP_SPEF)
    need_file $::env(FLAT_PART_SPEF)
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::part_instances {
        read_spef -path $instance $::env(FLAT_PART_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The top's constraints count the port budgets from the mean arrival of the
# built tree, which needs the parasitics first. The SPEF is read once more
# afterwards, because the loads that the constraints set are timed wrongly
# until it is.
need_file $::env(FLAT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The memories inside the partitions have a typical view only, so they keep
# the 10% derate of the partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
read_parasitics

# SLACK
set summary [open $out_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
# Paths between registers alone, apart from the port budgets, which here
# count from the mean arrival over the registers of both levels.
proc internal_slack {side} {
    set paths [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] -group_path_count 1]
    if {![llength $paths]} {
        puts "flat timing: FAIL: no $side path between registers"
        exit 1
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
puts $summary [format "internal_setup_wns_ps %.1f" [internal_slack max]]
puts $summary [format "internal_hold_wns_ps %.1f" [internal_slack min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold.txt
report_clock_skew -include_internal_latency -digits 1 > $out_dir/skew.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $out_dir/skew.txt

# INSERTION DELAY
# Every sink of clk: the register clock pins at both levels and the clock
# pins of the memories, which no register list holds.
# Pins are keyed by their handles, since a name with a bus index would be
# read as a pattern.
set sinks [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks $pin register
}
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                dict set sinks $pin memory
            }
        }
    }
}

set arrivals [open $out_dir/insertion.txt w]
set unclocked 0
set part_early [dict create]
set part_late [dict create]
dict for {pin kind} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        incr unclocked
        puts $arrivals "[get_full_name $pin] $kind none"
        continue
    }
    set name [get_full_name $pin]
    puts $arrivals [format "%s %s %.1f %.1f" $name $kind $early $late]
    set owner [lindex [split $name /] 0]
    if {$kind eq "register" && $owner in $part_instances} {
        dict lappend part_early $owner $early
        dict lappend part_late $owner $late
    }
}
close $arrivals
puts $summary "sinks [dict size $sinks]"
puts $summary "unclocked_sinks $unclocked"

# PATH CLASSES
# The worst slack of each kind of path, so that the flat figures can be set
# beside each level's own: inside the top, inside the partitions, and across
# the partition pins in each direction.
set part_clock $::env(FLAT_PART_CLOCK)
set part_registers {}
set top_registers {}
foreach cell [all_registers] {
    if {[lindex [split [get_full_name $cell] /] 0] in $part_instances} {
        lappend part_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set part_inputs {}
set part_outputs {}
foreach instance $part_instances {
    foreach pin [get_pins $instance/*] {
        if {[lindex [split [get_full_name $pin] /] end] eq $part_clock} continue
        if {[get_property $pin direction] eq "input"} {
            lappend part_inputs $pin
        } else {
            lappend part_outputs $pin
        }
    }
}
proc class_slack {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    set slacks [lmap path $paths { get_property $path slack }]
    set slacks [lsearch -all -inline -not $slacks INF]
    if {![llength $slacks]} {
        return none
    }
    format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach {class selection} [list \
        top_internal [list -from $top_registers -to $top_registers] \
        part_internal [list -from $part_registers -to $part_registers] \
        into_partitions [list -through $part_inputs] \
        out_of_partitions [list -through $part_outputs]] {
    puts $summary "class_${class}_setup_ps [class_slack max {*}$selection]"
    puts $summary "class_${class}_hold_ps [class_slack min {*}$selection]"
}

# PORT BUDGETS OF THE PARTITIONS
# What the top takes of each partition pin's period, counted as in the
# partition's own constraints from the mean clock arrival at that copy's
# registers: for an input the arrival at the pin, for an output the period
# less the time left from the pin to the top's capture. The late figures are
# read at the slow corner, the early ones at the fast corner.
proc mean {values} {
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}
set budgets [open $out_dir/budgets.txt w]
set period [get_property [get_clocks clk] period]
foreach instance $part_instances {
    set late_mean [mean [dict get $part_late $instance]]
    set early_mean [mean [dict get $part_early $instance]]
    puts $budgets [format "registers %s %.1f %.1f" $instance $early_mean $late_mean]
    foreach pin [get_pins $instance/*] {
        set name [lindex [split [get_full_name $pin] /] end]
        if {$name eq $part_clock} continue
        set late {}
        set early {}
        foreach edge {rise fall} {
            set arrival_max [get_property $pin arrival_max_$edge]
            set arrival_min [get_property $pin arrival_min_$edge]
            set slack_max [get_property $pin slack_max_$edge]
            set slack_min [get_property $pin slack_min_$edge]
            if {$arrival_max eq "" || abs($arrival_max) > 1e6} continue
            if {[get_property $pin direction] eq "input"} {
                lappend late [expr {$arrival_max - $late_mean}]
                lappend early [expr {$arrival_min - $early_mean}]
            } elseif {$slack_max ne "" && abs($slack_max) < 1e6} {
                lappend late [expr {$period + $late_mean - ($arrival_max + $slack_max)}]
                lappend early [expr {$early_mean - ($arrival_min - $slack_min)}]
            }
        }
        if {![llength $late]} {
            puts $budgets [format "pin %s %s %s untimed" $instance $name [get_property $pin direction]]
            continue
        }
        puts $budgets [format "pin %s %s %s %.1f %.1f" $instance $name [get_property $pin direction] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}
close $budgets
close $summary
puts "flat timing: $corner $mode written to $out_dir"
