set stage scan_stitch
source $::env(FLOW_DIR)/common/front_end.tcl

open_stage place_global
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]__scan"]
        $iterm connect $net
    }
    return $net
}

proc flop_entry {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# FLOPS BY CLOCK
# scan_chains is either a count of chains that share every scan flop, or a
# list of chain numbers each with its clock. A chain never mixes two clocks,
# so each clock's scan flops are split among its own chains.
if {[string is integer -strict $scan_chains]} {
    set chain_clocks {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend chain_clocks $chain {}
    }
} else {
    set chain_clocks $scan_chains
}
set domains {}
foreach {chain clock} $chain_clocks {
    if {[dict exists $domains $clock]} continue
    if {$clock eq {}} {
        set insts [$block getInsts]
    } else {
        set insts [lmap cell [all_registers -clock $clock -edge_triggered -cells] { $block findInst [get_full_name $cell] }]
    }
    set flops [lmap inst $insts {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        flop_entry $inst
    }]
    dict set domains $clock [lsort -integer -index 0 $flops]
    puts "scan flops[expr {$clock eq {} ? {} : " on $clock"}]: [llength $flops]"
}

# CHAINS
# The chains of a clock take its flops in strips by x, and scan_order sets
# the walk through each strip.
set record [open $stage_dir/chains.txt w]
dict for {clock flops} $domains {
    set chains [lmap {chain owner} $chain_clocks { if {$owner ne $clock} continue; set chain }]
    set count [llength $flops]
    set share 0
    foreach chain $chains {
        set first [expr {$share * $count / [llength $chains]}]
        set last [expr {($share + 1) * $count / [llength $chains] - 1}]
        incr share
        set strip [lrange $flops $first $last]
        switch $scan_order {
            halves {
                # Up the west half of the strip and back down the east half.
                set middle [expr {[llength $strip] / 2}]
                set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
                set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
                set order [lmap entry [concat $up $down] { lindex $entry 2 }]
            }
            columns {
                # Up one column of scan_column_width and down the next.
                set column_width [expr {int($scan_column_width * [$block getDbUnitsPerMicron])}]
                set columns {}
                foreach entry $strip {
                    dict lappend columns [expr {[lindex $entry 0] / $column_width}] $entry
                }
                set order {}
                set upward 1
                foreach column [lsort -integer [dict keys $columns]] {
                    set sorted [lsort -integer -index 1 [dict get $columns $column]]
                    if {!$upward} { set sorted [lreverse $sorted] }
                    lappend order {*}[lmap entry $sorted { lindex $entry 2 }]
                    set upward [expr {!$upward}]
                }
            }
            default {
                error "unknown scan order $scan_order"
            }
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }

        # The tie cell that held the output low goes with its net.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$out_port getNet]
        $out_port disconnect
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                set driver [$iterm getInst]
                if {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbNet_destroy $tie_net
            }
        }
        $out_port connect $previous

        set length [llength $order]
        set polarity [expr {$length % 2 ? "inverted" : "true"}]
        set clock_field [expr {$clock eq {} ? {} : " clock $clock"}]
        puts "chain $chain$clock_field: $length flops, scan_out\[$chain\] is $polarity against scan_in\[$chain\]"
        puts $record "chain $chain$clock_field length $length polarity $polarity"
        foreach inst $order {
            puts $record "  [$inst getName]"
        }
    }
}
close $record

save_stage scan_stitch
