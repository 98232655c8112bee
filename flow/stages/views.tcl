source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/procs.tcl

set view_dir $::env(VIEW_DIR)
set role $::env(VIEW_ROLE)
file mkdir $view_dir

# ONE CORNER
# With several corners loaded every view would take the slow clock to output,
# which hides hold at the top. A level with hardened blocks also reads their
# views of this corner.
set block_lib_files {}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
    set block_lib_files $::env(VIEW_BLOCK_LIBS)
}
foreach lib [concat [kit_lib_files $::env(VIEW_CORNER)] $macro_lib_files $block_lib_files] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell of the clock port would be counted into every arc of the
# view, so those lines are dropped from a copy of the constraints.
set source [open $::env(VIEW_SDC)]
set copy [open $view_dir/${design}_$role.sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# WIRES
# A routed and extracted block is timed on its parasitics with its tree in
# place. Before that the wires are estimated from the placement and the
# clocks stay ideal.
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $view_dir/${design}_$role.sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $view_dir/${design}_$role.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# VIEWS
report_clock_latency -digits 1 > $view_dir/latency_$role.txt
write_timing_model -library_name ${design}_$role -cell_name $design $view_dir/${design}_$role.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
