# ENGINE TOP BACK END

# From the clock tree on, the top reads the partition's own views, written
# from its routed and extracted database one corner at a time.
TOP_BACKEND_VIEWS := $(PART_VIEWS)
TOP_BACKEND_VIEW_LIBS := $(PART_VIEW_LIBS)
TOP_BACK_END := $(BACK_END_COMMON) flow/top/settings.tcl flow/top/backend.tcl $(call stage_hook,top_backend) \
  $(call stage_hook,top_repeaters) $(TOP_BACKEND_VIEW_LIBS)
TOP_PART_GDS := $(PART_GDS)
# The partition budgets bound the top's side of the partition inputs in the
# flow's repair; sign-off does not read them.
TOP_BUDGET_SDC := constraints/attn_engine_budgets.sdc
TOP_BACK_END += $(TOP_BUDGET_SDC)
TOP_BACKEND_ENV := VIEW_DIR=$(TOP_BACKEND_VIEWS) BUDGET_SDC_FILE=$(abspath $(TOP_BUDGET_SDC))

TOP_CTS := $(TOP_BUILD)/cts/cts.odb
TOP_ROUTE := $(TOP_BUILD)/route/route.odb
TOP_LEAKAGE := $(TOP_BUILD)/leakage/swaps.txt
TOP_FINAL := $(TOP_BUILD)/final/$(TOP).odb
TOP_FINAL_DEF := $(TOP_BUILD)/final/$(TOP).def
TOP_FINAL_SPEF := $(TOP_BUILD)/final/$(TOP).spef
TOP_GDS := $(TOP_BUILD)/final/$(TOP).gds
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)_full
TOP_SIGNOFF_JOBS ?= 8

.PHONY: top-cts top-route top-leakage top-fill top-gds top-final top-signoff top-signoff-quick

top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-leakage: $(TOP_LEAKAGE)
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
$(eval $(call stage_inputs,$(TOP_ROUTE),$(STAGE_SCRIPTS)/route.tcl $(TOP_BACK_END) $(call stage_hook,global_route) $(TOP_CTS) $(TOP_SDC)))

$(TOP_LEAKAGE):
	$(call layout_stage,TOP,leakage,$(STAGE_SCRIPTS)/leakage.tcl,$(TOP_BACKEND_ENV))
$(eval $(call stage_inputs,$(TOP_LEAKAGE),$(STAGE_SCRIPTS)/leakage.tcl $(TOP_BACK_END) $(TOP_ROUTE) $(TOP_SDC) $(TOP_SHIFT_SDC)))

$(TOP_FINAL):
	$(call layout_stage,TOP,fill,$(STAGE_SCRIPTS)/fill.tcl,$(TOP_BACKEND_ENV) LEAKAGE_SWAPS=$(TOP_LEAKAGE))
$(eval $(call stage_inputs,$(TOP_FINAL),$(STAGE_SCRIPTS)/fill.tcl $(TOP_BACK_END) $(TOP_ROUTE) $(TOP_LEAKAGE) $(TOP_SDC)))

$(TOP_FINAL_DEF) $(TOP_FINAL_SPEF): $(TOP_FINAL)
	@test -s $@

# The partition's layout is merged in, so its GDS is built first.
TOP_GDS_BLOCKS := $(TOP_BACKEND_VIEWS)/attn_part.lef:$(TOP_PART_GDS)

$(TOP_GDS):
	$(call merge_gds,TOP,$(TOP_FINAL_DEF),$@,$(TOP_GDS_BLOCKS))
$(eval $(call stage_inputs,$(TOP_GDS),$(STAGE_SCRIPTS)/gds.py $(TOP_FINAL_DEF) $(TOP_BACKEND_VIEWS)/attn_part.lef \
  $(TOP_PART_GDS)))

# ENGINE VIEWS
# The engine's own abstract and timing views, for the chip, are written like
# the partition's, one session a corner. The partition's view of the same
# corner stands for its eight copies.
TOP_ENGINE_VIEWS := $(TOP_BUILD)/engine_views
TOP_ENGINE_VIEW_LIBS := $(foreach role,$(VIEW_ROLES),$(TOP_ENGINE_VIEWS)/$(TOP)_$(role).lib)

.PHONY: top-engine-views

top-engine-views: $(TOP_ENGINE_VIEW_LIBS) $(TOP_ENGINE_VIEWS)/$(TOP).lef

# $(call engine_view,LEVEL,PARTITION_VIEWS,ROLE) writes the view ROLE of the
# final database of an engine top into the folder engine_views of the level.
define engine_view
$($(1)_BUILD)/engine_views/$(TOP)_$(3).lib:
	$$(call layout_stage,$(1),engine_views,$(STAGE_SCRIPTS)/views.tcl,\
	  $$(call view_env,$($(1)_BUILD)/final/$(TOP).odb,$(TOP_SDC),$(3),$($(1)_BUILD)/engine_views) \
	  VIEW_SPEF=$($(1)_BUILD)/final/$(TOP).spef VIEW_BLOCK_LIBS=$(2)/$(PART)_$(3).lib,_$(3))
$$(eval $$(call stage_inputs,$($(1)_BUILD)/engine_views/$(TOP)_$(3).lib,$(VIEW_COMMON) $($(1)_BUILD)/final/$(TOP).odb \
  $($(1)_BUILD)/final/$(TOP).spef $(TOP_SDC) $(2)/$(PART)_$(3).lib))
endef
$(foreach role,$(VIEW_ROLES),$(eval $(call engine_view,TOP,$(PART_VIEWS),$(role))))

$(TOP_ENGINE_VIEWS)/$(TOP).lef: $(TOP_ENGINE_VIEWS)/$(TOP)_slow.lib
	@test -s $@

# SIGN-OFF
# One whole run at a time on the machine: it takes much of its memory.
top-signoff: $(TOP_GDS)
	signoff run signoff/attn_engine.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF)

# Timing and limits between layout changes.
top-signoff-quick: $(TOP_FINAL_DEF)
	signoff run signoff/attn_engine.toml -j 4 --only slack,electrical --out $(TOP_SIGNOFF).quick
