set stage leakage
source $::env(FLOW_DIR)/common/back_end.tcl

read_db $::env(BUILD_DIR)/route/route.odb
set_wires $clock_routing_layers

# EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$design.spef
}

# MODES
# The functional mode keeps the scenes of the two corners, and the shift
# mode gets two of its own, so that every slack below covers both modes.
set_mode func
read_built_constraints $final_scan_en_free
set_mode shift
read_spef -name final $stage_dir/$design.spef
foreach {corner kit_corner} {slow SS fast FF} {
    set block_libs [lmap block $hard_blocks { file join $view_dir ${block}_$corner.lib }]
    define_scene shift_$corner -mode shift -liberty [concat [kit_lib_files $kit_corner] $macro_lib_files $block_libs] \
        -spef final
}
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func

proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
        if {$slack ne "INF"} {
            error "slack_$kind of [get_full_name $pin] reads $slack"
        }
        return 1e9
    }
    return $slack
}

# Worst slack of the paths through a cell, or {} for a cell with a pin on a
# clock network.
proc cell_slack {cell kind} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            return {}
        }
        set worst [expr {min($worst, [pin_slack $pin $kind])}]
    }
    return $worst
}

# Endpoints under a margin, each with its worst slack over all scenes and,
# if asked, the cells of that path. Path objects last only until the next
# search, so they are read at once.
proc ends_under {kind margin {with_cells 0}} {
    set ends {}
    foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {[dict exists $ends $pin] && $slack >= [lindex [dict get $ends $pin] 0]} continue
        set cells {}
        if {$with_cells} {
            foreach point [get_property $end points] {
                set pin_object [get_property $point pin]
                if {![get_property $pin_object is_port]} {
                    lappend cells [get_property $pin_object instance]
                }
            }
        }
        dict set ends $pin [list $slack $cells]
    }
    return $ends
}

# The names of the cells that share a net with a cell of a path, or with a
# cell up to depth stages before one, clock nets and macros aside. A slew
# is merged over all the inputs of a cell, so a cell off the path moves it
# through a side input.
proc neighbours {path_cells depth} {
    set reached {}
    foreach cell $path_cells {
        if {![get_property $cell is_macro]} {
            dict set reached [get_full_name $cell] $cell
        }
    }
    set frontier [dict values $reached]
    for {set level 1} {$level <= $depth} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[llength [get_property $input clocks]]} continue
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                    if {[get_property $driver is_port]} continue
                    set source [get_property $driver instance]
                    set name [get_full_name $source]
                    if {![dict exists $reached $name] && ![get_property $source is_macro]} {
                        dict set reached $name $source
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    set names {}
    foreach cell [dict values $reached] {
        foreach pin [get_pins -of_objects $cell] {
            if {[llength [get_property $pin clocks]]} continue
            foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                if {![get_property $other is_port]} {
                    lappend names [get_full_name [get_property $other instance]]
                }
            }
        }
    }
    lsort -unique $names
}

proc next_flavor {master} {
    foreach {from to} $::leakage_steps {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return {}
}

# BEFORE THE SWAPS
set margins [dict create max $leakage_setup_margin min $leakage_hold_margin]
set before {}
foreach kind {max min} {
    dict set before $kind [ends_under $kind [dict get $margins $kind]]
}
set violations_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
set summary [open $stage_dir/summary_before.txt w]
write_summary $summary
close $summary

# BOUNDARY PATHS
# The paths through a boundary whose timing the other level relies on keep
# their cells, and so do the cells near them: the partition's ports, whose
# timing views the top was closed against, and at the top the pins of the
# partitions, whose budgets bound the top's side.
set boundary_cells {}
foreach boundary $leakage_keep_paths_at {
    switch $boundary {
        ports {
            set inputs [all_inputs -no_clocks]
            set outputs [all_outputs]
        }
        blocks {
            set inputs {}
            set outputs {}
            foreach cell [get_cells *] {
                if {[get_property $cell is_macro]} {
                    lappend inputs {*}[get_pins -of_objects $cell -filter "direction == output"]
                    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == input"]
                }
            }
        }
        default {
            error "unknown boundary $boundary in leakage_keep_paths_at"
        }
    }
    set path_cells [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]]
    foreach name [neighbours $path_cells $leakage_depth] {
        dict set boundary_cells $name 1
    }
}

# FAN-IN KEPT
# Registers named in the settings keep the cells in the fan-in of their
# inputs, for a change that is to come there.
set fanin_cells {}
foreach pattern $leakage_keep_fanin_of {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} {
        error "leakage_keep_fanin_of: no cell matches $pattern"
    }
    set inputs [get_pins -of_objects $registers -filter "direction == input"]
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        dict set fanin_cells [get_full_name $cell] 1
    }
}

# CANDIDATES
# Cells with a pin on a clock net, flops and clock gates included, keep
# their threshold, so that the loads of the tree stay as it was built.
set block [ord::get_db_block]
set candidates {}
set kept [dict create clock 0 spare 0 named 0 dont_touch 0 boundary 0 fanin 0 setup 0 hold 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set target [next_flavor $master]
    if {$target eq {} || [llength [get_lib_cells -quiet */$target]] == 0} continue
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    if {[string match $spare_prefix* $name]} {
        dict incr kept spare
        continue
    }
    set named 0
    foreach pattern $leakage_keep_cells {
        if {[string match $pattern $name]} {
            set named 1
        }
    }
    if {$named} {
        dict incr kept named
        continue
    }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        dict incr kept dont_touch
        continue
    }
    if {[dict exists $boundary_cells $name]} {
        dict incr kept boundary
        continue
    }
    if {[dict exists $fanin_cells $name]} {
        dict incr kept fanin
        continue
    }
    set setup [cell_slack $cell max]
    if {$setup eq {}} {
        dict incr kept clock
        continue
    }
    if {$setup < $leakage_setup_margin} {
        dict incr kept setup
        continue
    }
    if {[cell_slack $cell min] < $leakage_hold_margin} {
        dict incr kept hold
        continue
    }
    set step [lsearch -exact $leakage_steps [string range $master [string last _ $master] end]]
    lappend candidates [list $step $setup $name $cell $master $target [$inst getName]]
}
puts "leakage candidates: [llength $candidates], kept: $kept"

# SWAPS
# Each swap is timed at once: a cell whose paths fall under the setup
# margin goes back. The lowest threshold goes first, and within it the
# cells with the most slack.
set swapped {}
set refused 0
foreach candidate [lsort -index 0 -integer [lsort -index 1 -real -decreasing $candidates]] {
    lassign $candidate step setup name cell master target db_name
    replace_cell $cell $target
    if {[cell_slack $cell max] < $leakage_setup_margin} {
        replace_cell $cell $master
        incr refused
    } else {
        dict set swapped $name [list $master $target $cell $db_name]
    }
}
puts "leakage swaps: [dict size $swapped], refused on setup: $refused"

# TAKE-BACK
# A swap also changes the load and the slew that cells off its paths see.
# Every endpoint that ends under a margin, and under its own slack before
# the swaps, gets back the swapped cells near its worst path. Where none is
# near, the round is done again reaching one stage further back.
set taken_back 0
set depth 0
for {set round 1} {$round <= $leakage_rounds} {incr round} {
    set failing 0
    set back {}
    foreach kind {max min} {
        dict for {pin entry} [ends_under $kind [dict get $margins $kind] 1] {
            lassign $entry slack path_cells
            if {[dict exists $before $kind $pin] && $slack >= [lindex [dict get $before $kind $pin] 0]} continue
            incr failing
            foreach name [neighbours $path_cells $depth] {
                if {[dict exists $swapped $name]} {
                    dict set back $name 1
                }
            }
        }
    }
    if {!$failing} break
    puts "leakage round $round: $failing endpoints under their margin, [dict size $back] swaps to take back\
        within $depth stages"
    if {![dict size $back]} {
        if {$depth == $leakage_depth} {
            error "endpoints under their margin with no swapped cell within $depth stages: $failing"
        }
        incr depth
        continue
    }
    foreach name [dict keys $back] {
        lassign [dict get $swapped $name] master target cell
        replace_cell $cell $master
        dict unset swapped $name
        incr taken_back
    }
}
if {$round > $leakage_rounds} {
    error "endpoints still under their margin after $leakage_rounds rounds of take-back"
}

# LIMITS
set violations_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
foreach limit {slew capacitance fanout} count_before $violations_before count_after $violations_after {
    if {$count_after > $count_before} {
        error "max $limit violations rose from $count_before to $count_after"
    }
}

# SWAP LIST
set by_step {}
set list_file [open $stage_dir/swaps.txt.new w]
foreach name [lsort [dict keys $swapped]] {
    lassign [dict get $swapped $name] master target cell db_name
    puts $list_file [list $db_name $master $target]
    dict incr by_step [string range $master [string last _ $master] end][string range $target [string last _ $target] end]
}
close $list_file

set summary [open $stage_dir/summary.txt w]
write_summary $summary
foreach scene [get_scenes shift_*] {
    puts $summary [format "%s_hold_wns_ps %.1f" [get_name $scene] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $summary "candidates [llength $candidates]"
dict for {reason count} $kept {
    puts $summary "kept_$reason $count"
}
puts $summary "refused $refused"
puts $summary "taken_back $taken_back"
dict for {step count} $by_step {
    puts $summary "swapped$step $count"
}
puts $summary "swapped_total [dict size $swapped]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
file rename -force $stage_dir/swaps.txt.new $stage_dir/swaps.txt
