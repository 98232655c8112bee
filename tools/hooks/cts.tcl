# The tree builder spends skew on data paths unless it is bounded.
lappend ::cts_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
