# SCAN ORDER ON THE TREE
# The chains of the first global placement are stitched again once the
# clock tree stands, so that a link joins two flops of one leaf net wherever
# it can. A link between two leaves sees their skew as hold, which took most
# of the hold cells of the 1.1 top (Engine top floorplan, Hold cells). The
# chains keep their ports and count, each clock's chains stay balanced, and
# the spare flops join the chains of their clock with D left on the tie.
set block [ord::get_db_block]

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]__scan"]
        $iterm connect $net
    }
    return $net
}

# A spare's tie net is dont_touch, which holds for this move alone.
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# The bus repeaters of the scan ports hold their nets dont_touch until the
# route stage, and a chain's head or tail may hang on one of those.
proc attach {object net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $object connect $net
    $net setDoNotTouch $held
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that feeds the first flop of a chain, found from its scan input
# through repeaters.
proc chain_head {chain} {
    set nets [list [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
                return $net
            }
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan_in\[$chain\] reaches no scan flop"
}

# The pin nearest the last flop of a chain on the path that leads to its
# scan output alone.
proc chain_tail {chain} {
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    set pin $bterm
    set net [$bterm getNet]
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq {}} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst] || [load_count $net] != 1} break
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    return $pin
}

# DOMAINS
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
    dict set domains $clock [lmap inst $insts { if {![scan_flop $inst]} continue; set inst }]
}

# ENDS OF THE OLD CHAINS
set heads {}
set tails {}
foreach {chain clock} $chain_clocks {
    dict set heads $chain [chain_head $chain]
    dict set tails $chain [chain_tail $chain]
}

# Every scan input comes off its net, and the repeaters that fed scan inputs
# alone go with it.
set spares {}
dict for {clock flops} $domains {
    foreach inst $flops {
        detach [$inst findITerm SI]
        if {[string match "${spare_prefix}*" [$inst getName]]} {
            lappend spares $inst
        }
    }
}

proc remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [load_count $output] > 0} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set again 1
        }
    }
    return $removed
}

# SPARE FLOPS
# A spare flop takes the scan enable of the nearest flop of the design, so
# that it sits on the same branch of that tree. Its D stays on the tie.
set design_flops {}
dict for {clock flops} $domains {
    foreach inst $flops {
        if {[lsearch -exact $spares $inst] < 0} {
            lappend design_flops [concat [centre_of $inst] [list $inst]]
        }
    }
}
foreach inst $spares {
    lassign [centre_of $inst] x y
    set best {}
    set best_distance inf
    foreach entry $design_flops {
        lassign $entry fx fy other
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set enable [[$best findITerm SE] getNet]
    set se [$inst findITerm SE]
    detach $se
    $se connect $enable
}

# LEAVES
# A flop's place in the walk is its leaf's centre, so that the flops of a
# leaf come together, and its own place orders them within the leaf.
proc walk_key {flops} {
    set leaves [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] $inst
    }
    set entries {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [centre_of $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $members]}]
        set cy [expr {$sum_y / [llength $members]}]
        foreach inst $members {
            lassign [centre_of $inst] x y
            lappend entries [list $cx $cy $x $y $inst $leaf]
        }
    }
    list [dict size $leaves] $entries
}

# Within each run of one leaf the flops go nearest first, from the flop
# nearest to where the walk came from.
proc nearest_runs {entries} {
    set order {}
    set last {}
    set run {}
    foreach entry [concat $entries [list {}]] {
        if {[llength $run] && ($entry eq {} || [lindex $entry 5] ne [lindex $run 0 5])} {
            if {$last eq {}} {
                set last [lrange [lindex $run 0] 2 3]
            }
            while {[llength $run]} {
                set best 0
                set best_distance inf
                set index 0
                foreach candidate $run {
                    set distance [expr {abs([lindex $candidate 2] - [lindex $last 0]) + abs([lindex $candidate 3] - [lindex $last 1])}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set chosen [lindex $run $best]
                lappend order [lindex $chosen 4]
                set last [lrange $chosen 2 3]
                set run [lreplace $run $best $best]
            }
        }
        if {$entry ne {}} {
            lappend run $entry
        }
    }
    return $order
}

# CHAINS
set record [open $stage_dir/chains.txt w]
set links_total 0
set shared_total 0
dict for {clock flops} $domains {
    set chains [lmap {chain owner} $chain_clocks { if {$owner ne $clock} continue; set chain }]
    lassign [walk_key $flops] leaf_count entries
    set entries [lsort -integer -index 0 [lsort -integer -index 2 $entries]]
    set count [llength $entries]
    set share 0
    foreach chain $chains {
        set first [expr {$share * $count / [llength $chains]}]
        set last [expr {($share + 1) * $count / [llength $chains] - 1}]
        incr share
        set strip [lrange $entries $first $last]
        switch $scan_order {
            halves {
                # Up the west half of the strip and back down the east half.
                set middle [expr {[llength $strip] / 2}]
                set up [lsort -integer -index 1 [lsort -integer -index 3 [lrange $strip 0 [expr {$middle - 1}]]]]
                set down [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 3 [lrange $strip $middle end]]]
                set walk [concat $up $down]
            }
            columns {
                # Up one column of scan_column_width and down the next.
                set column_width [expr {int($scan_column_width * [$block getDbUnitsPerMicron])}]
                set columns {}
                foreach entry $strip {
                    dict lappend columns [expr {[lindex $entry 0] / $column_width}] $entry
                }
                set walk {}
                set upward 1
                foreach column [lsort -integer [dict keys $columns]] {
                    set sorted [lsort -integer -index 1 [lsort -integer -index 3 [dict get $columns $column]]]
                    if {!$upward} { set sorted [lreverse $sorted] }
                    lappend walk {*}$sorted
                    set upward [expr {!$upward}]
                }
            }
            default {
                error "unknown scan order $scan_order"
            }
        }
        set order [nearest_runs $walk]

        set previous [dict get $heads $chain]
        set previous_leaf {}
        set shared 0
        foreach inst $order {
            attach [$inst findITerm SI] $previous
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf eq $previous_leaf} { incr shared }
            set previous_leaf $leaf
            set previous [flop_output $inst]
        }
        set tail [dict get $tails $chain]
        set tail_net [$tail getNet]
        set held [$tail_net isDoNotTouch]
        set owner {}
        if {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]} {
            set owner [$tail getInst]
            $owner setDoNotTouch 0
        }
        $tail_net setDoNotTouch 0
        $tail disconnect
        $tail_net setDoNotTouch $held
        attach $tail $previous
        if {$owner ne {}} {
            $owner setDoNotTouch 1
        }

        set length [llength $order]
        incr links_total [expr {$length - 1}]
        incr shared_total $shared
        set polarity [expr {$length % 2 ? "inverted" : "true"}]
        set clock_field [expr {$clock eq {} ? {} : " clock $clock"}]
        puts "chain $chain$clock_field: $length flops, $shared of [expr {$length - 1}] links within a leaf"
        puts $record "chain $chain$clock_field length $length polarity $polarity"
        foreach inst $order {
            puts $record "  [$inst getName]"
        }
    }
    puts "scan flops[expr {$clock eq {} ? {} : " on $clock"}]: $count on $leaf_count leaves"
}
close $record
puts "scan order: $shared_total of $links_total links within a leaf, [llength $spares] spare flops chained, [remove_dangling] repeaters removed"
