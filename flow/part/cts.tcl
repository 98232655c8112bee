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
# Each memory gets a buffer of its own on the register tree, fed
# memory_clock_levels buffers above the nearest ungated leaf and placed
# halfway from that level's buffer to the memory, so that neither wire gets a
# slow edge. It is the largest clock buffer, because a memory's clock pins
# load it far more than a leaf's registers do. The registers next to the
# memories are all behind clock gates, which the memories must not share.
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
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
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

  set feed [[$best findITerm A] getNet]
  set source $best
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set driver [[$feed getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    set source $driver
    set feed [[$driver findITerm A] getNet]
  }

  incr index
  set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  lassign [$source getLocation] source_x source_y
  $buffer setLocation [expr {($source_x + $x) / 2}] [expr {($source_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed beside %s, %.1f um from the nearest leaf %s" [$memory getName] \
    [llength $pins] [$buffer getName] [$source getName] [expr {double($best_distance) / $dbu}] [$best getName]]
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
