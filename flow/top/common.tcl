source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
read_liberty $part_lib

set stage_dir $::env(BUILD_DIR)/$stage
file mkdir $stage_dir

proc open_stage {name} {
    read_db $::env(BUILD_DIR)/$name/$name.odb
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules.
proc set_wires {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M7
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
