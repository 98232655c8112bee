# BACK END HOOKS
# The clock tree and routing stages source these for the layout tool's own
# options and commands.
BACKEND_HOOK_FILES := $(wildcard $(TOOL_HOOKS)/cts.tcl $(TOOL_HOOKS)/route.tcl $(TOOL_HOOKS)/fill.tcl)
