# ENGINE TOP BACK END

# From the clock tree on, the top reads the partition's own views, written
# from its routed and extracted database one corner at a time.
TOP_BACKEND_VIEWS := $(PART_VIEWS)
TOP_BACKEND_VIEW_LIBS := $(PART_VIEW_LIBS)
TOP_BACK_END := $(BACK_END_COMMON) flow/top/settings.tcl flow/top/backend.tcl $(call stage_hook,top_backend) \
  $(TOP_BACKEND_VIEW_LIBS)
TOP_PART_GDS := $(PART_GDS)
# The partition budgets bound the top's side of the partition inputs in the
# flow's repair; sign-off does not read them.
TOP_BUDGET_SDC := constraints/attn_engine_budgets.sdc
TOP_BACK_END += $(TOP_BUDGET_SDC)
TOP_BACKEND_ENV := VIEW_DIR=$(TOP_BACKEND_VIEWS) BUDGET_SDC_FILE=$(abspath $(TOP_BUDGET_SDC))

TOP_CTS := $(TOP_BUILD)/cts/cts.odb
TOP_ROUTE := $(TOP_BUILD)/route/route.odb
TOP_FINAL := $(TOP_BUILD)/final/$(TOP).odb
TOP_FINAL_DEF := $(TOP_BUILD)/final/$(TOP).def
TOP_GDS := $(TOP_BUILD)/final/$(TOP).gds
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)_full
TOP_SIGNOFF_JOBS ?= 8

.PHONY: top-cts top-route top-fill top-gds top-final top-signoff top-signoff-quick

top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-fill: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-final: $(TOP_GDS)

# STAGES
# The placement was made with the abstract in the top's own view folder,
# which must match the one that the back end and sign-off read.
$(TOP_CTS):
	@cmp -s $(TOP_PART_LEF) $(TOP_BACKEND_VIEWS)/attn_part.lef || \
	  { echo "the partition abstract in $(TOP_BACKEND_VIEWS) differs from the one the placement used"; exit 1; }
	$(call layout_stage,TOP,cts,flow/top/cts.tcl,$(TOP_BACKEND_ENV))
$(eval $(call stage_inputs,$(TOP_CTS),flow/top/cts.tcl $(TOP_BACK_END) $(TOP_PLACE) $(TOP_SDC) \
  $(TOP_PART_LEF) $(TOP_BACKEND_VIEWS)/attn_part.lef $(TOP_BACKEND_VIEWS)/latency_slow.txt))

$(TOP_ROUTE):
	$(call layout_stage,TOP,route,$(STAGE_SCRIPTS)/route.tcl,$(TOP_BACKEND_ENV))
$(eval $(call stage_inputs,$(TOP_ROUTE),$(STAGE_SCRIPTS)/route.tcl $(TOP_BACK_END) $(TOP_CTS) $(TOP_SDC)))

$(TOP_FINAL):
	$(call layout_stage,TOP,fill,$(STAGE_SCRIPTS)/fill.tcl,$(TOP_BACKEND_ENV))
$(eval $(call stage_inputs,$(TOP_FINAL),$(STAGE_SCRIPTS)/fill.tcl $(TOP_BACK_END) $(TOP_ROUTE) $(TOP_SDC)))

$(TOP_FINAL_DEF): $(TOP_FINAL)
	@test -s $@

# The partition's layout is merged in, so its GDS is built first.
TOP_GDS_BLOCKS := $(TOP_BACKEND_VIEWS)/attn_part.lef:$(TOP_PART_GDS)

$(TOP_GDS):
	$(call merge_gds,TOP,$(TOP_FINAL_DEF),$@,$(TOP_GDS_BLOCKS))
$(eval $(call stage_inputs,$(TOP_GDS),$(STAGE_SCRIPTS)/gds.py $(TOP_FINAL_DEF) $(TOP_BACKEND_VIEWS)/attn_part.lef \
  $(TOP_PART_GDS)))

# SIGN-OFF
# One whole run at a time on the machine: it takes much of its memory.
top-signoff: $(TOP_GDS)
	signoff run signoff/attn_engine.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF)

# Timing and limits between layout changes.
top-signoff-quick: $(TOP_FINAL_DEF)
	signoff run signoff/attn_engine.toml -j 4 --only slack,electrical --out $(TOP_SIGNOFF).quick
