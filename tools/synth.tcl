source $::env(FLOW_COMMON)/asap7.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $out_dir $report_dir

set_thread_count 4

# LIBRARIES
foreach lib $lib_files {
  read_liberty $lib
}
foreach lib $macro_lib_files {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# Each scan output gets a tie cell of its own, which the chain stitching replaces.
set_tie_cells -per_port
read_lef $tech_lef {*}$cell_lef_files {*}$macro_lef_files
flow_source $platform_dir/setRC.tcl

# REGISTERS AND POLARITY
# Registers keep their names and stay even where constant or equal, so that
# the register list matches the RTL for the structure check. Polarity is kept
# so that an equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates that the RTL instantiates stay, also where an enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize

report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 -format end > $report_dir/paths_end.txt
report_checks -path_count 5 > $report_dir/paths.txt
write_netlist $out_dir/$top.v
