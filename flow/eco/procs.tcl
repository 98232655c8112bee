# LEGAL PLACES
# The cells in held are locked while detailed placement legalizes the rest,
# so that only new and resized cells move, and are unlocked after.
proc eco_legalize {held} {
    set locked {}
    foreach inst $held {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# WIRES TAKEN UP
# Returns the number of the named signal nets that had wires.
proc eco_unwire {block names} {
    set unwired 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    return $unwired
}

# DRIVER OF A NET
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# HELD WIRES
# The trunk and arm nets of the top: every clknet_trunk_* net, and the nets
# from the clock port down to the partition clock pins.
proc held_net_names {block} {
    set names [dict create]
    foreach net [$block getNets] {
        if {[string match clknet_trunk_* [$net getName]]} {
            dict set names [$net getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set net [[$inst findITerm $::part_clock_pin] getNet]
        while {$net ne "NULL"} {
            dict set names [$net getName] 1
            if {[llength [$net getBTerms]]} break
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "the clock of [$inst getName] comes from [$net getName], which no buffer or port drives"
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    lsort [dict keys $names]
}

proc net_pin_names {net} {
    set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
        lappend pins "PIN [$bterm getName]"
    }
    lsort $pins
}

# The opcodes of a wire as a list that wire_from_ops builds again. A path's
# rule follows it as its own opcode and is folded into the path here.
proc wire_ops {wire} {
    set kinds [dict create]
    foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT TECH_VIA VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set kinds [set ::odb::dbWireDecoder_$kind] [string tolower $kind]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        if {![dict exists $kinds $op]} {
            error "wire of [[$wire getNet] getName]: opcode $op is not copied"
        }
        set kind [dict get $kinds $op]
        switch $kind {
            end_decode break
            path - junction - short - vwire {
                set junction [expr {$kind eq "path" ? {} : [$decoder getJunctionValue]}]
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                set rule {}
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [[[$decoder getRule] getNonDefaultRule] getName]
                }
                lappend ops [list $kind $layer $type $rule $junction]
            }
            point { lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
            point_ext { lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
            tech_via { lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
            via { lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
            rect { lappend ops [list rect {*}[$decoder getRect]] }
            iterm {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            bterm { lappend ops [list bterm [[$decoder getBTerm] getName]] }
            default { error "wire of [[$wire getNet] getName]: a $kind opcode stands alone" }
        }
    }
    return $ops
}

# Builds the wire of a net from the opcodes of wire_ops, whose junction
# numbers are those of the wire it was read from.
proc wire_from_ops {net ops} {
    set block [$net getBlock]
    set tech [[ord::get_db] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach op $ops {
        set fields [lassign $op kind]
        switch $kind {
            path - junction - short - vwire {
                lassign $fields layer_name type rule_name junction
                set layer [$tech findLayer $layer_name]
                set rule {}
                if {$rule_name ne {}} {
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                }
                set start [expr {$junction eq {} ? {} : [dict get $junctions $junction]}]
                switch $kind {
                    path { $encoder newPath $layer $type {*}$rule }
                    junction { $encoder newPath $start $type {*}$rule }
                    short { $encoder newPathShort $start $layer $type {*}$rule }
                    vwire { $encoder newPathVirtualWire $start $layer $type {*}$rule }
                }
            }
            point {
                lassign $fields x y id
                dict set junctions $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $fields x y extension id
                dict set junctions $id [$encoder addPoint $x $y $extension]
            }
            tech_via {
                lassign $fields name id
                dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
            }
            via {
                lassign $fields name id
                dict set junctions $id [$encoder addVia [$block findVia $name]]
            }
            rect { $encoder addRect {*}$fields }
            iterm {
                lassign $fields inst_name pin
                $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
            }
            bterm { $encoder addBTerm [$block findBTerm [lindex $fields 0]] }
        }
    }
    $encoder end
}

# Gives the held nets of a listing from held_wires.tcl their wires and
# returns their opcodes by name. A held net must reach the same pins as in
# the frozen top.
proc read_held_wires {block file_name} {
    set held [dict create]
    set listing [open $file_name]
    while {[gets $listing line] >= 0} {
        lassign $line name pins ops
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "held net $name is not in the design"
        }
        if {[net_pin_names $net] ne $pins} {
            error "held net $name reaches [join [net_pin_names $net] {, }], not [join $pins {, }]"
        }
        wire_from_ops $net $ops
        dict set held $name $ops
    }
    close $listing
    if {![dict size $held]} {
        error "no held nets in $file_name"
    }
    return $held
}

# The held nets as special wires, which the router takes as fixed shapes.
# The wires of a layer in clearance, a dict of layers and microns, are
# widened by that much on every side.
# The net's wires and vias become special shapes, so that the router holds
# them as they are, each box widened by its layer's clearance in microns.
# Returns the number of shapes.
proc wire_as_special {net {clearance {}}} {
    set micron [[$net getBlock] getDbUnitsPerMicron]
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            set extra 0
            if {[dict exists $clearance [$layer getName]]} {
                set extra [expr {round([dict get $clearance [$layer getName]] * $micron)}]
            }
            odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    return $shapes
}

proc held_as_special {block held {clearance {}}} {
    foreach name [dict keys $held] {
        wire_as_special [$block findNet $name] $clearance
    }
}

proc held_as_wires {block held} {
    dict for {name ops} $held {
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        wire_from_ops $net $ops
    }
}

# Held nets whose wires are no longer those of the frozen top.
proc held_moved {block held} {
    set moved {}
    dict for {name ops} $held {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [wire_ops $wire] ne $ops} {
            lappend moved $name
        }
    }
    return $moved
}
