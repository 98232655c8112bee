# SYNTHESIS OF THE ENGINE TOP
# $(call synthesize_top,LOG) runs the top's synthesis script, which reads the
# partitions as black boxes through their timing views.
SYNTH_TOP_SCRIPT := tools/synth_top.tcl
synthesize_top = gatesyn $(SYNTH_TOP_SCRIPT) > $(1) 2>&1

TOP_TOOL_FILES := tools/top.mk $(SYNTH_TOP_SCRIPT)
