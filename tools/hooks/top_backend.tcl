# The tree builder spends skew on data paths unless it is bounded. After
# detailed routing, the tree and the hold paths are evened out on extracted
# wires; both commands reroute and extract what they change.
switch $::stage {
    cts {
        lappend ::cts_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
    }
    route {
        repair_clock_tree -max_skew $::clock_max_skew -extract_args $::extract_options
        # The budgets are read again on the evened tree, and hold is
        # repaired here alone, with the delay cells freed.
        read_built_constraints
        unset_dont_use [get_lib_cells $::hold_buffer_pattern]
        repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
            -extract_args $::extract_options
        set_dont_use [get_lib_cells $::hold_buffer_pattern]
    }
}
