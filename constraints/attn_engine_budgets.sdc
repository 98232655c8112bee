# PARTITION PORT BUDGETS
# The layout flow reads this file after the clock tree, on top of the
# functional constraints, so that repair holds the top's side of each
# partition input to the partition's port budget (Partition implementation
# notes, Port budgets). Sign-off does not read it: there the partitions'
# views time these paths whole. Each bound is the data path from the top's
# launching register, so it is the budget less 25 ps for the top's registers
# that are clocked after the partition's mean register arrival.
set launch [all_registers -clock clk]

# COMMAND INTERFACE
# Budget 950 ps.
set_max_delay 925 -ignore_clock_latency -from $launch -to [get_pins {u_part*/cmd_*}]

# FILL INTERFACE
# Budget 975 ps.
set_max_delay 950 -ignore_clock_latency -from $launch -to [get_pins {u_part*/fill_*}]

# LINK CREDIT
# Budget 475 ps.
set_max_delay 450 -ignore_clock_latency -from $launch -to [get_pins {u_part*/link_credit}]

# RESET
# Budget 700 ps.
set_max_delay 675 -ignore_clock_latency -from $launch -to [get_pins {u_part*/rst_n}]

# SCAN INPUTS
# Budget 1,050 ps in the functional mode.
set_max_delay 1025 -ignore_clock_latency -from $launch -to [get_pins {u_part*/scan_in*}]
