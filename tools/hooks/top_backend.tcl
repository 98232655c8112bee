# The tree builder spends skew on data paths unless it is bounded. After
# detailed routing, the tree and the hold paths are evened out on extracted
# wires; both commands reroute and extract what they change.
switch $::stage {
    cts {
        lappend ::cts_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
    }
    route {
        # The repeater chains were kept from every repair before detailed
        # routing. On extracted wires the repair mends a step that
        # legalization stretched over the slew limit, and nothing short of it.
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match ${::repeater_prefix}_* [$inst getName]]} continue
            $inst setDoNotTouch 0
            [[$inst findITerm Y] getNet] setDoNotTouch 0
        }
        repair_clock_tree -max_skew $::clock_max_skew -extract_args $::extract_options
        # The budgets are read again on the evened tree, and hold is
        # repaired here alone, with the delay cells freed.
        read_built_constraints
        unset_dont_use [get_lib_cells $::hold_buffer_pattern]
        # Sign-off read the slew at the end of a 207 um bus step 14.8%
        # above the flow's (338.8 against 295.1 ps, limit 320 ps), so slew
        # repair keeps 15% in hand.
        repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
            -extract_args $::extract_options -design_args [list -slew_margin 15]
        set_dont_use [get_lib_cells $::hold_buffer_pattern]
    }
}
