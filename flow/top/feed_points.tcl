# FEED POINTS
# A VDD and a VSS bump every bump_pitch in each direction, the VSS array
# offset by half a pitch in both, and each bump centred on its nearest M9
# strap. A bump feeds the M9 straps of its net under its pad at several
# points along them, not at one point.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]

proc straps {net_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {[$box xCenter] / double($::micron)}] \
                [expr {[$box yMin] / double($::micron)}] [expr {[$box yMax] / double($::micron)}]]
        }
    }
    return $found
}

set sources [open $::stage_dir/power_sources.toml w]
puts $sources {[power]}
foreach {net offset} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
    set wires [straps $net]
    set points [dict create]
    for {set bump_x $offset} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        set nearest [lindex [lsort -real -index 0 [lmap wire $wires {
            list [expr {abs([lindex $wire 0] - $bump_x)}] [lindex $wire 0]
        }]] 0 1]
        for {set bump_y $offset} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach wire $wires {
                lassign $wire x low high
                if {abs($x - $nearest) > $bump_pad / 2} continue
                for {set y [expr {$bump_y - $bump_pad / 2}]} {$y <= $bump_y + $bump_pad / 2} {set y [expr {$y + $feed_step}]} {
                    if {$y >= $low && $y <= $high} {
                        dict set points [format {["M9", %.3f, %.3f]} $x $y] 1
                    }
                }
            }
        }
    }
    set points [dict keys $points]
    if {![llength $points]} {
        error "no feed point found on the M9 straps of $net"
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "feed points of $net: [llength $points]"
}
close $sources
