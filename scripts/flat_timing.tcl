source $::env(FLOW_DIR)/common/asap7.tcl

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
dict for {pin kind} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        incr unclocked
        puts $arrivals "[get_full_name $pin] $kind none"
        continue
    }
    puts $arrivals [format "%s %s %.1f %.1f" [get_full_name $pin] $kind $early $late]
}
close $arrivals
puts $summary "sinks [dict size $sinks]"
puts $summary "unclocked_sinks $unclocked"
close $summary
puts "flat timing: $corner $mode written to $out_dir"
