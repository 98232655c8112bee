source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/floorplan
file mkdir $stage_dir

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# SYNTHESIZED AREA
set std_area 0.0
set std_count 0
set slvt_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    incr std_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set slvt_share [expr {double($slvt_count) / $std_count}]
puts [format "synthesized: %d cells, %.1f um2 of cells, %.1f um2 of macros, SLVT %.1f%%" \
  $std_count $std_area $macro_area [expr {100 * $slvt_share}]]
if {$slvt_share >= 0.28} {
  error "SLVT share [format %.3f $slvt_share] is at or above 0.28"
}

# OUTLINE
# The core is 3:2 exactly when its row count is even, since 7.5 sites span
# the height of one row.
set core_target [expr {($std_area + $macro_area) / $core_utilization}]
set rows [expr {2 * round(sqrt($core_target / $core_aspect) / $row_height / 2)}]
set sites [expr {round($rows * $row_height * $core_aspect / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x0 [expr {$core_margin_sites * $site_width}]
set core_y0 [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set utilization [expr {($std_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $rows $sites $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS BY NAME
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

set key_srams [find_macros $sram_master $key_sram_pattern]
set value_srams [find_macros $sram_master $value_sram_pattern]
set query_regfiles [find_macros $regfile_master $query_regfile_pattern]
set acc_regfiles [find_macros $regfile_master $acc_regfile_pattern]
foreach {group count} [list key_srams 4 value_srams 4 query_regfiles 1 acc_regfiles 4] {
  set names [lmap inst [set $group] {$inst getName}]
  puts "$group: $names"
  if {[llength [set $group]] != $count} {
    error "$group: found [llength [set $group]] instances, expected $count"
  }
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set regfile [[ord::get_db] findMaster $regfile_master]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# MACRO PLACEMENT
# A pair is the macro on the left mirrored (pins east), the channel, and the
# macro on the right unmirrored (pins west). Pairs stand back to back, so no
# row is left between them. Macro widths are off the site grid, so each
# macro snaps up to the next site and a channel comes out up to a site wider.
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Back to back, the macros' blockages face each other across the gap that the
# site grid leaves, so the gap is kept at least at the widest spacing that any
# routing layer of their shapes asks for wide metal.
set macro_gap 0.0
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set spacing [um [$layer getSpacing [$master getWidth] [$master getHeight]]]
    set macro_gap [expr {max($macro_gap, $spacing)}]
  }
}
puts [format "gap between back-to-back macros: at least %.3f um" $macro_gap]

proc pair_positions {x width channel count} {
  set lefts {}
  for {set pair 0} {$pair < $count} {incr pair} {
    set right [snap_up [expr {$x + $width + $channel}] $::site_width]
    lappend lefts $x $right
    set x [snap_up [expr {$right + $width + $::macro_gap}] $::site_width]
  }
  list $lefts [expr {$right + $width}]
}

proc place_pairs {insts lefts y} {
  foreach inst $insts x $lefts orient {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# The key half is flush with the west edge of the core, the value half with
# the east edge.
set sram_y [snap_down [expr {$core_y1 - $sram_height}] $macro_grid_y]
lassign [pair_positions $core_x0 $sram_width $sram_channel 2] key_lefts key_end
place_pairs $key_srams $key_lefts $sram_y
lassign [pair_positions 0 $sram_width $sram_channel 2] value_lefts value_span
set value_x [snap_down [expr {$core_x1 - $value_span}] $site_width]
place_pairs $value_srams [lmap x $value_lefts {expr {$x + $value_x}}] $sram_y
if {$key_end > $value_x} {
  error "the SRAM row needs [expr {$key_end - $core_x0 + $value_span}] um, the core is $core_width um wide"
}

# The accumulator banks sit in two pairs under the middle of the value half,
# the query register file under the middle of the key half.
set regfile_y [snap_down [expr {$sram_y - 2 * $macro_halo_y - $regfile_gap_y - $regfile_height}] $macro_grid_y]
lassign [pair_positions 0 $regfile_width $regfile_channel 2] bank_lefts bank_span
set bank_x [snap_down [expr {$value_x + ($value_span - $bank_span) / 2}] $site_width]
place_pairs $acc_regfiles [lmap x $bank_lefts {expr {$x + $bank_x}}] $regfile_y
set query_x [snap_down [expr {$core_x0 + ($key_end - $core_x0 - $regfile_width) / 2}] $site_width]
place_macro -macro_name [[lindex $query_regfiles 0] getName] -location [list $query_x $regfile_y] -orientation R0 -exact
[lindex $query_regfiles 0] setPlacementStatus FIRM

# KEEP-OUTS
# Rows are cut around each macro and a hard blockage covers the same halo, so
# neither the placer nor the repairs put cells there.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set macros [concat $key_srams $value_srams $query_regfiles $acc_regfiles]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Short rows beside macros can come out without a tap, so each row that has
# none gets one at its start.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set tap_cell [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $tap_cell "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIXED
  }
}
puts "rows given a tap of their own: $added"

# PINS
# Every pin is on the south edge, which faces the spine. The clock sits at the
# middle and each chain's scan pins under its share of the width; the buses
# follow the placement of what they feed.
proc track_x {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}
place_pin -pin_name clk -layer $pin_layer -location [list [track_x [expr {$die_width / 2}]] 0] -force_to_die_boundary
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [track_x [expr {$x - 0.48}]] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list [track_x [expr {$x + 0.48}]] 0] -force_to_die_boundary
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
proc edge_span {from to} {
  format "bottom:%.3f-%.3f" [expr {$from * $::die_width}] [expr {$to * $::die_width}]
}

set fill_low [port_names {fill_valid fill_beat* fill_addr*}]
set fill_high {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend fill_low "fill_data\[$bit\]"
  } else {
    lappend fill_high "fill_data\[$bit\]"
  }
}
set_io_pin_constraint -region [edge_span 0.01 0.36] -pin_names $fill_low
set_io_pin_constraint -region [edge_span 0.36 0.47] -pin_names [port_names {cmd_*}]
set_io_pin_constraint -region [edge_span 0.47 0.53] -pin_names [port_names {rst_n part_id* scan_en link_credit}]
set_io_pin_constraint -region [edge_span 0.53 0.64] -pin_names [port_names {link_valid link_data*}]
set_io_pin_constraint -region [edge_span 0.64 0.99] -pin_names $fill_high
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_distance \
  -exclude left:* -exclude right:* -exclude top:*

# SUMMARY
set summary [open $stage_dir/summary.tcl w]
foreach name {std_count std_area macro_area slvt_share core_width core_height rows sites die_width die_height utilization sram_y regfile_y} {
  puts $summary [list set $name [set $name]]
}
close $summary

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
