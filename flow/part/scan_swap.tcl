source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/scan_swap
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of its flavor. Both drive QN with the
# data inverted, so the function stays; in shift the chain inverts at every
# flop. The first stage of a synchronizer stays a plain flop.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
    if {![regexp $scan_flop_pattern $master_name -> drive flavor]} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
  } else {
    continue
  }
  set name [$inst getName]
  if {[string match $sync_first_stage_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [join $refused {, }]"
}
global_connect
puts "scan flops swapped in: $swapped"
puts "synchronizer first stages left plain: [llength $kept]"

set record [open $stage_dir/swap.txt w]
puts $record "swapped $swapped"
foreach name $kept {
  puts $record "plain $name"
}
close $record

write_db $stage_dir/scan_swap.odb
