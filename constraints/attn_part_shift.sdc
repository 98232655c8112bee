# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The chains shift with scan_en held high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives the top's scan inputs and samples its scan outputs with
# 4 ns on each side, and the top's wires to and from this partition's pins
# come on top of that. The functional ports keep 4 ns, since in shift they
# only reach the pin registers through their held data inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN INTERFACE
set_input_delay {*}$outside -max 4550 [get_ports scan_in*]
set_input_delay {*}$outside -min 50 [get_ports scan_in*]
set_output_delay {*}$outside -max 4350 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]

# FUNCTIONAL INTERFACES
set held [get_ports {cmd_* fill_* link_credit rst_n part_id* scan_en}]
set_input_delay {*}$outside -max 4000 $held
set_input_delay {*}$outside -min 50 $held
set link [get_ports {link_valid link_data*}]
set_output_delay {*}$outside -max 4000 $link
set_output_delay {*}$outside -min -100 $link
