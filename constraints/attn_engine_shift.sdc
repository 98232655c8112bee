# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# FUNCTIONAL PORTS
set_input_delay {*}$core_edge -max 500 [get_ports {q_valid q_data[*] res_ready}]
set_input_delay {*}$core_edge -max 625 [get_ports {kv_valid kv_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {q_valid q_data[*] res_ready kv_valid kv_data[*]}]
set_output_delay {*}$core_edge -max 550 [get_ports {q_ready res_valid res_data[*]}]
set_output_delay {*}$core_edge -max 625 [get_ports kv_ready]
set_output_delay {*}$core_edge -min 0 [get_ports {q_ready res_valid res_data[*] kv_ready}]
set_input_delay {*}$register_edge -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_edge -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_edge -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_edge -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN CHAINS, SOUTH EDGE
# Chains 0 to 66 run on clk and chain 67 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_edge -max 4000 [get_ports {scan_in[67]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$register_edge -max 4000 [get_ports {scan_out[67]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[67]}]

# RESETS AND CLOCK CROSSING
# The raw resets arrive at any time, so they count from the clock edge and
# take the bounds that follow instead of a budget.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# rst_n reaches nothing but its two-flop synchronizer, which may take it at
# any time. The bound of one clk period keeps the wire to the synchronizer
# within one cycle, so that the minimum reset length, counted in clk edges,
# holds at the synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The raw reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n reaches nothing but its two synchronizers, one in each domain.
# It is bounded like rst_n by the shorter clk period, because one of them is
# clocked by clk, instead of taking the register port's budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
# Likewise it has no hold relation to either clock.
set_false_path -hold -from [get_ports reg_rst_n]

# The register port crosses between reg_clk and clk by a request and
# acknowledge handshake with two-flop synchronizers, and address, write data
# and read data are held while the request is up. A bound of one clk period
# keeps the skew between those bits well inside two synchronizer cycles.
# Chains never mix the domains, so the functional bound stays in shift.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound for the acknowledge and read data back into reg_clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check across the crossing, because the synchronizers sample an
# asynchronous edge and the held data settle before it is seen.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Likewise for the way back into reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
