# LAYOUT ECO OF THE VARIABLE-LENGTH CHANGE
# The routed partition that make builds from the frozen scripts is the start.
# The patch takes the patched netlist of eco-synth onto it, the ECO's own
# stages place, repair and route what changed, and the shared stages fill it
# and write its GDS and views. The top is then routed again from its clock
# tree with those views.

.PHONY: eco-edits eco-patch eco-equivalence eco-route eco-fill eco-gds eco-views eco-part-final \
  eco-cells eco-cells-cases eco-part-signoff eco-top-held eco-top-route eco-top-fill eco-top-gds eco-top-final \
  eco-top-held-same eco-top-held-case eco-top-signoff eco-flat eco-check-own eco-final

PART_ECO := $(PART)
PART_ECO_BUILD := $(abspath $(BUILD))/$(PART)-eco
PART_ECO_LAYOUT_NETLIST := $(PART_BUILD)/final/$(PART).v
PART_ECO_EDITS := $(PART_ECO_BUILD)/patch/edits.tcl
PART_ECO_PATCH := $(PART_ECO_BUILD)/patch/patch.odb
PART_ECO_EQUIVALENCE := $(PART_ECO_BUILD)/equivalence
PART_ECO_ROUTE := $(PART_ECO_BUILD)/route/route.odb
PART_ECO_FINAL := $(PART_ECO_BUILD)/final/$(PART).odb
PART_ECO_FINAL_DEF := $(PART_ECO_BUILD)/final/$(PART).def
PART_ECO_FINAL_SPEF := $(PART_ECO_BUILD)/final/$(PART).spef
PART_ECO_FINAL_NETLIST := $(PART_ECO_BUILD)/final/$(PART).v
PART_ECO_GDS := $(PART_ECO_BUILD)/final/$(PART).gds
PART_ECO_VIEWS := $(PART_ECO_BUILD)/views
PART_ECO_VIEW_LIBS := $(foreach role,$(VIEW_ROLES),$(PART_ECO_VIEWS)/$(PART)_$(role).lib)
PART_ECO_CHAINS := $(PART_ECO_BUILD)/patch/chains.txt
PART_ECO_SIGNOFF := $(BUILD)/signoff/$(PART)-eco_full

PART_ECO_ENV = FLOW_DIR=$(abspath flow) FLOW_LEVEL=part BUILD_DIR=$(PART_ECO_BUILD) NETLIST=$(ECO_NETLIST) \
  TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) SDC_FILE=$(abspath $(PART_SDC)) SHIFT_SDC_FILE=$(abspath $(PART_SHIFT_SDC)) \
  ECO_START_DB=$(PART_FINAL) ECO_EDITS=$(PART_ECO_EDITS)

eco-edits: $(PART_ECO_EDITS)
eco-patch: $(PART_ECO_PATCH)
eco-equivalence: $(PART_ECO_EQUIVALENCE)/seconds
eco-route: $(PART_ECO_ROUTE)
eco-fill: $(PART_ECO_FINAL)
eco-gds: $(PART_ECO_GDS)
eco-views: $(PART_ECO_VIEW_LIBS)
eco-part-final: $(PART_ECO_GDS) $(PART_ECO_VIEW_LIBS) $(PART_ECO_VIEWS)/$(PART).lef eco-cells

$(PART_ECO_LAYOUT_NETLIST): $(PART_FINAL)
	@test -s $@

# EDIT LIST
# The patched netlist is compared with the frozen synthesized one register
# by register, and its changed cones are laid onto the netlist of the routed
# database. The scan ports and pins belong to the layout.
ECO_KIT := $(FLOW_HOME)/platforms/asap7
eco_patch_args = --frozen $(PART_NETLIST) --patched $(ECO_NETLIST) --layout $(PART_ECO_LAYOUT_NETLIST) \
  --lef "$(ECO_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(ECO_KIT)/lef/fakeram_256x128.lef \
  --lef $(ECO_KIT)/lef/fakeregfile_64x64.lef --liberty "$(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*" \
  --layout-only '*/SE' --layout-only '*/SI' --layout-only 'port/scan_out*' \
  --tcl $(PART_ECO_EDITS) --report $(PART_ECO_BUILD)/patch/edits.txt

$(PART_ECO_EDITS):
	$(call timed,$(PART_ECO) eco edits,$(PART_ECO_BUILD)/patch/edits.log,$(PART_ECO_BUILD)/patch/seconds_edits,\
	  $(PYTHON) scripts/eco_patch.py $(eco_patch_args) > $(PART_ECO_BUILD)/patch/edits.log 2>&1)
	@head -8 $(PART_ECO_BUILD)/patch/edits.txt
$(eval $(call stage_inputs,$(PART_ECO_EDITS),scripts/eco_patch.py $(PART_NETLIST) $(ECO_NETLIST) $(PART_ECO_LAYOUT_NETLIST)))

# STAGES
PART_ECO_STAGE := $(PART_BACK_END) flow/eco/procs.tcl flow/eco/edits.tcl

$(PART_ECO_PATCH):
	$(call layout_stage,PART_ECO,patch,flow/eco/patch.tcl)
$(eval $(call stage_inputs,$(PART_ECO_PATCH),flow/eco/patch.tcl $(PART_ECO_STAGE) $(PART_FINAL) $(PART_ECO_EDITS)))

$(PART_ECO_CHAINS) $(PART_ECO_BUILD)/patch/patch.v: $(PART_ECO_PATCH)
	@test -s $@

# The patched database must equal the patched netlist, scan_en at 0, before
# anything is routed.
$(PART_ECO_EQUIVALENCE)/seconds:
	@rm -rf $(PART_ECO_EQUIVALENCE) && mkdir -p $(PART_ECO_EQUIVALENCE)
	$(call timed,$(PART_ECO) eco equivalence,$(PART_ECO_EQUIVALENCE)/stdout.txt,$@,\
	  $(call scan_equivalence,$(ECO_NETLIST),$(PART_ECO_BUILD)/patch/patch.v,$(PART_ECO_EQUIVALENCE)))
	@tail -1 $(PART_ECO_EQUIVALENCE)/stdout.txt
$(eval $(call stage_inputs,$(PART_ECO_EQUIVALENCE)/seconds,$(ECO_NETLIST) $(PART_ECO_BUILD)/patch/patch.v \
  tools/scan_equivalence.py $(LAYOUT_TOOL_FILES),$(PART_ECO_EQUIVALENCE).inputs))

$(PART_ECO_ROUTE):
	$(call layout_stage,PART_ECO,route,flow/eco/route.tcl)
$(eval $(call stage_inputs,$(PART_ECO_ROUTE),flow/eco/route.tcl $(PART_BACK_END) flow/eco/procs.tcl $(call stage_hook,eco_route) \
  $(PART_ECO_PATCH) $(PART_ECO_EQUIVALENCE)/seconds $(PART_SDC)))

$(PART_ECO_FINAL):
	$(call layout_stage,PART_ECO,fill,$(STAGE_SCRIPTS)/fill.tcl)
$(eval $(call stage_inputs,$(PART_ECO_FINAL),$(STAGE_SCRIPTS)/fill.tcl $(PART_BACK_END) $(call stage_hook,fill) \
  $(PART_ECO_ROUTE) $(PART_SDC)))

$(PART_ECO_FINAL_DEF) $(PART_ECO_FINAL_SPEF) $(PART_ECO_FINAL_NETLIST): $(PART_ECO_FINAL)
	@test -s $@

$(PART_ECO_GDS):
	$(call merge_gds,PART_ECO,$(PART_ECO_FINAL_DEF),$@)
$(eval $(call stage_inputs,$(PART_ECO_GDS),$(STAGE_SCRIPTS)/gds.py $(PART_ECO_FINAL_DEF)))

# VIEWS
define part_eco_view
$(PART_ECO_VIEWS)/$(PART)_$(1).lib:
	$$(call layout_stage,PART_ECO,views,$(STAGE_SCRIPTS)/views.tcl,\
	  $$(call view_env,$(PART_ECO_FINAL),$(PART_SDC),$(1),$(PART_ECO_VIEWS)) VIEW_SPEF=$(PART_ECO_FINAL_SPEF),_$(1))
$$(eval $$(call stage_inputs,$(PART_ECO_VIEWS)/$(PART)_$(1).lib,$(VIEW_COMMON) $(PART_ECO_FINAL) $(PART_ECO_FINAL_SPEF) \
  $(PART_SDC)))
endef
$(foreach role,$(VIEW_ROLES),$(eval $(call part_eco_view,$(role))))

$(PART_ECO_VIEWS)/$(PART).lef $(PART_ECO_VIEWS)/latency_slow.txt: $(PART_ECO_VIEWS)/$(PART)_slow.lib
	@test -s $@

# CELL COUNT
# New and resized cells, by instance against the frozen layout, stay under
# 3% of the partition's cells.
ECO_CELL_SHARE := 3.0
eco_cells = $(PYTHON) scripts/eco_cells.py --original $(PART_FINAL_DEF) --max-share $(ECO_CELL_SHARE)

eco-cells: $(PART_ECO_FINAL_DEF) $(PART_FINAL_DEF)
	@$(eco_cells) --eco $(PART_ECO_FINAL_DEF) --list $(PART_ECO_BUILD)/final/cells.txt

# The first bad case resizes cells of the ECO'd layout past the share, and the
# second moves an input of a spare gate off its tie net. The count must fail
# on each.
eco-cells-cases: $(PART_ECO_FINAL_DEF) $(PART_FINAL_DEF) tests/cases/eco_cells_over_share.py \
  tests/cases/eco_cells_spare_changed.py
	$(PYTHON) tests/cases/eco_cells_over_share.py $(PART_ECO_FINAL_DEF) $(CHECK_CASES)/eco_cells_over_share.def
	$(call check_case,eco_cells_over_share,$(eco_cells) --eco $(CHECK_CASES)/eco_cells_over_share.def,^eco cells: FAIL: .* over 3.00%)
	$(PYTHON) tests/cases/eco_cells_spare_changed.py $(PART_ECO_FINAL_DEF) $(CHECK_CASES)/eco_cells_spare_changed.def
	$(call check_case,eco_cells_spare_changed,$(eco_cells) --eco $(CHECK_CASES)/eco_cells_spare_changed.def,^eco cells: FAIL: spare pin [^ ]+ is on [^ ]+ was on)

# SIGN-OFF OF THE PARTITION
eco-part-signoff: $(PART_ECO_GDS) $(PART_ECO_VIEW_LIBS)
	signoff run signoff/attn_part-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(PART_ECO_SIGNOFF)

# TOP RE-ASSEMBLY
# The partition keeps its outline and pins, so its abstract must be the one
# that the top was placed with. The top goes on from its frozen clock tree,
# which was balanced to the partitions' register middle; the ECO moves that
# middle by a few ps only. Routing and its repairs run again on the new views,
# except on the trunk and arm nets, which keep the frozen top's wires.
TOP_ECO := $(TOP)
TOP_ECO_BUILD := $(abspath $(BUILD))/$(TOP)-eco
TOP_ECO_CTS := $(TOP_ECO_BUILD)/cts/cts.odb
TOP_ECO_HELD := $(TOP_ECO_BUILD)/held/wires.txt
TOP_ECO_HELD_NETS := $(TOP_ECO_BUILD)/held/nets.txt
TOP_ECO_ROUTE := $(TOP_ECO_BUILD)/route/route.odb
TOP_ECO_FINAL := $(TOP_ECO_BUILD)/final/$(TOP).odb
TOP_ECO_FINAL_DEF := $(TOP_ECO_BUILD)/final/$(TOP).def
TOP_ECO_GDS := $(TOP_ECO_BUILD)/final/$(TOP).gds
TOP_ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)-eco_full

TOP_ECO_ENV = FLOW_DIR=$(abspath flow) FLOW_LEVEL=top BUILD_DIR=$(TOP_ECO_BUILD) VIEW_DIR=$(PART_ECO_VIEWS) \
  NETLIST=$(TOP_NETLIST) TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) RTL_FILES="$(abspath $(TOP_RTL))" \
  SDC_FILE=$(abspath $(TOP_SDC)) SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC)) BUDGET_SDC_FILE=$(abspath $(TOP_BUDGET_SDC))
TOP_ECO_BACK_END := $(BACK_END_COMMON) flow/top/settings.tcl flow/top/backend.tcl $(call stage_hook,top_backend) \
  $(call stage_hook,top_repeaters) $(PART_ECO_VIEW_LIBS) $(TOP_BUDGET_SDC)

eco-top-held: $(TOP_ECO_HELD)
eco-top-route: $(TOP_ECO_ROUTE)
eco-top-fill: $(TOP_ECO_FINAL)
eco-top-gds: $(TOP_ECO_GDS)
eco-top-final: $(TOP_ECO_GDS) eco-top-held-same eco-top-held-case

# The frozen tree is the start, copied in where the route stage reads it.
$(TOP_ECO_CTS):
	@cmp -s $(TOP_PART_LEF) $(PART_ECO_VIEWS)/$(PART).lef || \
	  { echo "the ECO'd partition abstract differs from the one the top was placed with"; exit 1; }
	@mkdir -p $(@D)
	cp $(TOP_CTS) $@
$(eval $(call stage_inputs,$(TOP_ECO_CTS),$(TOP_CTS) $(TOP_PART_LEF) $(PART_ECO_VIEWS)/$(PART).lef))

# The wires of the trunk and arm nets, as the frozen top was signed off.
$(TOP_ECO_HELD):
	$(call layout_stage,TOP_ECO,held,flow/eco/held_wires.tcl,HELD_START_DB=$(TOP_FINAL))
$(eval $(call stage_inputs,$(TOP_ECO_HELD),flow/eco/held_wires.tcl flow/eco/procs.tcl $(STAGE_COMMON) \
  flow/top/settings.tcl flow/top/backend.tcl $(TOP_FINAL)))

$(TOP_ECO_HELD_NETS): $(TOP_ECO_HELD)
	@test -s $@

$(TOP_ECO_ROUTE):
	$(call layout_stage,TOP_ECO,route,$(STAGE_SCRIPTS)/route.tcl,HELD_WIRES=$(TOP_ECO_HELD))
$(eval $(call stage_inputs,$(TOP_ECO_ROUTE),$(STAGE_SCRIPTS)/route.tcl flow/eco/procs.tcl $(TOP_ECO_BACK_END) \
  $(call stage_hook,global_route) $(TOP_ECO_CTS) $(TOP_ECO_HELD) $(TOP_SDC)))

# The re-assembled top is routed anew, so it takes its own threshold swaps.
TOP_ECO_LEAKAGE := $(TOP_ECO_BUILD)/leakage/swaps.txt
$(TOP_ECO_LEAKAGE):
	$(call layout_stage,TOP_ECO,leakage,$(STAGE_SCRIPTS)/leakage.tcl)
$(eval $(call stage_inputs,$(TOP_ECO_LEAKAGE),$(STAGE_SCRIPTS)/leakage.tcl $(TOP_ECO_BACK_END) $(TOP_ECO_ROUTE) \
  $(TOP_SDC) $(TOP_SHIFT_SDC)))

$(TOP_ECO_FINAL):
	$(call layout_stage,TOP_ECO,fill,$(STAGE_SCRIPTS)/fill.tcl,LEAKAGE_SWAPS=$(TOP_ECO_LEAKAGE))
$(eval $(call stage_inputs,$(TOP_ECO_FINAL),$(STAGE_SCRIPTS)/fill.tcl $(TOP_ECO_BACK_END) $(TOP_ECO_ROUTE) \
  $(TOP_ECO_LEAKAGE) $(TOP_SDC)))

$(TOP_ECO_FINAL_DEF) $(TOP_ECO_BUILD)/final/$(TOP).v $(TOP_ECO_BUILD)/final/$(TOP).spef: $(TOP_ECO_FINAL)
	@test -s $@

$(TOP_ECO_GDS):
	$(call merge_gds,TOP_ECO,$(TOP_ECO_FINAL_DEF),$@,$(PART_ECO_VIEWS)/$(PART).lef:$(PART_ECO_GDS))
$(eval $(call stage_inputs,$(TOP_ECO_GDS),$(STAGE_SCRIPTS)/gds.py $(TOP_ECO_FINAL_DEF) $(PART_ECO_VIEWS)/$(PART).lef \
  $(PART_ECO_GDS)))

# HELD NETS
# Every trunk and arm net of the final re-assembled top must be the frozen
# top's entry, pins and wires alike. The bad case moves one segment of a held
# net by 36 nm.
eco_held_same = $(PYTHON) scripts/def_splice.py --same --start $(TOP_FINAL_DEF) --nets $(TOP_ECO_HELD_NETS) --routed
ECO_HELD_CASE := $(CHECK_CASES)/eco_top_held_moved.def

eco-top-held-same: $(TOP_ECO_FINAL_DEF) $(TOP_FINAL_DEF) $(TOP_ECO_HELD_NETS)
	@$(eco_held_same) $(TOP_ECO_FINAL_DEF)

eco-top-held-case: $(TOP_ECO_FINAL_DEF) $(TOP_ECO_HELD_NETS) tests/cases/eco_top_held_moved.py
	@mkdir -p $(CHECK_CASES)
	$(PYTHON) tests/cases/eco_top_held_moved.py $(TOP_ECO_FINAL_DEF) $(TOP_ECO_HELD_NETS) $(ECO_HELD_CASE)
	$(call check_case,eco_top_held_moved,$(eco_held_same) $(ECO_HELD_CASE),^def splice: FAIL: 1 held nets of .* differ from )
	@rm -f $(ECO_HELD_CASE)

# The partition's run comes first, since the top's levels check reads it.
eco-top-signoff: $(TOP_ECO_GDS)
	signoff run signoff/attn_engine-eco.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TOP_ECO_SIGNOFF)

# OWN CHECKS ON THE ECO'D ENGINE
# The checks of mk/checks.mk with their inputs on the ECO'd builds. The top's
# netlist and chains are those of its frozen placement.
ECO_CHECKS = -f mk/checks.mk CHECKS_BUILD=$(abspath $(BUILD))/checks-eco CHECK_PART_BUILD=$(PART_ECO_BUILD) \
  CHECK_TOP_BUILD=$(TOP_ECO_BUILD) CHECK_PART_CHAINS=$(PART_ECO_CHAINS) \
  CHECK_PART_FLOORPLAN_DEF=$(PART_BUILD)/floorplan/floorplan.def CHECK_TOP_CHAINS=$(TOP_BUILD)/cts/chains.txt \
  CHECK_PART_LEF=$(PART_ECO_VIEWS)/$(PART).lef CHECK_PART_SIGNOFF=$(abspath $(PART_ECO_SIGNOFF)) \
  CHECK_TOP_SIGNOFF=$(abspath $(TOP_ECO_SIGNOFF))

eco-flat: $(TOP_ECO_FINAL) $(PART_ECO_FINAL)
	@$(MAKE) --no-print-directory $(ECO_CHECKS) check-flat

eco-check-own: $(TOP_ECO_FINAL) $(PART_ECO_FINAL) $(PART_ECO_CHAINS)
	@$(MAKE) --no-print-directory $(ECO_CHECKS) check-own

# ALL
# From a clean build after the frozen levels: the ECO'd partition, its count,
# the re-assembled top and the flat timing of the ECO'd engine.
eco-final: eco-part-final eco-top-final
	@$(MAKE) --no-print-directory eco-flat
