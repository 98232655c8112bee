set stage scan_stitch
source $::env(FLOW_DIR)/top/common.tcl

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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
# A chain never mixes the two clocks, so each clock's scan flops are split
# among its own chains.
set domains {}
foreach {chain clock} $scan_chains {
    if {[dict exists $domains $clock]} continue
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [concat [center $inst] [list $inst]]
        }
    }
    dict set domains $clock [lsort -integer -index 0 $flops]
    puts "scan flops on $clock: [llength $flops]"
}

# CHAINS
# The chains of a clock take the flops in strips by x, and each strip is
# walked in columns of 20 um, up one column and down the next.
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set record [open $stage_dir/chains.txt w]
foreach clock [dict keys $domains] {
    set chains [lmap {chain owner} $scan_chains { if {$owner ne $clock} continue; set chain }]
    set flops [dict get $domains $clock]
    set count [llength $flops]
    set share 0
    foreach chain $chains {
        set first [expr {$share * $count / [llength $chains]}]
        set last [expr {($share + 1) * $count / [llength $chains] - 1}]
        incr share
        set strip [lrange $flops $first $last]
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
        puts "chain $chain on $clock: $length flops, scan_out\[$chain\] is $polarity against scan_in\[$chain\]"
        puts $record "chain $chain clock $clock length $length polarity $polarity"
        foreach inst $order {
            puts $record "  [$inst getName]"
        }
    }
}
close $record

save_stage scan_stitch
