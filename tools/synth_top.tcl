source $::env(FLOW_COMMON)/asap7.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $out_dir $report_dir

set_thread_count 4

# LIBRARIES
# The hardened blocks come in as their slow-corner timing views, after the
# cells, so that the partitions stay black boxes.
foreach lib $lib_files {
  read_liberty $lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# Each scan output gets a tie cell of its own, which the chain stitching replaces.
set_tie_cells -per_port
read_lef $tech_lef {*}$cell_lef_files {*}$::env(SYNTH_BLOCK_LEFS)
flow_source $platform_dir/setRC.tcl

# REGISTERS AND POLARITY
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Logic is optimised across the module borders and then grouped back into its
# modules, so that every cell name starts with its unit's instance path and
# the floorplan can guide the units by name.
set_keep_hierarchy -all -across
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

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
write_netlist -flat -paths $out_dir/$top.v
