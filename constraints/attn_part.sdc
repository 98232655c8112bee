# CLOCK
set period 1250
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in the functional mode, so the scan inputs of the flops
# and the test enable of the clock gates are held at 0.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memory macros have a typical view only, so they carry 10% on their cell delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Outputs leave with a bounded edge, so that the top's budget for a pin does
# not hang on how far inside the partition its register sits.
set_max_transition 100 [all_outputs]

# PORT BUDGETS
# Every port is registered at the pin, and the other end is a spine register
# about half a spine away, so each side gets 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

# COMMAND INTERFACE
set command [get_ports {cmd_valid cmd_op* cmd_slot* cmd_row* cmd_data*}]
set_input_delay {*}$outside -max $input_budget $command
set_input_delay {*}$outside -min 0 $command

# FILL INTERFACE
set fill [get_ports {fill_valid fill_beat* fill_addr* fill_data*}]
set_input_delay {*}$outside -max $input_budget $fill
set_input_delay {*}$outside -min 0 $fill

# LINK INTERFACE
set_input_delay {*}$outside -max $input_budget [get_ports link_credit]
set_input_delay {*}$outside -min 0 [get_ports link_credit]
set link [get_ports {link_valid link_data*}]
set_output_delay {*}$outside -max $output_budget $link
set_output_delay {*}$outside -min 0 $link

# RESET AND TIE-OFFS
set control [get_ports {rst_n part_id*}]
set_input_delay {*}$outside -max $input_budget $control
set_input_delay {*}$outside -min 0 $control

# SCAN INTERFACE
set scan [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan
set_input_delay {*}$outside -min 0 $scan
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
