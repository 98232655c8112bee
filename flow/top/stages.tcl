# Each pipeline stage register moves to the middle between its driver and
# the centre of its loads. Repeated, this spaces the stages of a bus evenly
# between its fixed ends, so that no stage spans more than its share of the
# spine. Detailed placement legalizes them afterwards.
source $::env(FLOW_DIR)/top/pipeline.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stages [lmap inst [$block getInsts] { if {![is_stage $inst]} continue; set inst }]

# Stages stay within the rows, which lie in the spine only.
set row_bottom inf
set row_top -inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}

proc pin_center {object} {
    switch -glob -- $object {
        *dbBTerm* { set box [$object getBBox] }
        *dbITerm* { set box [$object getBBox] }
        default { set box [$object getBBox] }
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The far end of a net seen from a stage, through inverters and buffers.
proc far_pins {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "driver" && ![$iterm isOutputSignal]} continue
        if {$direction eq "load" && [$iterm isOutputSignal]} continue
        if {[is_wire $inst]} {
            set next [[$inst findITerm [expr {$direction eq "driver" ? "A" : "Y"}]] getNet]
            if {$next ne "NULL"} { lappend found {*}[far_pins $next $direction] }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {$direction eq "driver" && [$bterm getIoType] eq "INPUT"} { lappend found $bterm }
        if {$direction eq "load" && [$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

set ends {}
foreach inst $stages {
    set drivers [far_pins [[$inst findITerm D] getNet] driver]
    set loads [far_pins [[$inst findITerm QN] getNet] load]
    if {[llength $drivers] && [llength $loads]} {
        dict set ends $inst [list [lindex $drivers 0] $loads]
    }
}

for {set round 0} {$round < 30} {incr round} {
    set moves {}
    dict for {inst pins} $ends {
        lassign $pins driver loads
        lassign [pin_center $driver] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [pin_center $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
        set master [$inst getMaster]
        set y [expr {min(max($y, $row_bottom + [$master getHeight]), $row_top - [$master getHeight])}]
        lappend moves $inst [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    }
    foreach {inst x y} $moves {
        $inst setLocation $x $y
    }
}

# The longest span from a stage to its driver or its farthest load.
set longest 0.0
set longest_name ""
dict for {inst pins} $ends {
    lassign $pins driver loads
    lassign [pin_center $inst] x y
    foreach pin [concat [list $driver] $loads] {
        lassign [pin_center $pin] other_x other_y
        set span [expr {(abs($x - $other_x) + abs($y - $other_y)) / $micron}]
        if {$span > $longest} {
            set longest $span
            set longest_name [$inst getName]
        }
    }
}
puts [format "pipeline stages placed: %d, longest span %.1f um (%s)" [dict size $ends] $longest $longest_name]
