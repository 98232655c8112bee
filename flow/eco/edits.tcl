# EDIT LIST COMMANDS
# The edit list names cells and the output pins or ports that drive each
# input. Every net that gains or loses a pin is kept in eco_touched, so that
# its wires can be taken up before routing.
set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_new_registers {}
set eco_touched [dict create]
set eco_removed 0
set eco_moved_pins 0

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

# The database keeps the brackets of a register's name escaped, as it reads
# them from the netlist.
proc eco_name {name} {
    string map {\[ \\[ \] \\]} $name
}

proc eco_instance {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# A new register is built as the scan twin of its plain flop, as the scan
# swap does for the others.
proc eco_register {name master} {
    if {![regexp $::scan_flop_pattern $master -> drive flavor]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $::eco_block [eco_master SDFHx${drive}_ASAP7_75t_$flavor] [eco_name $name]]
    lappend ::eco_new_cells $inst
    lappend ::eco_new_registers $inst
}

proc eco_gate {name master} {
    lappend ::eco_new_cells [odb::dbInst_create $::eco_block [eco_master $master] [eco_name $name]]
}

# The net of a driving pin or port, made where it has none yet.
proc eco_source_net {source} {
    lassign $source kind name pin
    if {$kind eq "port"} {
        set bterm [$::eco_block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::eco_block $name]
            $bterm connect $net
        }
        return $net
    }
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block [$::eco_block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc eco_connect {name pin source} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set net [eco_source_net $source]
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
        incr ::eco_moved_pins
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_remove {name} {
    set inst [eco_instance $name]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr ::eco_removed
}

# NETS AFTER THE EDITS
# A touched net left without pins goes. One with readers but no driver means
# a fault in the edit list.
proc eco_check_nets {} {
    set open {}
    dict for {name _} $::eco_touched {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} continue
        set drivers 0
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr readers
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr readers
            }
        }
        if {$drivers == 0 && $readers == 0} {
            dict unset ::eco_touched $name
            odb::dbNet_destroy $net
        } elseif {$drivers != 1 && [$net getSigType] ni {POWER GROUND}} {
            lappend open "$name ($drivers drivers, $readers readers)"
        }
    }
    if {[llength $open]} {
        error "eco: nets without exactly one driver: [join [lrange $open 0 9] {, }]"
    }
}
