set stage edit
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/metal/settings.tcl

set stage_dir $::env(BUILD_DIR)/$stage
file mkdir $stage_dir

read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PATCH
set cells {}
set rewires {}
set listing [open $::env(METAL_CELLS)]
while {[gets $listing line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq {}} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "rewire"} {
        lappend rewires [lrange $words 1 2]
        continue
    }
    set pins {}
    set register {}
    foreach word [lrange $words 2 end] {
        if {[regexp {^register=(\S+)$} $word -> register]} continue
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin source]} {
            error "patch line '$line': '$word' is not PIN=SOURCE"
        }
        dict set pins $pin $source
    }
    set kind [lindex $words 1]
    if {![dict exists $spare_kinds $kind]} {
        error "patch line '$line': no spare kind $kind"
    }
    lappend cells [list [lindex $words 0] $kind $pins $register]
}
close $listing
set names [lmap cell $cells { lindex $cell 0 }]

proc net_of_pin {reference} {
    if {![regexp {^@(.+)/([A-Z0-9]+)$} $reference -> name pin]} {
        error "'$reference' is not @INSTANCE/PIN"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the routed top" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name/$pin" }
    $iterm getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# SPARES
# A spare is free while each of its inputs but the clock sits on a tie net of
# its island and its output is open. A spare flop sits on its scan chain, so
# its SI, SE and QN are on the chain and only its D tells whether it is free.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)_\\d+\$" $name -> island function]} continue
    if {[string match *tie* $function] || $name in $metal_avoid} continue
    set flop [string match sdfh* $function]
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || ($flop && $pin in {SI SE QN})} continue
        if {[$iterm isOutputSignal] || ![string match ${spare_prefix}${island}_* [$net getName]]} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $function [list $inst $island {*}[centre $inst]]
    }
}

# PLACEMENT ON SPARES
# Each new cell takes the free spare of its kind nearest to the mean of the
# pins that it connects, the pins of other new cells taken where their
# spares are. This is repeated until no choice changes.
set sinks [dict create]
foreach cell $cells {
    lassign $cell name kind pins
    dict for {pin source} $pins {
        if {$source in $names} {
            dict lappend sinks $source [list new $name]
        }
    }
}
foreach rewire $rewires {
    lassign $rewire target source
    if {$source ni $names} { error "rewire of $target names no new cell $source" }
    regexp {^(.+)/([A-Z0-9]+)$} $target -> inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "no pin $target in the routed top" }
    dict lappend sinks $source [list pin [centre $inst]]
}

proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc nearest_pin {net x y} {
    set best {}
    set best_distance inf
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

set position [dict create]
foreach cell $cells {
    lassign $cell name kind pins
    set points {}
    dict for {pin source} $pins {
        if {$source ni $names} {
            set net [net_of_pin $source]
            lappend points [mean [lmap iterm [$net getITerms] { centre [$iterm getInst] }]]
        }
    }
    if {[dict exists $sinks $name]} {
        foreach sink [dict get $sinks $name] {
            if {[lindex $sink 0] eq "pin"} { lappend points [lindex $sink 1] }
        }
    }
    dict set position $name $points
}

set choice [dict create]
set seen [dict create]
set spot [dict create]
foreach name $names {
    set points [dict get $position $name]
    if {[llength $points]} { dict set spot $name [mean $points] }
}
# A cell that connects only to new cells starts between them.
set neighbours [dict create]
foreach cell $cells {
    lassign $cell name kind pins
    dict for {pin source} $pins {
        if {$source in $names} {
            dict lappend neighbours $name $source
            dict lappend neighbours $source $name
        }
    }
}
set growing 1
while {$growing} {
    set growing 0
    foreach name $names {
        if {[dict exists $spot $name] || ![dict exists $neighbours $name]} continue
        set points [lmap other [dict get $neighbours $name] {
            if {![dict exists $spot $other]} continue
            dict get $spot $other
        }]
        if {[llength $points]} {
            dict set spot $name [mean $points]
            set growing 1
        }
    }
}
for {set round 1} {$round <= $metal_placement_rounds} {incr round} {
    set taken {}
    set previous $choice
    set choice [dict create]
    foreach cell $cells {
        lassign $cell name kind pins
        set points {}
        dict for {pin source} $pins {
            if {$source in $names} {
                if {[dict exists $spot $source]} { lappend points [dict get $spot $source] }
            } elseif {[dict exists $spot $name]} {
                lappend points [nearest_pin [net_of_pin $source] {*}[dict get $spot $name]]
            }
        }
        if {[dict exists $sinks $name]} {
            foreach sink [dict get $sinks $name] {
                lassign $sink type what
                if {$type eq "pin"} {
                    lappend points $what
                } elseif {[dict exists $spot $what]} {
                    lappend points [dict get $spot $what]
                }
            }
        }
        if {![llength $points]} { error "new cell $name connects to nothing placed" }
        lassign [mean $points] x y
        set best {}
        set best_distance inf
        foreach function [dict keys [dict get $spare_kinds $kind]] {
            if {![dict exists $free $function]} continue
            foreach spare [dict get $free $function] {
                lassign $spare inst island sx sy
                if {$inst in $taken} continue
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance < $best_distance - 1e-6} {
                    set best [list $inst $island $function $sx $sy $x $y]
                    set best_distance $distance
                }
            }
        }
        if {$best eq {}} { error "no free spare of kind $kind left for $name" }
        # A cell keeps its spare unless another is clearly nearer, so that
        # two cells cannot swap back and forth.
        if {[dict exists $previous $name]} {
            lassign [dict get $previous $name] inst island function sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$inst ni $taken && $inst ne [lindex $best 0] && $distance <= $best_distance + $metal_placement_hysteresis} {
                set best [list $inst $island $function $sx $sy $x $y]
            }
        }
        lappend taken [lindex $best 0]
        dict set choice $name $best
    }
    foreach name $names {
        lassign [dict get $choice $name] inst island function sx sy
        dict set spot $name [list $sx $sy]
    }
    set moved [lmap name $names {
        if {[dict exists $previous $name] && [lindex [dict get $previous $name] 0] eq [lindex [dict get $choice $name] 0]} continue
        set name
    }]
    set same [expr {![llength $moved]}]
    if {$same} break
    # Where the choices come round again, the cheapest of the cycle stands.
    set signature [lmap name $names { [lindex [dict get $choice $name] 0] getName }]
    set cost 0.0
    foreach name $names {
        lassign [dict get $choice $name] inst island function sx sy x y
        set cost [expr {$cost + abs($sx - $x) + abs($sy - $y)}]
    }
    if {[dict exists $seen $signature]} {
        set best_cost inf
        dict for {key state} $seen {
            lassign $state state_cost state_choice state_round
            if {$state_round >= [lindex [dict get $seen $signature] 2] && $state_cost < $best_cost} {
                set best_cost $state_cost
                set choice $state_choice
            }
        }
        puts [format "the choices cycle from round %d; the cheapest of the cycle (%.1f um in all) stands" \
            [lindex [dict get $seen $signature] 2] $best_cost]
        set same 1
        break
    }
    dict set seen $signature [list $cost $choice $round]
    puts "round $round: [llength $moved] cells changed spares ([join [lrange $moved 0 5] { }])"
}
if {!$same} {
    error "the spare choice still changed after $metal_placement_rounds rounds"
}
puts "spare choice settled after $round rounds"

# CONNECTIONS
# A used spare's input leaves its tie net for the new net, and its output
# drives the net named after the new cell. Every net whose pins change is
# routed again.
set changed [dict create]
proc mark {net} {
    dict set ::changed [$net getName] 1
}
# A used spare flop keeps its scan link: the net on its QN, which feeds the
# next flop's SI, takes the new cell's loads as well.
set output_nets [dict create]
foreach cell $cells {
    lassign $cell name kind
    lassign [dict get $choice $name] inst
    set pin_map [dict get $spare_kinds $kind [lindex [dict get $choice $name] 2]]
    set net [[$inst findITerm [dict get $pin_map output]] getNet]
    if {$net ne "NULL"} {
        dict set output_nets $name $net
    }
}
proc new_net {name} {
    if {[dict exists $::output_nets $name]} {
        set net [dict get $::output_nets $name]
        mark $net
        return $net
    }
    set net [$::block findNet $::metal_net_prefix$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $::metal_net_prefix$name]
        $net setSigType SIGNAL
    }
    mark $net
    return $net
}

set report [open $stage_dir/spares.txt w]
foreach cell $cells {
    lassign $cell name kind pins
    lassign [dict get $choice $name] inst island function sx sy x y
    set pin_map [dict get $spare_kinds $kind $function]
    # Spares and their ties are kept from the layout's repairs, not from this.
    $inst setDoNotTouch 0
    dict for {pin source} $pins {
        if {![dict exists $pin_map $pin]} { error "$name: kind $kind has no pin $pin" }
        set iterm [$inst findITerm [dict get $pin_map $pin]]
        set tie [$iterm getNet]
        mark $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        if {$source in $names} {
            set net [new_net $source]
        } else {
            set net [net_of_pin $source]
            mark $net
        }
        $iterm connect $net
    }
    set output [$inst findITerm [dict get $pin_map output]]
    if {![dict exists $output_nets $name]} {
        $output connect [new_net $name]
    }
    # Both ties of the island are routed again, which gives the router room
    # at the island's pins.
    foreach side {lo hi} {
        set tie [$block findNet ${spare_prefix}${island}_$side]
        if {$tie eq "NULL"} { error "island $island has no tie net $side" }
        mark $tie
    }
    puts $report [format "%-10s %-5s %-26s island %s  at %7.2f %7.2f  target %7.2f %7.2f  distance %6.2f um" \
        $name $kind [$inst getName] $island $sx $sy $x $y [expr {abs($sx - $x) + abs($sy - $y)}]]
}
close $report

# The M2 keep-outs over the outputs of the spares in use go, so that the
# router can reach them. The other spares keep theirs.
set used_boxes [lmap cell $cells { [lindex [dict get $choice [lindex $cell 0]] 0] getBBox }]
set freed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} continue
    foreach spare $used_boxes {
        if {[$box xMin] >= [$spare xMin] && [$box xMax] <= [$spare xMax] && \
            [$box yMin] >= [$spare yMin] && [$box yMax] <= [$spare yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr freed
            break
        }
    }
}
puts "M2 keep-outs over spares in use removed: $freed"

foreach rewire $rewires {
    lassign $rewire target source
    regexp {^(.+)/([A-Z0-9]+)$} $target -> inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $source]
}

# RECORDS
# The used spares, each flop with the RTL register that it stands for.
set used {}
foreach cell $cells {
    lassign $cell name kind pins register
    lappend used [string trim "[[lindex [dict get $choice $name] 0] getName] $register"]
}
set listing [open $stage_dir/used_spares.txt w]
puts $listing [join [lsort $used] \n]
close $listing
set listing [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $listing $name
}
close $listing
puts "new cells on spares: [llength $names], rewired pins: [llength $rewires], nets to route: [dict size $changed]"

write_def $stage_dir/edit.def
write_verilog $stage_dir/edit.v
