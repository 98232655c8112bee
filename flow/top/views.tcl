source $::env(FLOW_DIR)/common/asap7.tcl
set_thread_count 4

# One corner a session, because with several loaded every view takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set role $::env(VIEW_ROLE)
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}
foreach lib $macro_lib_files {
    read_liberty $lib
}
read_db $::env(PART_DB)

# The driving cell of the clock port would be counted into every arc of the
# view, so those lines are left out of the partition's constraints.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set source [open $::env(PART_VIEW_SDC)]
set kept [open $view_dir/attn_part_$role.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $kept $line
    }
}
close $source
close $kept
read_sdc $view_dir/attn_part_$role.sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name attn_part_$role -cell_name attn_part $view_dir/attn_part_$role.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/attn_part.lef
}
