set stage held
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend.tcl
source $::env(FLOW_DIR)/eco/procs.tcl

set stage_dir $::env(BUILD_DIR)/$stage
file mkdir $stage_dir

# The frozen top as it was routed and signed off.
read_db $::env(HELD_START_DB)
set block [ord::get_db_block]

set listing [open $stage_dir/wires.txt w]
set names [open $stage_dir/nets.txt w]
set count 0
foreach name [held_net_names $block] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "held net $name has no wires in the frozen top"
    }
    puts $listing [list $name [net_pin_names $net] [wire_ops [$net getWire]]]
    puts $names $name
    incr count
}
close $listing
close $names
puts "held nets: $count written to $stage_dir/wires.txt"
