set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL"} {
    error "no repeater cell $repeater_cell"
}

# ROWS
# Repeaters stand in the rows, which lie in the spine only.
set row_left inf
set row_right -inf
set row_bottom inf
set row_top -inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr {min($row_left, [$box xMin])}]
    set row_right [expr {max($row_right, [$box xMax])}]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}

# NETS
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc pin_point {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc net_loads {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend loads $bterm }
    }
    return $loads
}

# The net of the first driver upstream that is no buffer.
proc root_net {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [string match *dbITerm* $driver] && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    return $net
}

# A top port keeps a net of its own name, which the netlist writer needs to
# join them without an assignment. A driver net that had the name gives it
# up first.
proc move_pin {pin net} {
    $pin disconnect
    $pin connect $net
    if {[string match *dbBTerm* $pin] && [$net getName] ne [$pin getName]} {
        set holder [$::block findNet [$pin getName]]
        if {$holder ne "NULL"} {
            $holder rename ${::repeater_prefix}_port_net_[incr ::repeater_index]
        }
        $net rename [$pin getName]
    }
}

# Takes the buffers out of the tree under a root net and joins their loads
# to it. Returns the number of buffers taken out.
proc collapse {net} {
    set removed 0
    while {1} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                set buffer [$iterm getInst]
                break
            }
        }
        if {$buffer eq ""} break
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL"} {
            foreach load [net_loads $output] {
                move_pin $load $net
            }
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $buffer
        incr removed
    }
    return $removed
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

# Places a repeater centred on a point in the rows, with its input on the
# given net.
proc add_repeater {bus input x y} {
    set name ${::repeater_prefix}_${bus}_[incr ::repeater_index]
    set inst [odb::dbInst_create $::block $::repeater_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set width [$::repeater_master getWidth]
    set height [$::repeater_master getHeight]
    set left [clamp [expr {round($x - $width / 2.0)}] $::row_left [expr {$::row_right - $width}]]
    set bottom [clamp [expr {round($y - $height / 2.0)}] $::row_bottom [expr {$::row_top - $height}]]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend ::repeaters($bus) $inst
    return $inst
}

# CHAINS
# The loads of a root net fall into a west and an east side of its driver.
# Loads within the local reach stay on the driver. Beyond it, a side gets a
# chain of evenly spaced repeaters from the driver towards its farthest load,
# no more than the spacing apart, the first beside the driver. Each load
# hangs on the repeater of the step that holds it. Returns the repeaters
# added and the longest step.
proc build_chains {bus net} {
    lassign [pin_point [net_driver $net]] driver_x driver_y
    set reach [expr {$::repeater_local_reach * $::micron}]
    set sides [dict create west {} east {}]
    foreach load [net_loads $net] {
        lassign [pin_point $load] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list $load $x $y]
    }

    set added 0
    set longest 0.0
    dict for {side loads} $sides {
        if {![llength $loads]} continue
        set far_distance 0.0
        foreach entry $loads {
            lassign $entry load x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far_distance} {
                lassign [list $distance [expr {$x - $driver_x}] [expr {$y - $driver_y}]] far_distance far_x far_y
            }
        }
        set count [expr {int(ceil($far_distance / ($::repeater_spacing * $::micron)))}]
        set longest [expr {max($longest, $far_distance / $count / $::micron)}]

        set outputs {}
        set input $net
        for {set k 0} {$k < $count} {incr k} {
            set inst [add_repeater $bus $input [expr {$driver_x + $k * $far_x / $count}] \
                [expr {$driver_y + $k * $far_y / $count}]]
            set input [[$inst findITerm Y] getNet]
            lappend outputs $input
        }
        incr added $count

        set length2 [expr {$far_x * $far_x + $far_y * $far_y}]
        foreach entry $loads {
            lassign $entry load x y
            set along [expr {(($x - $driver_x) * $far_x + ($y - $driver_y) * $far_y) / $length2}]
            move_pin $load [lindex $outputs [clamp [expr {int(floor($along * $count))}] 0 [expr {$count - 1}]]]
        }
    }
    list $added $longest
}

# BUS NETS
# A bus is found by the partition pins or top ports that its pattern names,
# and each of their nets is traced up through buffers to its root.
set repeater_index 0
set root_nets {}
set summary {}
foreach {bus pattern} $repeater_buses {
    set repeaters($bus) {}
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} continue
            dict set roots [root_net $net] 1
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match $pattern [$bterm getName]]} continue
        dict set roots [root_net $net] 1
    }
    if {![dict size $roots]} {
        error "repeater bus $bus: no net at a pin or port named $pattern"
    }

    set removed 0
    set longest 0.0
    set plain 0
    foreach net [dict keys $roots] {
        if {$net in $root_nets} continue
        if {[net_driver $net] eq ""} {
            error "repeater bus $bus: net [$net getName] has no driver"
        }
        incr removed [collapse $net]
        lappend root_nets $net
        lassign [build_chains $bus $net] count step
        set longest [expr {max($longest, $step)}]
        if {!$count} { incr plain }
    }
    lappend summary [list $bus [dict size $roots] $removed [llength $repeaters($bus)] $plain $longest]
}
global_connect

# The bus nets keep to the plan's layers in the estimates of placement and
# the clock tree, and the repairs from here on to the limits of the
# constraints.
set repeater_nets [lmap net $root_nets { $net getName }]
foreach {bus pattern} $repeater_buses {
    foreach inst $repeaters($bus) {
        lappend repeater_nets [[[$inst findITerm Y] getNet] getName]
    }
}
run_hook top_repeaters

# Every repeater and the net that it drives are kept from the repairs until
# the detailed route stands. Setup repair rebuilt most chains into inverter
# pairs otherwise, and on global routes design repair buffered them against
# a margin of its own. The driver's own net stays open to them.
foreach {bus pattern} $repeater_buses {
    foreach inst $repeaters($bus) {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# REPORT
# The worst slew on the nets that the repeaters drive, on the placement
# estimate.
estimate_parasitics -placement
foreach entry $summary {
    lassign $entry bus nets removed added plain longest
    set worst 0.0
    foreach inst $repeaters($bus) {
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    puts [format "repeaters %-8s %4d nets, %5d buffers taken out, %5d repeaters, %4d nets without, longest step %.1f um, worst slew %.1f ps" \
        $bus $nets $removed $added $plain $longest $worst]
}
