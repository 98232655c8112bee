# SYNTHESIS
# $(call synthesize,LOG) runs the synthesis script with the SYNTH_* variables
# of the recipe in its environment.
SYNTH_SCRIPT := tools/synth.tcl
synthesize = gatesyn $(SYNTH_SCRIPT) > $(1) 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG) runs one stage script of the layout flow.
layout = laypnr -threads 4 -no_init -exit $(1) > $(2) 2>&1

# Tool files that the synthesis and the layout stages read.
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
LAYOUT_TOOL_FILES := tools/tools.mk

# HOOKS
# A stage script sources TOOL_HOOKS/<stage>.tcl, which may use the layout
# tool's own commands.
TOOL_HOOKS := tools/hooks

# EQUIVALENCE
# $(call scan_equivalence,SYNTHESIZED,PLACED,FOLDER) proves the placed netlist
# equal to the synthesized one in the functional mode.
scan_equivalence = $(PYTHON) tools/scan_equivalence.py $(1) $(2) $(3) > $(3)/stdout.txt 2>&1
