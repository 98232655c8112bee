source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

# Hardened blocks come in by their slow-corner view.
foreach block $hard_blocks {
    read_liberty $view_dir/${block}_slow.lib
}

set stage_dir $::env(BUILD_DIR)/$stage
file mkdir $stage_dir
