source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/part/settings.tcl
source $::env(FLOW_DIR)/part/backend.tcl

set stage_dir $::env(BUILD_DIR)/cts
file mkdir $stage_dir

read_design_corners
read_db $::env(BUILD_DIR)/place_detail/place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the registers that feed them. Their pins are taken off the
# clock here and hung on the register tree once it stands.
set memory_pins {}
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      dict lappend memory_pins $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
      incr pin_count
    }
  }
}
puts "memory clock pins off the tree: $pin_count"

# TREE
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
run_hook cts
clock_tree_synthesis {*}$cts_options

# MEMORIES ON THE REGISTER TREE
# Each memory gets a copy of the nearest ungated leaf buffer, fed from that
# leaf's own input and placed halfway to the memory, so it is clocked at the
# depth of the registers and neither wire gets a slow edge. The registers
# next to the memories are all behind clock gates, which the memories must
# not share.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set box [$inst getBBox]
  lappend leaf_buffers [list [$box xMin] [$box yMin] $inst [clock_root $output]]
}

set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {memory pins} $memory_pins {
  lassign [lindex $pins 0] first_pin root
  lassign [pin_center $first_pin] x y

  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf leaf_x leaf_y leaf_inst leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf buffer of [$root getName] for [$memory getName]"
  }

  incr index
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, a copy of %s from %.1f um away" [$memory getName] \
    [llength $pins] [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# PROPAGATED CONSTRAINTS
# The port budgets count from the mean arrival at the registers, which the
# helper takes from the tree once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1 > $stage_dir/latency_built.txt
report_clock_skew -digits 1 > $stage_dir/skew_built.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# HOLD
# The delay cells are barred by the platform, which leaves hold repair with
# plain buffers only, so they are freed for this step.
unset_dont_use [get_lib_cells $hold_buffer_pattern]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_pattern]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cts -out_file $stage_dir/cts.txt
report_clock_latency -digits 1 > $stage_dir/latency.txt
report_clock_skew -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1 > $stage_dir/timing_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 > $stage_dir/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set summary [open $stage_dir/summary.txt w]
write_summary $summary
close $summary

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
