set stage spare_trial
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

# A scratch session on the final layout, which is read and never written.
# The report, the router's violations and the verdict go to the trial folder.
set stage_dir $::env(TRIAL_DIR)
file mkdir $stage_dir
file delete -force $stage_dir/verdict.txt $stage_dir/drc.rpt

source $::env(FLOW_DIR)/eco/procs.tcl

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set started [clock milliseconds]

# ISLANDS
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> number]} {
        dict lappend islands $number $inst
    }
}
if {![dict size $islands]} { error "no spare island in $::env(TRIAL_DB)" }

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} { lappend found $iterm }
    }
    return $found
}

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

proc row_major {a b} {
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    if {[$a_box yMin] != [$b_box yMin]} { return [expr {[$a_box yMin] - [$b_box yMin]}] }
    expr {[$a_box xMin] - [$b_box xMin]}
}

# TRIAL NETS
# The spares of an island are joined in a ring that steps across the island,
# so most nets run between rows: each output drives every tied input of the
# next spare of the ring. The tie outputs join the first two nets, so every
# signal pin of the island has to be reached at once. Inputs on other nets
# (the flops' clock and, once stitched, their scan pins) stay where they are.
set trial_nets {}
set tie_nets {}
set moved_inputs 0
set kept_inputs 0
dict for {number members} $islands {
    set cells {}
    set ties {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_low || $master eq $spare_tie_high} {
            lappend ties $inst
        } else {
            lappend cells $inst
        }
        $inst setDoNotTouch 0
    }
    foreach side {lo hi} {
        set tie_net [$block findNet ${spare_prefix}${number}_$side]
        if {$tie_net eq "NULL"} { error "island $number has no tie net $side" }
        $tie_net setDoNotTouch 0
        lappend tie_nets $tie_net
    }
    set cells [lsort -command row_major $cells]
    set count [llength $cells]
    set stride 5
    while {$count > 1 && [gcd $stride $count] != 1} { incr stride }

    set ring {}
    for {set step 0} {$step < $count} {incr step} {
        lappend ring [lindex $cells [expr {($step * $stride) % $count}]]
    }
    set island_nets {}
    for {set step 0} {$step < $count} {incr step} {
        set driver [lindex $ring $step]
        set load [lindex $ring [expr {($step + 1) % $count}]]
        set outputs [signal_iterms $driver OUTPUT]
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block trial_${number}_$step]
            $net setSigType SIGNAL
            foreach iterm $outputs {
                $iterm connect $net
            }
        }
        # A spare flop's output is a link of its scan chain, which keeps its
        # loads: the trial's loads join that net, as in a metal-only change.
        lappend island_nets $net
        foreach iterm [signal_iterms $load INPUT] {
            set old [$iterm getNet]
            if {$old eq "NULL" || [lsearch -exact $tie_nets $old] < 0} {
                incr kept_inputs
                continue
            }
            $iterm disconnect
            $iterm connect $net
            incr moved_inputs
        }
        lappend trial_nets $net
    }
    foreach tie $ties step {0 1} {
        set iterm [lindex [signal_iterms $tie OUTPUT] 0]
        $iterm disconnect
        $iterm connect [lindex $island_nets $step]
    }
}

# The tie nets keep no pin, and their wires go with them.
foreach net $tie_nets {
    if {[llength [$net getITerms]]} { error "tie net [$net getName] still has pins" }
    odb::dbNet_destroy $net
}
puts [format "trial nets: %d in %d islands, %d inputs taken off their ties, %d left on other nets" \
    [llength $trial_nets] [dict size $islands] $moved_inputs $kept_inputs]

# The M2 keep-outs over the spare outputs go first, as in a metal-only
# change.
set spare_boxes {}
dict for {number members} $islands {
    foreach inst $members { lappend spare_boxes [$inst getBBox] }
}
set kept_free 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} continue
    foreach spare $spare_boxes {
        if {[$box xMin] >= [$spare xMin] && [$box xMax] <= [$spare xMax] && \
            [$box yMin] >= [$spare yMin] && [$box yMax] <= [$spare yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr kept_free
            break
        }
    }
}
puts "M2 keep-outs over spare outputs removed: $kept_free"

if {[info exists ::env(TRIAL_CASE)]} {
    source $::env(TRIAL_CASE)
}

# HELD WIRES
# Every other net becomes special, its wires and vias special shapes, so
# that the router leaves them where they are.
set trial [dict create]
foreach net $trial_nets { dict set trial [$net getName] 1 }
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trial [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    wire_as_special $net
    incr held
}
puts "held nets: $held"

# ROUTE
# A pin that the router finds no way into stops the route. Such a pin is
# a fault of the trial: it leaves its net, and the rest is routed again.
set_routing_layers -signal $spare_trial_bottom_layer-$spare_trial_top_layer
set faults {}
set shut_in {}
for {set attempt 0} {$attempt < 4} {incr attempt} {
    # The detailed route and the verdict judge what a full gcell leaves.
    global_route -allow_congestion -verbose
    set route_log ""
    set failed [catch {
        tee -variable route_log [list detailed_route -bottom_routing_layer $spare_trial_bottom_layer \
            -top_routing_layer $spare_trial_top_layer -output_drc $stage_dir/drc.rpt -no_timing -verbose 1]
    } message]
    if {!$failed} break
    set found [lsort -unique [regexp -all -inline {No access point for [^ ]+/[^ ]+ } "$route_log $message "]]
    if {![llength $found]} { error "the router stopped: $message" }
    foreach line $found {
        regexp {for ([^ ]+)/([^ ]+) $} $line -> inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        set net [$iterm getNet]
        lappend faults "[$net getName] cannot reach $inst_name/$pin: the router finds no access point"
        lappend shut_in $inst_name/$pin
        $iterm disconnect
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "pins without an access point, taken off their trial nets: [llength $found]"
}
if {$failed} { error "the router stopped after $attempt attempts: $message" }
set violations [detailed_route_num_drvs]
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# VERDICT
# A trial net passes when its wires and its pins form one body of metal and
# the router left no violation on it.
proc placed_box {inst layer rect} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    lassign $rect x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { set box [list $x0 $y0 $x1 $y1] }
        MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { error "spare [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $box x0 y0 x1 y1
    list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

proc find_root {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Shapes of the net as {layer x0 y0 x1 y1 body}, where a via's boxes share
# one body and every pin is a body of its own.
proc net_bodies {net} {
    set shapes {}
    set body 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                set dx [expr {[$shape xMin] - [$origin xMin]}]
                set dy [expr {[$shape yMin] - [$origin yMin]}]
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
                        [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $body]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] $body]
            }
            incr body
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list $body "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend shapes [concat [placed_box [$iterm getInst] [$layer getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $body]
            }
        }
        incr body
    }
    list $shapes $pins $body
}

proc open_pins {net} {
    lassign [net_bodies $net] shapes pins bodies
    for {set body 0} {$body < $bodies} {incr body} { set parent($body) $body }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] layer ax0 ay0 ax1 ay1 a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] other bx0 by0 bx1 by1 b
            if {$layer ne $other || $ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
            set ra [find_root parent $a]
            set rb [find_root parent $b]
            if {$ra != $rb} { set parent($ra) $rb }
        }
    }
    set root [find_root parent [lindex $pins 0 0]]
    set open {}
    foreach pin $pins {
        if {[find_root parent [lindex $pin 0]] != $root} { lappend open [lindex $pin 1] }
    }
    return $open
}

# The router's report: a violation names its type, then its sources, then
# its box and layer. Any other line fails the verdict.
set reported 0
set flagged [dict create]
if {![file exists $stage_dir/drc.rpt]} {
    lappend faults "the router wrote no violation report"
} else {
    set listing [open $stage_dir/drc.rpt]
    while {[gets $listing line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:} $line]} {
            incr reported
            set kind [string trim [string range $line 15 end]]
        } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(\S+)$} $source -> name] && [dict exists $trial $name]} {
                    dict lappend flagged $name $kind
                }
            }
        } elseif {![regexp {^bbox = } $line] && ![regexp {^(comment|cell|type):} $line]} {
            lappend faults "unparsed line in the violation report: $line"
        }
    }
    close $listing
}
if {$reported != $violations} {
    lappend faults "the router counts $violations violations and its report lists $reported"
}
if {$reported && ![dict size $flagged]} {
    lappend faults "$reported router violations on held nets alone"
}

set unrouted 0
set open_nets 0
foreach net $trial_nets {
    set name [$net getName]
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        lappend faults "$name is not routed ([join $pins {, }])"
        continue
    }
    set open [open_pins $net]
    if {[llength $open]} {
        incr open_nets
        lappend faults "$name leaves [join $open {, }] unconnected"
    }
    if {[dict exists $flagged $name]} {
        set kinds [dict get $flagged $name]
        lappend faults "$name has [llength $kinds] violations ([join [lsort -unique $kinds] {, }]) at [join $pins {, }]"
    }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set verdict [open $stage_dir/verdict.txt w]
foreach channel [list stdout $verdict] {
    puts $channel [format "spare trial: %d islands, %d trial nets on %s to %s, %d inputs off their ties" \
        [dict size $islands] [llength $trial_nets] $spare_trial_bottom_layer $spare_trial_top_layer $moved_inputs]
    puts $channel [format "unrouted nets: %d, nets with an open pin: %d, router violations: %d (%d on trial nets)" \
        $unrouted $open_nets $violations [dict size $flagged]]
    puts $channel [format "run time: %.1f s to the end of the route, %.1f s with the verdict" $route_seconds $seconds]
    foreach fault $faults { puts $channel "FAIL: $fault" }
    puts $channel [expr {[llength $faults] ? "spare trial: FAIL, [llength $faults] faults" : "spare trial: PASS"}]
}
close $verdict
if {[llength $faults]} { exit 1 }
