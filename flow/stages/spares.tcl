set stage spares
source $::env(FLOW_DIR)/common/front_end.tcl

open_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# FREE AREA
# An island must stand inside the rows, clear of every blockage and halo
# and of the level's corridors.
set rows {}
set row_bottom inf
set row_top -inf
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] [$row getOrient]]
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($micron))}]
    set row_top [expr {max($row_top, [$box yMax] / double($micron))}]
}
set row_height_um [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set spine_middle [expr {($row_bottom + $row_top) / 2}]

set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
if {[info exists macro_halo_x]} {
    set halo [list $macro_halo_x $macro_halo_y]
} else {
    set halo [list $part_halo_x $part_halo_y]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($micron) - [lindex $halo 0]}] \
        [expr {[$box yMin] / double($micron) - [lindex $halo 1]}] \
        [expr {[$box xMax] / double($micron) + [lindex $halo 0]}] \
        [expr {[$box yMax] / double($micron) + [lindex $halo 1]}]]
}

# Corridors of the top: the clock trunk's band along the spine's centre
# line, the rows along the partitions' pin edges, the port strip at the
# west end, and the half of the spine where a bus enters from its pins.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set corridors {}
if {$spare_clock_band > 0} {
    lappend corridors [list $core_left [expr {$spine_middle - $spare_clock_band}] \
        $core_right [expr {$spine_middle + $spare_clock_band}]]
}
if {$spare_pin_band > 0} {
    lappend corridors [list $core_left $row_bottom $core_right [expr {$row_bottom + $spare_pin_band}]]
    lappend corridors [list $core_left [expr {$row_top - $spare_pin_band}] $core_right $row_top]
}
if {$spare_west_clearance > 0} {
    lappend corridors [list $core_left $row_bottom [expr {$core_left + $spare_west_clearance}] $row_top]
}
set die_top [expr {[[$block getDieArea] yMax] / double($micron)}]
foreach {pattern margin} $spare_corridors {
    set xs {}
    set north 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        if {[$box yMax] / double($micron) > $die_top / 2} { incr north }
    }
    if {![llength $xs]} {
        error "spare corridor $pattern matches no pin"
    }
    set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    if {$north > [llength $xs] / 2} {
        lappend corridors [list $left $spine_middle $right $row_top]
    } else {
        lappend corridors [list $left $row_bottom $right $spine_middle]
    }
}
set halos $keepouts
set keepouts [concat $keepouts $corridors]

# Fixed cells (the taps) by row, as site spans in database units.
array set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

# ISLAND CELLS
# The island's cells are spread over four rows of about equal width, the
# widest first. Neighbours in a row stand spare_cell_gap sites apart. Every
# cell has its output stem just inside its right edge and an input just
# inside its left edge, so abutted cells put an output one M1 track from the
# next cell's tie wiring, where a metal-only change could not reach it.
set island_cells {}
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare master $name" }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend island_cells $master
    }
}
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set island_rows 4

proc row_plan {masters} {
    set widths [lrepeat $::island_rows 0]
    set plan [lrepeat $::island_rows {}]
    foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth] + $::gap}]
        lset plan $row [concat [lindex $plan $row] [list $master]]
    }
    list $plan [tcl::mathfunc::max {*}$widths]
}
set gap [expr {round($spare_cell_gap * $site_width * $micron)}]
lassign [row_plan [concat $island_cells [list $tie_low $tie_high]]] island_plan widest
set island_width [expr {$widest / double($micron)}]
set island_height [expr {$island_rows * $row_height_um}]

proc in_rows {x y} {
    foreach row $::rows {
        lassign $row left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
    }
    return 0
}

proc free_at {x y} {
    set right [expr {$x + $::island_width}]
    set top [expr {$y + $::island_height}]
    foreach {px py} [list $x $y $right $y $x $top $right $top] {
        if {![in_rows $px $py]} { return 0 }
    }
    foreach box [concat $::keepouts $::island_boxes] {
        lassign $box left bottom box_right box_top
        if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} { return 0 }
    }
    # An island stands clear of the taps, so that no row of it is pushed
    # past its width.
    set from [expr {round($x * $::micron)}]
    set to [expr {round(($right + $::site_width) * $::micron)}]
    for {set row 0} {$row < $::island_rows} {incr row} {
        set row_y [expr {round(($y + $row * $::row_height_um) * $::micron)}]
        if {![info exists ::occupied($row_y)]} continue
        foreach span $::occupied($row_y) {
            if {$from < [lindex $span 1] && $to > [lindex $span 0]} { return 0 }
        }
    }
    return 1
}

# The free island corner nearest to a point, searched in rings.
proc free_corner {x y} {
    set x [expr {$x - $::island_width / 2}]
    set y [expr {$::row_bottom + round(($y - $::island_height / 2 - $::row_bottom) / $::row_height_um) * $::row_height_um}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        set best {}
        set best_distance inf
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set cx [expr {$x + $i * 0.5}]
                set cy [expr {$y + $j * $::row_height_um}]
                set distance [expr {hypot($i * 0.5, $j * $::row_height_um)}]
                if {$distance < $best_distance && [free_at $cx $cy]} {
                    set best [list $cx $cy]
                    set best_distance $distance
                }
            }
        }
        if {[llength $best]} { return $best }
    }
    error [format "no free place for a spare island near %.1f %.1f um" $x $y]
}

# DEMAND
# With spare_demand logic, the logic cells alone: the standard cells of the
# plain CORE class that no plan fixed in place, so taps, endcaps, ties, fill
# and fixed buffers are left out. A cell that global placement left over a
# macro's halo counts where it stands, since legalization moves it only to
# the nearest free row, and in a channel between the memories it may have no
# other logic near it. With spare_demand placed, every placed standard cell,
# taps included, less those over a halo, which legalization moves out. The
# cells are counted on bins of two microns.
proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
    }
    return 0
}

if {$spare_demand ni {logic placed}} { error "spare_demand is $spare_demand, not logic or placed" }
set bin 2.0
set bins [dict create]
set demand_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || ![$inst isPlaced]} continue
    if {$spare_demand eq "logic" && ([$master getType] ne "CORE" || [$inst isFixed])} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {$spare_demand eq "placed" && [inside $halos $cx $cy]} continue
    set key [expr {int($cx / $bin)}],[expr {int($cy / $bin)}]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] sx sy count
        dict set bins $key [list [expr {$sx + $cx}] [expr {$sy + $cy}] [expr {$count + 1}]]
    } else {
        dict set bins $key [list $cx $cy 1]
    }
    incr demand_cells
}
set demand {}
set weights {}
foreach value [dict values $bins] {
    lassign $value sx sy count
    lappend demand [list [expr {$sx / $count}] [expr {$sy / $count}]]
    lappend weights $count
}

# The clock tree and repair put buffers at the memories' signal pins later,
# some of them along the channels between the memories, far from the other
# logic. So every bin with a connected memory pin is to be covered too,
# though it adds no logic cell to the counts. A hardened partition is no
# memory: its pins face the top's pin bands, which hold logic of their own.
set pin_bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $hard_blocks} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set key [expr {int($cx / $bin)}],[expr {int($cy / $bin)}]
        if {![dict exists $bins $key]} { dict set pin_bins $key [list $cx $cy] }
    }
}
foreach point [dict values $pin_bins] {
    lappend demand $point
    lappend weights 0
}
puts [format "spare demand (%s): %d cells on %d bins of %.1f um, and %d bins with memory pins alone" \
    $spare_demand $demand_cells [dict size $bins] $bin [dict size $pin_bins]]

# Logic cells within the reach of a point, from the bins.
proc logic_around {x y} {
    if {[info exists ::around_cache($x,$y)]} { return $::around_cache($x,$y) }
    set total 0
    foreach point $::demand count $::weights {
        lassign $point px py
        if {hypot($px - $x, $py - $y) <= $::spare_reach} { incr total $count }
    }
    set ::around_cache($x,$y) $total
}

set islands {}
set island_boxes {}
set nearest [lrepeat [llength $demand] inf]

proc add_island {x y why} {
    lassign [free_corner $x $y] left bottom
    set cx [expr {$left + $::island_width / 2}]
    set cy [expr {$bottom + $::island_height / 2}]
    lappend ::islands [list $left $bottom $why [logic_around $cx $cy]]
    lappend ::island_boxes [list [expr {$left - 0.5}] $bottom [expr {$left + $::island_width + 0.5}] \
        [expr {$bottom + $::island_height}]]
    set updated {}
    foreach point $::demand distance $::nearest {
        lassign $point px py
        lappend updated [expr {min($distance, hypot($px - $cx, $py - $cy))}]
    }
    set ::nearest $updated
}

# Islands at the units where a change is most likely, one a share of each
# unit's cells taken in order of x.
foreach {unit count} $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![string match "$unit\[./\]*" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    if {[llength $points] < $count} {
        error "unit $unit has [llength $points] cells for $count spare islands"
    }
    set points [lsort -real -index 0 $points]
    for {set share 0} {$share < $count} {incr share} {
        set slice [lrange $points [expr {$share * [llength $points] / $count}] \
            [expr {($share + 1) * [llength $points] / $count - 1}]]
        set xs [lsort -real [lmap point $slice { lindex $point 0 }]]
        set ys [lsort -real [lmap point $slice { lindex $point 1 }]]
        set middle [expr {[llength $slice] / 2}]
        add_island [lindex $xs $middle] [lindex $ys $middle] $unit
    }
}

# The place for an island that is to bring a far bin within reach: of the
# bins within the reach less 2 um of it, the nearest with twice the plan's
# logic cells within the reach, or else the one with the most. The margins
# are for the cells that legalization and the clock tree move. A bin in a
# channel between the memories may have no such neighbour.
proc cover_place {far cover} {
    lassign [lindex $::demand $far] fx fy
    set candidates {}
    foreach point $::demand {
        lassign $point px py
        set distance [expr {hypot($px - $fx, $py - $fy)}]
        if {$distance <= $::spare_reach - 2.0} { lappend candidates [list $distance $px $py] }
    }
    set best {}
    set best_count -1
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance px py
        set count [logic_around $px $py]
        if {$count >= 2 * $::spare_island_cells} { return [list $px $py] }
        if {$count > $best_count} {
            set best [list $px $py]
            set best_count $count
        }
    }
    return $best
}

# Then the farthest bin gets an island until every bin is within the cover
# distance, which leaves room for legalization to spread an island. The
# rest of the plan's count goes to the bins farthest from any island among
# those with twice the plan's logic cells within the reach.
set cover [expr {0.8 * $spare_reach}]
array set settled {}
while 1 {
    set farthest 0
    set farthest_distance -1
    set index 0
    foreach distance $nearest {
        if {$distance > $farthest_distance && ![info exists settled($index)]} {
            set farthest $index
            set farthest_distance $distance
        }
        incr index
    }
    if {$farthest_distance <= $cover} break
    if {[llength $islands] >= $spare_islands} {
        error [format "the spare plan has %d islands, and a cell is still %.1f um from the nearest (%s)" \
            [llength $islands] $farthest_distance [lindex $demand $farthest]]
    }
    # A bin that no free place can bring closer, such as one in a corridor,
    # is settled where it stands.
    lassign [lindex $demand $farthest] x y
    lassign [cover_place $farthest $cover] px py
    if {[catch {free_corner $px $py} corner]} {
        set settled($farthest) 1
        continue
    }
    lassign $corner left bottom
    set gain [expr {$farthest_distance - hypot($left + $island_width / 2 - $x, $bottom + $island_height / 2 - $y)}]
    if {$gain < 1.0} {
        set settled($farthest) 1
        continue
    }
    add_island $px $py cover
    # A bin that its island brings within the reach but not the cover stays.
    if {[lindex $nearest $farthest] > $cover} {
        set settled($farthest) 1
    }
}
set covered_at [llength $islands]
puts "spare cover of [format %.1f $cover] um reached with $covered_at islands"

while {[llength $islands] < $spare_islands} {
    set order [lsort -real -decreasing -index 0 [lmap distance $nearest point $demand { list $distance {*}$point }]]
    set placed 0
    foreach entry $order {
        lassign $entry distance x y
        if {[logic_around $x $y] < 2 * $spare_island_cells || [catch {free_corner $x $y}]} continue
        add_island $x $y logic
        set placed 1
        break
    }
    if {!$placed} {
        error [format "no free bin has %d logic cells within %.1f um for spare island %d" \
            [expr {2 * $spare_island_cells}] $spare_reach [llength $islands]]
    }
}

# INSERTION
# Inputs are tied to the island's own tie cells and outputs stay open.
# Gates and ties are dont_touch, so that repair and later changes leave
# them. The flops are not, since the tree builder must reach their clocks,
# and they take the functional clock like every register.
set clock_net [[$block findBTerm clk] getNet]

proc free_site {row_y x width} {
    set moved 1
    while {$moved} {
        set moved 0
        if {![info exists ::occupied($row_y)]} break
        foreach span $::occupied($row_y) {
            lassign $span from to
            if {$x < $to && $x + $width > $from} {
                set x $to
                set moved 1
            }
        }
    }
    return $x
}

proc inside_box {boxes x0 y0 x1 y1} {
    set micron $::micron
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 / double($micron) < $right - 1e-6 && $x1 / double($micron) > $left + 1e-6 && \
            $y0 / double($micron) < $top - 1e-6 && $y1 / double($micron) > $bottom + 1e-6} { return 1 }
    }
    return 0
}
# An M2 keep-out of the size of each gate's output stem keeps the other
# nets' wires from crossing over it, so that a metal-only change finds a way
# into the output with all other wiring held. Such a change removes the
# keep-outs first. A wider keep-out broke the spacing to the tie wiring of
# the NAND2's input beside its stem. The flops and ties get none, since
# their outputs are routed in the base layers.
set keep_layer [[$db getTech] findLayer M2]
proc keep_output_free {inst} {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || $master eq $::tie_low || $master eq $::tie_high} return
    set stem {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
                set height [expr {[$box yMax] - [$box yMin]}]
                if {$stem eq {} || $height > [lindex $stem 0]} {
                    set stem [list $height [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {$stem eq {}} { error "spare [$inst getName] has no M1 output" }
    lassign $stem height x0 y0 x1 y1
    set width [$master getWidth]
    set cell_height [$master getHeight]
    switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$cell_height - $y1}] [expr {$cell_height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$cell_height - $y1}] [expr {$cell_height - $y0}]] y0 y1
        }
        default { error "spare [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign [$inst getLocation] x y
    odb::dbObstruction_create $::block $::keep_layer [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]
}

set high_functions {AND NAND AOI OAI AO}
set spare_count 0
set record [open $stage_dir/spares.txt w]
set number 0
foreach island $islands {
    lassign $island left bottom why around
    set label [format %02d $number]
    incr number
    set low_net [odb::dbNet_create $block ${spare_prefix}${label}_lo]
    set high_net [odb::dbNet_create $block ${spare_prefix}${label}_hi]
    set low [odb::dbInst_create $block $tie_low ${spare_prefix}${label}_tielo]
    [$low findITerm L] connect $low_net
    set high [odb::dbInst_create $block $tie_high ${spare_prefix}${label}_tiehi]
    [$high findITerm H] connect $high_net
    set by_master [dict create [$tie_low getName] [list $low] [$tie_high getName] [list $high]]
    set copies [dict create]
    foreach master $island_cells {
        set function [string tolower [lindex [split [$master getName] _] 0]]
        set copy [expr {[dict exists $copies $function] ? [dict get $copies $function] : 0}]
        dict set copies $function [expr {$copy + 1}]
        set inst [odb::dbInst_create $block $master ${spare_prefix}${label}_${function}_$copy]
        regexp {^[A-Z]+} [$master getName] family
        set tie [expr {$family in $high_functions ? $high_net : $low_net}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                [$inst findITerm CLK] connect $clock_net
            } else {
                [$inst findITerm [$mterm getName]] connect $tie
            }
        }
        if {![string match SDF* [$master getName]]} {
            $inst setDoNotTouch 1
        }
        dict lappend by_master [$master getName] $inst
        incr spare_count
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    # Each cell goes on the next free sites of its row, stepping over the
    # taps, and stays there: legalization moves the cells around it.
    for {set row_number 0} {$row_number < $island_rows} {incr row_number} {
        set y [expr {$bottom + $row_number * $row_height_um + 0.01}]
        set found {}
        foreach row $rows {
            lassign $row row_left row_bottom_y row_right row_top_y orient
            if {$y >= $row_bottom_y && $y < $row_top_y && $left >= $row_left && $left < $row_right} {
                set found $row
                break
            }
        }
        if {$found eq {}} {
            error [format "spare island %s runs off its rows at %.2f %.2f um" $label $left $y]
        }
        set row_y [expr {round($row_bottom_y * $micron)}]
        set cursor [expr {round(($row_left + ceil(($left - $row_left) / $site_width) * $site_width) * $micron)}]
        foreach master [lindex $island_plan $row_number] {
            set inst [lindex [dict get $by_master [$master getName]] 0]
            dict set by_master [$master getName] [lrange [dict get $by_master [$master getName]] 1 end]
            set width [$master getWidth]
            set x [free_site $row_y $cursor $width]
            if {($x + $width) / double($micron) > $row_right} {
                error [format "spare island %s runs off its row at %.2f %.2f um" $label [expr {$x / double($micron)}] $row_bottom_y]
            }
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            keep_output_free $inst
            lappend occupied($row_y) [list $x [expr {$x + $width}]]
            set cursor [expr {$x + $width + $gap}]
            set box [$inst getBBox]
            if {[inside_box $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                error [format "spare cell %s at %.3f %.3f um lies in a keep-out (island corner %.3f %.3f, width %.3f)" \
                    [$inst getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                    $left $bottom $island_width]
            }
        }
    }
    puts $record [format "island %s %.2f %.2f %s %d" $label $left $bottom $why $around]
}
close $record
global_connect

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} { incr placed }
}
puts [format "spare islands: %d, spare cells: %d of %d standard cells (%.2f%%), tie cells: %d" \
    [llength $islands] $spare_count $placed [expr {100.0 * $spare_count / $placed}] [expr {2 * [llength $islands]}]]
puts [format "spare cover: every cell of the demand within %.1f um of an island centre, %d to %d of its cells\
 within %.1f um of an island" \
    [tcl::mathfunc::max {*}$nearest] [tcl::mathfunc::min {*}[lmap island $islands { lindex $island 3 }]] \
    [tcl::mathfunc::max {*}[lmap island $islands { lindex $island 3 }]] $spare_reach]

save_stage spares
