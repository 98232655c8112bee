# A stage runs the tool layer's hook of its own name where there is one.
proc run_hook {stage} {
  if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)/$stage.tcl]} {
    source $::env(TOOL_HOOKS)/$stage.tcl
  }
}
