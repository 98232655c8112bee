source $::env(FLOW_DIR)/common/front_end.tcl
