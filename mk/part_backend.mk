# PARTITION BACK END

PART_BACK_END := $(BACK_END_COMMON) flow/part/settings.tcl flow/part/backend.tcl
PART_CTS := $(PART_BUILD)/cts/cts.odb
PART_ROUTE := $(PART_BUILD)/route/route.odb
PART_LEAKAGE := $(PART_BUILD)/leakage/swaps.txt
PART_FINAL := $(PART_BUILD)/final/$(PART).odb
PART_FINAL_DEF := $(PART_BUILD)/final/$(PART).def
PART_FINAL_SPEF := $(PART_BUILD)/final/$(PART).spef
PART_GDS := $(PART_BUILD)/final/$(PART).gds
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_LIBS := $(foreach role,$(VIEW_ROLES),$(PART_VIEWS)/$(PART)_$(role).lib)
PART_SIGNOFF := $(BUILD)/signoff/$(PART)_full
SIGNOFF_JOBS ?= 8
# For example --record, which writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: part-cts part-route part-leakage part-fill part-gds part-views part-final part-signoff part-signoff-quick

part-cts: $(PART_CTS)
part-route: $(PART_ROUTE)
part-leakage: $(PART_LEAKAGE)
part-fill: $(PART_FINAL)
part-gds: $(PART_GDS)
part-views: $(PART_VIEW_LIBS)
part-final: $(PART_GDS) $(PART_VIEW_LIBS) $(PART_VIEWS)/$(PART).lef

# STAGES
# The clock tree script reads the kit, the settings and the back end
# settings in its own order, which PART_BACK_END covers.
$(PART_CTS):
	$(call layout_stage,PART,cts,flow/part/cts.tcl)
$(eval $(call stage_inputs,$(PART_CTS),flow/part/cts.tcl $(PART_BACK_END) $(call stage_hook,cts) $(PART_PLACE) $(PART_SDC)))

$(PART_ROUTE):
	$(call layout_stage,PART,route,$(STAGE_SCRIPTS)/route.tcl)
$(eval $(call stage_inputs,$(PART_ROUTE),$(STAGE_SCRIPTS)/route.tcl $(PART_BACK_END) $(call stage_hook,route) $(call stage_hook,global_route) $(PART_CTS) $(PART_SDC)))

# The list of threshold swaps is applied by the fill stage to the routed
# database.
$(PART_LEAKAGE):
	$(call layout_stage,PART,leakage,$(STAGE_SCRIPTS)/leakage.tcl)
$(eval $(call stage_inputs,$(PART_LEAKAGE),$(STAGE_SCRIPTS)/leakage.tcl $(PART_BACK_END) $(PART_ROUTE) $(PART_SDC) $(PART_SHIFT_SDC)))

$(PART_FINAL):
	$(call layout_stage,PART,fill,$(STAGE_SCRIPTS)/fill.tcl,LEAKAGE_SWAPS=$(PART_LEAKAGE))
$(eval $(call stage_inputs,$(PART_FINAL),$(STAGE_SCRIPTS)/fill.tcl $(PART_BACK_END) $(call stage_hook,fill) $(PART_ROUTE) \
  $(PART_LEAKAGE) $(PART_SDC)))

$(PART_FINAL_DEF) $(PART_FINAL_SPEF): $(PART_FINAL)
	@test -s $@

# BAD SWAP LIST
# The fill stage must stop on a swap whose cell has another master in the
# routed database. The case runs the stage in a folder of its own, on a link
# to the routed partition.
.PHONY: part-fill-swap-case
PART_SWAP_CASE := $(abspath $(BUILD))/checks/cases/fill_swap_master_wrong

part-fill-swap-case: $(PART_ROUTE) $(PART_LEAKAGE) tests/cases/fill_swap_master_wrong.py
	@rm -rf $(PART_SWAP_CASE)
	@mkdir -p $(PART_SWAP_CASE)/route
	@ln -s $(PART_ROUTE) $(PART_SWAP_CASE)/route/route.odb
	@$(PYTHON) tests/cases/fill_swap_master_wrong.py $(PART_LEAKAGE) $(PART_SWAP_CASE)/swaps.txt
	@$(PYTHON) scripts/check_case.py --name fill_swap_master_wrong --folder $(PART_SWAP_CASE) \
	  --expect 'swap list: no [^ ]+ named [^ ]+ in the routed database' -- sh -c '$(PART_ENV) \
	  BUILD_DIR=$(PART_SWAP_CASE) LEAKAGE_SWAPS=$(PART_SWAP_CASE)/swaps.txt \
	  $(call layout,$(abspath $(STAGE_SCRIPTS))/fill.tcl,$(PART_SWAP_CASE)/fill.log); status=$$?; \
	  cat $(PART_SWAP_CASE)/fill.log; exit $$status'

# The memories have no layout and stay empty cells.
$(PART_GDS):
	$(call merge_gds,PART,$(PART_FINAL_DEF),$@)
$(eval $(call stage_inputs,$(PART_GDS),$(STAGE_SCRIPTS)/gds.py $(PART_FINAL_DEF)))

# VIEWS
# One session a corner, each with only that corner's Liberty loaded.
define part_view
$(PART_VIEWS)/$(PART)_$(1).lib:
	$$(call layout_stage,PART,views,$(STAGE_SCRIPTS)/views.tcl,\
	  $$(call view_env,$(PART_FINAL),$(PART_SDC),$(1),$(PART_VIEWS)) VIEW_SPEF=$(PART_FINAL_SPEF),_$(1))
$$(eval $$(call stage_inputs,$(PART_VIEWS)/$(PART)_$(1).lib,$(VIEW_COMMON) $(PART_FINAL) $(PART_FINAL_SPEF) $(PART_SDC)))
endef
$(foreach role,$(VIEW_ROLES),$(eval $(call part_view,$(role))))

$(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/latency_slow.txt: $(PART_VIEWS)/$(PART)_slow.lib
	@test -s $@

# SIGN-OFF
# The whole run takes about half an hour and much memory, so only one runs on
# the machine at a time.
part-signoff: $(PART_GDS)
	signoff run signoff/attn_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(PART_SIGNOFF)

# Timing and limits between layout changes.
part-signoff-quick: $(PART_FINAL)
	signoff run signoff/attn_part.toml -j 4 --only slack,electrical --out $(PART_SIGNOFF).quick
