source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/scan_stitch
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/place_global/place_global.odb

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__scan"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan flops: $count"

# CHAINS
# Chain i takes the i-th eighth of the flops by x. It climbs the west half of
# its strip and comes back down the east half, so that it starts and ends near
# its pins on the south edge.
set record [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  set order [lmap entry [concat $up $down] {lindex $entry 2}]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The tie cell that held the output low goes with its net.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $previous

  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts "chain $chain: $length flops, scan_out\[$chain\] is $polarity against scan_in\[$chain\]"
  puts $record "chain $chain length $length polarity $polarity"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record

write_db $stage_dir/scan_stitch.odb
