set stage route
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend.tcl
source $::env(FLOW_DIR)/metal/settings.tcl
source $::env(FLOW_DIR)/eco/procs.tcl

set stage_dir $::env(BUILD_DIR)/$stage
file mkdir $stage_dir

# A scratch session from the edited DEF. Its only output is the wiring of the
# changed nets, which the splice puts into the routed top's own DEF.
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files [lmap block $hard_blocks { file join $view_dir $block.lef }]] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/edit/edit.def
set block [ord::get_db_block]

set changed [dict create]
set listing [open $::env(BUILD_DIR)/edit/changed_nets.txt]
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the edited DEF" }
    dict set changed $name 1
    # A changed net is routed anew from its pins, since its old wires still
    # reach the pins that it lost.
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $listing

# HELD WIRES
# Every other net becomes special, its wires and vias special shapes, so
# that the router takes them as fixed and routes around them.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    incr shapes [wire_as_special $net]
    incr held
}
puts "held nets: $held with $shapes shapes, nets to route: [dict size $changed]"

# ROUTE
# Timing repair and port buffering stay off: this stage adds no cell.
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
    -output_drc $stage_dir/drc.rpt -verbose 1

write_def $stage_dir/route.def
