set stage scan_swap
source $::env(FLOW_DIR)/common/front_end.tcl

open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of its flavor. Both drive QN with the
# data inverted, so the function stays and the chains invert at every flop.
# The first stage of a synchronizer stays a plain flop.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] && ![string match SDF* $master_name]} continue
    if {![regexp $scan_flop_pattern $master_name -> drive flavor]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    if {[string match $sync_first_stage_pattern $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set region [$inst getRegion]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    $scan_inst setLocation {*}$location
    # The new cell takes over the placement region of the old one.
    if {$region ne "NULL"} {
        $region removeInst $inst
        $region addInst $scan_inst
    }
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

save_stage scan_swap
