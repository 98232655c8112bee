switch $::stage {
    place_detail {
        # The bus nets are estimated on the plan's layers until the route
        # stage, so that the repairs of the clock tree stage see the wires
        # that the plan was made for.
        set nets [get_nets $::repeater_nets]
        if {[llength $nets] != [llength $::repeater_nets]} {
            error "repeater nets: [llength $::repeater_nets] named, [llength $nets] found"
        }
        set_net_routing -layers $::repeater_layers $nets

        # The repairs would sharpen edges on nets into and over the
        # partitions, and cut long ones, against crosstalk that no limit of
        # the constraints asks for. The setting is kept in the database, so
        # every later stage of the top repairs to the slew and load limits
        # alone.
        set_signoff_parts -noise_cures 0
    }
    route {
        # The router takes its own layers. Held to the plan's, the bus nets
        # overflowed the first routes sevenfold and left 66,839 violations
        # after detailed routing.
        set names {}
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial]} { lappend names [$net getName] }
        }
        set_net_routing -reset [get_nets $names]
    }
}
