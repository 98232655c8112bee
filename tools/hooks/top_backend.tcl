# The tree builder spends skew on data paths unless it is bounded. After
# detailed routing, the tree and the hold paths are evened out on extracted
# wires; both commands reroute and extract what they change.
switch $::stage {
    cts {
        lappend ::cts_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
    }
    route {
        repair_clock_tree -max_skew $::clock_max_skew -extract_args $::extract_options
        repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
            -extract_args $::extract_options
    }
}
