source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/part/settings.tcl
source $::env(FLOW_DIR)/part/backend.tcl

set stage_dir $::env(BUILD_DIR)/route
file mkdir $stage_dir

read_design_corners
read_db $::env(BUILD_DIR)/cts/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]

# SLOW EDGES OF HOLD CELLS
# A delay cell on a long net can break the slew limit. Slew repair may size
# it into a plain buffer, so hold is repaired once more with the delay cells
# barred.
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Every input must meet a buffer before its logic, and timing repair takes
# some of them out.
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    incr index
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_buffer_$index -net_name input_net_$index
    puts "input [$bterm getName] given a buffer"
  }
}
global_connect

detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set summary [open $stage_dir/summary_global.txt w]
write_summary $summary
close $summary

# ANTENNAS
# The kit's LEF carries no antenna rules and it has no diode cell, so any
# violation found here stops the stage.
set antennas [check_antennas -report_file $stage_dir/antenna_global.txt]
if {$antennas > 0} {
  error "antenna violations on the global routes: $antennas"
}

# DETAILED ROUTE
run_hook route
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer -verbose 1

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "antenna violations after detailed route: $antennas"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
