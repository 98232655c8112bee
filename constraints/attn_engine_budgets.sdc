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
# Budget 475 ps. The registers that drive the credits were clocked up to
# 29 ps after a partition's mean register arrival (flat timing of the 1.1
# top), so this bound keeps 50 ps back.
set_max_delay 425 -ignore_clock_latency -from $launch -to [get_pins {u_part*/link_credit}]

# RESET
# Budget 700 ps.
set_max_delay 675 -ignore_clock_latency -from $launch -to [get_pins {u_part*/rst_n}]

# SCAN INPUTS
# Budget 1,050 ps in the functional mode.
set_max_delay 1025 -ignore_clock_latency -from $launch -to [get_pins {u_part*/scan_in*}]

# The partition chains start at the top's own scan ports, whose input delay
# counts from the top's mean clock arrival. So this bound runs to the
# partition's clock pin and adds the partition's mean latency from that pin
# to its registers, which its view's latency report gives. Without it hold
# repair padded the path from scan_in[59] to u_part7/scan_in[3] 23 ps past
# the budget.
set view_latency [read [open $::env(VIEW_DIR)/latency_slow.txt]]
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency$} $view_latency -> part_early part_late]} {
    error "no latency line in $::env(VIEW_DIR)/latency_slow.txt"
}
set_max_delay [expr {1025 + ($part_early + $part_late) / 2}] -from [get_ports {scan_in[*]}] -to [get_pins {u_part*/scan_in*}]

# HOLD MARGIN OF THE CLK INPUTS
# Sign-off's extraction gave the KV fill input 17.9 ps less hold than the
# layout tool's on the same layout (Engine top floorplan, Hold at the KV fill
# ports). The flow therefore lets the inputs timed against clk arrive 18 ps
# early for hold, from the same reference register as the functional
# constraints.
set clk_inputs [get_ports {q_valid q_data[*] res_ready kv_valid kv_data[*]}]
for {set chain 0} {$chain < 67} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -18 $clk_inputs

# HOLD MARGIN AT THE PARTITION INPUTS
# Sign-off's extraction gives the wide trunk and arm wires about four times
# the resistance that the layout tool's gives, so there the partitions' clock
# pins come later against the top's registers. On the first layout of this
# order of the chains, paths from the top into a partition read 17 to 55 ps
# less hold at FF on sign-off's parasitics than on the flow's (median 40 ps),
# and the top's own paths within 35 ps either way (median 1.5 ps). With the
# top's 14 ps hold margin, the flow keeps 46 ps more hold uncertainty at the
# partition clock pins, which covers the widest gap with 5 ps to spare.
set_clock_uncertainty -hold 54 [get_pins u_part*/clk]
