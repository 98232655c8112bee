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
