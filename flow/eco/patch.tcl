set stage patch
source $::env(FLOW_DIR)/common/back_end.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# START CELLS
# The route stage holds every cell that the patch and its repairs leave as
# it was, so the start's cells are listed with master and place.
set start [open $stage_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $start [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $start

remove_fillers

# EDITS
source $::env(FLOW_DIR)/eco/procs.tcl
source $::env(FLOW_DIR)/eco/edits.tcl
source $::env(ECO_EDITS)
eco_check_nets
global_connect
puts "eco: [llength $eco_new_cells] cells added ([llength $eco_new_registers] registers),\
  $eco_removed removed, $eco_moved_pins pins moved"

# FIRST PLACES
# A new cell starts at the middle of the placed cells that share its nets,
# wide nets left out. Cells that only reach other new cells take the middle
# of those in a later round, and wide nets count once nothing else is left.
set new_names [dict create]
foreach inst $eco_new_cells {
    dict set new_names [$inst getName] 1
}
set unplaced $eco_new_cells
for {set round 0} {$round < 16 && [llength $unplaced]} {incr round} {
    set widest [expr {$round < 8 ? 24 : 100000}]
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > $widest} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                set box [$neighbour getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco: no place found for [join [lmap inst $unplaced {$inst getName}] {, }]"
}

# CLOCK AND SCAN ENABLE
# The edit list hangs a new register on the root of its clock, a port or a
# clock gate. It moves below the leaf of the nearest register under the same
# root, and takes the scan enable net of the nearest scan flop.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return "open [$net getName]"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName] [[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sinks {}
set roots [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # A spare flop lends no clock leaf, scan enable or chain.
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$clock_net getName]]} {
        dict set roots [$clock_net getName] [clock_root $clock_net]
    }
    lappend sinks [list $inst {*}[centre $inst] [dict get $roots [$clock_net getName]]]
}

proc nearest {x y entries {root {}}} {
    set best {}
    set best_distance {}
    foreach entry $entries {
        lassign $entry inst entry_x entry_y entry_root
        if {$root ne {} && $entry_root ne $root} continue
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc clock_buffer_on {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: the clock net [$net getName] has no buffer to copy"
    }
    return $driver
}

# Places a copy of a clock buffer, fed from the net given, at the middle of
# the cells and returns the new net that it drives.
proc clock_copy {name master input cells} {
    set copy [odb::dbInst_create $::block $master eco_clkbuf_$name]
    set net [odb::dbNet_create $::block eco_clknet_$name]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    set xs [lmap inst $cells { lindex [centre $inst] 0 }]
    set ys [lmap inst $cells { lindex [centre $inst] 1 }]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    eco_touch $input
    eco_touch $net
    lappend ::eco_new_cells $copy
    dict set ::new_names [$copy getName] 1
    return $net
}

# Runs of registers along the longer side of their box, each of at most size
# registers and within reach of its first.
proc register_runs {members size reach} {
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -command [list apply {{axis a b} {
        expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
    }} $axis] $members]
    set runs {}
    set run {}
    foreach inst $ordered {
        lassign [centre $inst] x y
        if {[llength $run]} {
            lassign [centre [lindex $run 0]] first_x first_y
            if {[llength $run] >= $size || abs($x - $first_x) + abs($y - $first_y) > $reach} {
                lappend runs $run
                set run {}
            }
        }
        lappend run $inst
    }
    lappend runs $run
}

# New registers are grouped by the level-3 net, the net above the leaves,
# that feeds the leaf of their nearest register. Each run of them gets a copy
# of that leaf's buffer placed in its middle, so that the leaf's slew and
# delay stay as the tree builder left them. Four registers hung on the leaf
# itself came out at 65 ps of clock slew at the typical corner, over the
# 60 ps that sign-off allows, since they sat away from the leaf's own
# registers. A run of one or two registers within reach of the leaf's buffer
# still joins the leaf, because a copy that drives so few comes out about
# 10 ps early.
#
# Where a level-3 net would take three copies or more for more registers than
# one leaf takes, they hang on a copy of the level-3 buffer, placed beside it
# and fed from the level above. Seven copies on clknet_3_1__f_clk made every
# register below it 12 ps late at FF, and a level-3 copy placed among the new
# registers brought them 20 ps early at SS.
set leaf_sinks 16
set run_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set run_least 3
set level3_share 3
set groups [dict create]
set leaves [dict create]
foreach inst $eco_new_registers {
    lassign [centre $inst] x y
    set clock_pin [$inst findITerm CLK]
    set root [clock_root [$clock_pin getNet]]
    set neighbour [nearest $x $y $sinks $root]
    if {$neighbour eq {}} {
        error "eco: no register under the clock root $root of [$inst getName]"
    }
    eco_touch [$clock_pin getNet]
    $clock_pin disconnect
    set leaf [[$neighbour findITerm CLK] getNet]
    set level3 [[[clock_buffer_on $leaf] findITerm A] getNet]
    dict lappend groups [$level3 getName] $inst
    dict set leaves [$inst getName] $leaf
    set enable [[[nearest $x $y $sinks] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    eco_touch $enable
}

set leaf_copies 0
set level3_copies 0
set on_leaves 0
dict for {level3_name members} $groups {
    set level3 [$block findNet $level3_name]
    set runs {}
    foreach run [register_runs $members $leaf_sinks $run_reach] {
        set near 1
        foreach inst $run {
            lassign [centre $inst] x y
            lassign [centre [clock_buffer_on [dict get $leaves [$inst getName]]]] leaf_x leaf_y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) > $run_reach} {
                set near 0
            }
        }
        if {[llength $run] >= $run_least || !$near} {
            lappend runs $run
            continue
        }
        foreach inst $run {
            set leaf [dict get $leaves [$inst getName]]
            [$inst findITerm CLK] connect $leaf
            eco_touch $leaf
            incr on_leaves
        }
    }
    if {![llength $runs]} continue

    set parent $level3
    set level3_driver [net_driver $level3]
    if {[llength $runs] >= $level3_share && [llength [concat {*}$runs]] > $leaf_sinks &&
        [string match BUF* [[$level3_driver getMaster] getName]]} {
        set parent [clock_copy level3_[incr level3_copies] [$level3_driver getMaster] \
            [[$level3_driver findITerm A] getNet] [list $level3_driver]]
        puts "eco: [$parent getName] copies the buffer of $level3_name for [llength $runs] new leaves"
    }
    foreach run $runs {
        set leaf_master [[clock_buffer_on [dict get $leaves [[lindex $run 0] getName]]] getMaster]
        set net [clock_copy [incr leaf_copies] $leaf_master $parent $run]
        foreach inst $run {
            [$inst findITerm CLK] connect $net
        }
        puts "eco: [$net getName] takes [llength $run] registers from [$parent getName]"
    }
}
global_connect
puts "eco: [dict size $groups] level-3 clock nets take new registers, $leaf_copies leaf buffers and\
  $level3_copies level-3 buffers copied, $on_leaves registers on leaves"
eco_check_nets

# SCAN CHAINS
# Each chain is read from its scan input, flop by flop. The shift path from
# one flop to the next can run through buffers that hold repair added and
# through inverter pairs of the timing repair, so the walk follows both and
# counts inversions. A new flop goes into the chain of its nearest scan flop,
# right in front of it, behind whatever drives that flop's scan input.
proc shift_loads {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^INV} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    lmap entry $found { if {[lindex $entry 2]} continue; lrange $entry 0 1 }
}

set chains {}
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [shift_loads $net]
        if {[llength $next] != 1} {
            error "eco: chain $chain goes on to [llength $next] places after [llength $order] flops"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        lappend order $object
        dict set chain_of [$object getName] $chain
        set net [[$object findITerm QN] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} {
        error "eco: chain $chain ends on $object, not on scan_out\[$chain\]"
    }
    lappend chains $order
}

set scan_flops [lmap entry $sinks { if {![dict exists $chain_of [[lindex $entry 0] getName]]} continue; set entry }]
foreach inst $eco_new_registers {
    lassign [centre $inst] x y
    set neighbour [nearest $x $y $scan_flops]
    set chain [dict get $chain_of [$neighbour getName]]
    set order [lindex $chains $chain]
    set position [lsearch -exact $order $neighbour]
    set next_pin [$neighbour findITerm SI]
    set input_net [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect [eco_source_net [list pin [$inst getName] QN]]
    [$inst findITerm SI] connect $input_net
    eco_touch $input_net
    eco_touch [$next_pin getNet]
    lset chains $chain [linsert $order $position $inst]
    dict set chain_of [$inst getName] $chain
}

set record [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set length [llength $order]
    puts $record "chain $chain length $length polarity [expr {$length % 2 ? "inverted" : "true"}]"
    foreach inst $order {
        puts $record "  [$inst getName]"
    }
    puts "chain $chain: $length flops"
}
close $record

# LEGAL PLACES
# Every cell of the start holds its place while the new ones are legalized.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend held $inst
    }
}
eco_legalize $held

# WIRES
# The wires of every net that gained or lost a pin are taken up; the route
# stage routes them again.
foreach inst $eco_new_cells {
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
set unwired [eco_unwire $block [dict keys $eco_touched]]
puts "eco: wires taken up on $unwired nets"

set summary [open $stage_dir/summary.txt w]
puts $summary "cells_added [llength $eco_new_cells]"
puts $summary "registers_added [llength $eco_new_registers]"
puts $summary "cells_removed $eco_removed"
puts $summary "pins_moved $eco_moved_pins"
puts $summary "nets_unwired $unwired"
close $summary

write_db $stage_dir/patch.odb
write_def $stage_dir/patch.def
write_verilog $stage_dir/patch.v
