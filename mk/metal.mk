# METAL-ONLY CHANGE
# The CONTROL register and the ID change of release 1.2, on the routed top of
# the variable-length engine. The patched RTL is the frozen one with both
# patches of eco/, the spare-cell logic is the table in eco/, and the stages
# below lay it onto the top's spare cells and route it in metal alone. The
# partition and its views are those of the variable-length change.

.PHONY: metal-rtl metal-synth metal-edit metal-edit-equivalence metal-route metal-final metal-gds metal-signoff

METAL_PATCHES := eco/variable_length.patch eco/control_register.patch
METAL_RTL_BUILD := $(abspath $(BUILD))/metal
METAL_RTL := $(METAL_RTL_BUILD)/rtl
METAL_APPLIED := $(METAL_RTL_BUILD)/applied.log
METAL_TOP_RTL = $(patsubst rtl/%,$(METAL_RTL)/%,$(TOP_RTL))
METAL_CELLS := eco/control_register.cells

METAL := $(TOP)
METAL_BUILD := $(abspath $(BUILD))/$(TOP)-metal
METAL_STAGES := $(METAL_BUILD)/synth_stages
METAL_NETLIST := $(METAL_STAGES)/synth/$(TOP).v
METAL_EDIT := $(METAL_BUILD)/edit/edit.def
METAL_EDIT_PROOF := $(METAL_BUILD)/edit_equivalence
METAL_ROUTE := $(METAL_BUILD)/route/route.def
METAL_FINAL_DEF := $(METAL_BUILD)/final/$(TOP).def
METAL_FINAL := $(METAL_BUILD)/final/$(TOP).odb
METAL_FINAL_NETLIST := $(METAL_BUILD)/final/$(TOP).v
METAL_GDS := $(METAL_BUILD)/final/$(TOP).gds
METAL_USED_SPARES := signoff/attn_engine-metal.spares
METAL_SIGNOFF := $(BUILD)/signoff/$(TOP)-metal_full

METAL_ENV = FLOW_DIR=$(abspath flow) FLOW_LEVEL=top BUILD_DIR=$(METAL_BUILD) VIEW_DIR=$(PART_ECO_VIEWS) \
  TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) SDC_FILE=$(abspath $(TOP_SDC)) SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC)) \
  BUDGET_SDC_FILE=$(abspath $(TOP_BUDGET_SDC)) METAL_START_DB=$(TOP_ECO_FINAL) METAL_CELLS=$(abspath $(METAL_CELLS))
METAL_STAGE := flow/metal/settings.tcl flow/top/settings.tcl flow/common/asap7.tcl $(LAYOUT_TOOL_FILES)

metal-rtl: $(METAL_APPLIED)
metal-synth: $(METAL_NETLIST)
metal-edit: $(METAL_EDIT)
metal-edit-equivalence: $(METAL_EDIT_PROOF)/seconds
metal-route: $(METAL_ROUTE)
metal-final: $(METAL_GDS)
metal-gds: $(METAL_GDS)

# PATCHED COPY
$(METAL_APPLIED):
	@$(PYTHON) scripts/eco_rtl.py --rtl rtl $(foreach patch,$(METAL_PATCHES),--patch $(patch)) --folders part,top \
	  --build $(METAL_RTL_BUILD) --log $@
$(eval $(call stage_inputs,$(METAL_APPLIED),$(METAL_PATCHES) $(wildcard rtl/*/*) scripts/eco_rtl.py))

$(METAL_TOP_RTL): $(METAL_APPLIED)
	@test -s $@

# SYNTHESIS
# The patched top is synthesized as the frozen one was, with the same
# partition view, and its inner stages serve the proofs. Its netlist is the
# reference of sign-off's equivalence check.
$(METAL_STAGES)/stages/hints.lec:
	@rm -rf $(METAL_STAGES) && mkdir -p $(METAL_STAGES)
	$(call timed,$(METAL) metal synth,$(METAL_STAGES)/synth.log,$(METAL_STAGES)/seconds,\
	  FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(TOP) SYNTH_OUT=$(METAL_STAGES)/synth \
	  SYNTH_REPORTS=$(METAL_STAGES)/synth/reports SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_RTL="$(METAL_TOP_RTL)" \
	  SYNTH_BLOCK_LIBS=$(TOP_VIEWS)/attn_part_slow.lib SYNTH_BLOCK_LEFS=$(TOP_PART_LEF) \
	  $(call synthesize_top_stages,$(METAL_STAGES)/stages,$(METAL_STAGES)/synth.log))
	@test -s $@
$(eval $(call stage_inputs,$(METAL_STAGES)/stages/hints.lec,$(METAL_APPLIED) $(TOP_SDC) flow/common/asap7.tcl \
  $(SYNTH_TOOL_FILES) $(EQUIVALENCE_TOP_FILES) $(TOP_STAGES_SCRIPT) $(TOP_PART_LEF) $(TOP_VIEWS)/attn_part_slow.lib,\
  $(METAL_STAGES).inputs))

$(METAL_NETLIST): $(METAL_STAGES)/stages/hints.lec
	@test -s $@

# CHANGED LOGIC
# The frozen and the patched top are compared cone by cone on random words,
# the partitions as boundaries, and every endpoint whose logic changes must
# be met by a rewire of the table, as every new register by one of its
# flops.
METAL_CHANGES := $(METAL_BUILD)/changes
METAL_KIT := $(FLOW_HOME)/platforms/asap7

$(METAL_CHANGES)/table.txt:
	@mkdir -p $(METAL_CHANGES)
	$(call timed,$(METAL) metal changes,$(METAL_CHANGES)/compare.log,$(METAL_CHANGES)/seconds,\
	  $(PYTHON) scripts/eco_patch.py --frozen $(TOP_NETLIST) --patched $(METAL_NETLIST) --layout $(TOP_ECO_BUILD)/final/$(TOP).v \
	  --lef "$(METAL_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(METAL_KIT)/lef/fakeram_256x128.lef \
	  --lef $(METAL_KIT)/lef/fakeregfile_64x64.lef --lef $(PART_ECO_VIEWS)/$(PART).lef \
	  --liberty "$(METAL_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*" --bound $(PART) \
	  --layout-only '*/SE' --layout-only '*/SI' --layout-only 'port/scan_out*' \
	  --tcl $(METAL_CHANGES)/unused_edits.tcl --report $(METAL_CHANGES)/changes.txt > $(METAL_CHANGES)/compare.log 2>&1)
	$(PYTHON) scripts/metal_changes.py --changes $(METAL_CHANGES)/changes.txt --table $(METAL_CELLS) \
	  --def $(TOP_ECO_FINAL_DEF) --out $@
$(eval $(call stage_inputs,$(METAL_CHANGES)/table.txt,scripts/eco_patch.py scripts/metal_changes.py scripts/netlist.py \
  $(METAL_CELLS) $(TOP_NETLIST) $(METAL_NETLIST) $(TOP_ECO_BUILD)/final/$(TOP).v $(TOP_ECO_FINAL_DEF) $(PART_ECO_VIEWS)/$(PART).lef))

# The bad case drops a rewire from a copy of the table, which must leave an
# endpoint uncovered.
.PHONY: metal-changes metal-changes-case
metal-changes: $(METAL_CHANGES)/table.txt

metal-changes-case: $(METAL_CHANGES)/table.txt tests/cases/metal_table_rewire_dropped.py
	@mkdir -p $(METAL_BUILD)/cases
	@$(PYTHON) tests/cases/metal_table_rewire_dropped.py $(METAL_CELLS) $(METAL_BUILD)/cases/rewire_dropped.cells
	@$(PYTHON) scripts/check_case.py --name metal_table_rewire_dropped --folder $(METAL_BUILD)/cases \
	  --expect '^metal changes: FAIL: 1 changed endpoints have no rewire' -- $(PYTHON) scripts/metal_changes.py \
	  --changes $(METAL_CHANGES)/changes.txt --table $(METAL_BUILD)/cases/rewire_dropped.cells \
	  --def $(TOP_ECO_FINAL_DEF) --out $(METAL_BUILD)/cases/rewire_dropped.txt

# SPARE EDIT
# The table's cells go onto the nearest free spares of their kinds, their
# inputs leave the island's ties, and the nets whose pins change are listed
# for routing. The list of used spares is committed with the configuration.
$(METAL_EDIT):
	$(call layout_stage,METAL,edit,flow/metal/edit.tcl)
	@cmp -s $(METAL_BUILD)/edit/used_spares.txt $(METAL_USED_SPARES) || \
	  echo "note: the used spares differ from $(METAL_USED_SPARES); sign-off's rebuilt check will fail until it is renewed"
$(eval $(call stage_inputs,$(METAL_EDIT),flow/metal/edit.tcl $(METAL_STAGE) $(METAL_CELLS) $(TOP_ECO_FINAL) \
  $(METAL_CHANGES)/table.txt))

$(METAL_BUILD)/edit/edit.v $(METAL_BUILD)/edit/changed_nets.txt $(METAL_BUILD)/edit/used_spares.txt: $(METAL_EDIT)
	@test -s $@

# The edited database must equal the patched RTL, scan_en at 0, before
# anything is routed. The used flops take their registers' names in a copy,
# since a spare's name tells the proof nothing.
METAL_PART_LIB := $(PART_ECO_VIEWS)/$(PART)_slow.lib
metal_named = $(PYTHON) scripts/metal_names.py --spares $(2) --netlist $(1) --reference $(METAL_NETLIST) --out $(3)

$(METAL_EDIT_PROOF)/seconds:
	@rm -rf $(METAL_EDIT_PROOF) && mkdir -p $(METAL_EDIT_PROOF)
	@$(call metal_named,$(METAL_BUILD)/edit/edit.v,$(METAL_BUILD)/edit/used_spares.txt,$(METAL_EDIT_PROOF)/edit.v)
	$(call final_proof,$(METAL) metal edit equivalence,$(METAL_EDIT_PROOF)/proof,\
	  $(call top_rtl_equivalence_tree,$(METAL_EDIT_PROOF)/edit.v,$(METAL_STAGES)/stages,$(METAL_EDIT_PROOF)/proof,\
	  $(METAL_PART_LIB),$(METAL_TOP_RTL)))
	@cp $(METAL_EDIT_PROOF)/proof/seconds $@
$(eval $(call stage_inputs,$(METAL_EDIT_PROOF)/seconds,$(METAL_BUILD)/edit/edit.v $(METAL_BUILD)/edit/used_spares.txt \
  scripts/metal_names.py $(METAL_NETLIST) $(METAL_STAGES)/stages/hints.lec $(METAL_PART_LIB) $(EQUIVALENCE_TOP_FILES),$(METAL_EDIT_PROOF).inputs))

# ROUTE
# A session from the edited DEF holds every other net as fixed special wiring
# and routes the changed nets on the change's layers, without repair.
$(METAL_ROUTE):
	$(call layout_stage,METAL,route,flow/metal/route.tcl)
	@if grep -q 'violation type' $(METAL_BUILD)/route/drc.rpt; then \
	  echo "metal route: $$(grep -c 'violation type' $(METAL_BUILD)/route/drc.rpt) router violations left, see $(METAL_BUILD)/route/drc.rpt"; \
	  rm -f $@; exit 1; fi
$(eval $(call stage_inputs,$(METAL_ROUTE),flow/metal/route.tcl flow/eco/procs.tcl flow/top/backend.tcl $(METAL_STAGE) $(METAL_EDIT) \
  $(METAL_BUILD)/edit/changed_nets.txt $(METAL_EDIT_PROOF)/seconds $(PART_ECO_VIEWS)/$(PART).lef))

# FINAL
# The routed top's DEF with the changed nets' wiring put in, less the M2
# keep-outs that the edit removed over the used spares: every other line
# stays as it was.
$(METAL_FINAL_DEF):
	@mkdir -p $(@D)
	$(PYTHON) scripts/def_splice.py --start $(TOP_ECO_FINAL_DEF) --routed $(METAL_ROUTE) \
	  --nets $(METAL_BUILD)/edit/changed_nets.txt --blockages $(METAL_EDIT) --out $@
$(eval $(call stage_inputs,$(METAL_FINAL_DEF),scripts/def_splice.py $(TOP_ECO_FINAL_DEF) $(METAL_ROUTE) \
  $(METAL_EDIT) $(METAL_BUILD)/edit/changed_nets.txt))

$(METAL_FINAL):
	$(call layout_stage,METAL,final,flow/metal/final.tcl)
$(eval $(call stage_inputs,$(METAL_FINAL),flow/metal/final.tcl $(BACK_END_COMMON) flow/top/settings.tcl flow/top/backend.tcl \
  $(METAL_FINAL_DEF) $(PART_ECO_VIEW_LIBS) $(PART_ECO_VIEWS)/$(PART).lef $(TOP_SDC) $(TOP_BUDGET_SDC)))

$(METAL_FINAL_NETLIST) $(METAL_BUILD)/final/$(TOP).spef $(METAL_BUILD)/final/$(TOP).sdc: $(METAL_FINAL)
	@test -s $@

$(METAL_GDS):
	$(call merge_gds,METAL,$(METAL_FINAL_DEF),$@,$(PART_ECO_VIEWS)/$(PART).lef:$(PART_ECO_GDS))
$(eval $(call stage_inputs,$(METAL_GDS),$(STAGE_SCRIPTS)/gds.py $(METAL_FINAL_DEF) $(METAL_FINAL) \
  $(PART_ECO_VIEWS)/$(PART).lef $(PART_ECO_GDS)))

# SIGN-OFF
# The partition's run is that of the variable-length change, which the top's
# levels check reads.
metal-signoff: $(METAL_GDS) $(METAL_FINAL_NETLIST)
	signoff run signoff/attn_engine-metal.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF)

# PROOF OF THE FINAL NETLIST
# The routed metal engine against the patched RTL, its used flops named after
# their registers in a copy, and the bad case of mk/proofs.mk on that copy.
.PHONY: metal-equivalence-final metal-equivalence-final-case
METAL_FINAL_PROOF := $(METAL_BUILD)/rtl_equivalence_final
METAL_PROOF_CASES := $(METAL_BUILD)/cases
METAL_FINAL_NAMED := $(METAL_BUILD)/final/named/$(TOP).v

metal-equivalence-final: $(METAL_FINAL_PROOF)/seconds

$(METAL_FINAL_NAMED): $(METAL_FINAL_NETLIST) $(METAL_USED_SPARES) scripts/metal_names.py $(METAL_NETLIST)
	@mkdir -p $(@D)
	@$(call metal_named,$(METAL_FINAL_NETLIST),$(METAL_USED_SPARES),$@)

$(METAL_FINAL_PROOF)/seconds:
	$(call final_proof,$(METAL) metal final equivalence,$(METAL_FINAL_PROOF),\
	  $(call top_rtl_equivalence_tree,$(METAL_FINAL_NAMED),$(METAL_STAGES)/stages,$(METAL_FINAL_PROOF),\
	  $(METAL_PART_LIB),$(METAL_TOP_RTL)))
$(eval $(call stage_inputs,$(METAL_FINAL_PROOF)/seconds,$(METAL_APPLIED) $(EQUIVALENCE_TOP_FILES) $(METAL_FINAL_NAMED) \
  $(METAL_PART_LIB) $(METAL_STAGES)/stages/hints.lec,$(METAL_FINAL_PROOF).inputs))

metal-equivalence-final-case: $(METAL_FINAL_PROOF)/seconds tests/cases/equivalence_cone_cell_changed.py
	$(call proof_case,final_cone_cell_changed,$(METAL_PROOF_CASES),$(METAL_FINAL_NAMED),$(TOP_CASE_REGISTER),\
	  $(call top_rtl_equivalence_tree,$(METAL_PROOF_CASES)/final_cone_cell_changed.v,$(METAL_STAGES)/stages,\
	  $(METAL_PROOF_CASES)/final_cone_cell_changed,$(METAL_PART_LIB),$(METAL_TOP_RTL)))

# PICTURE
# The top with its islands, the used spares and the changed nets' wires, in
# the project's own PNG writer (runs/metal_01.png is this picture).
.PHONY: metal-picture
METAL_PICTURE := $(METAL_BUILD)/report/metal.png

metal-picture: $(METAL_FINAL_DEF)
	@mkdir -p $(dir $(METAL_PICTURE))
	$(PYTHON) scripts/draw_spares.py --def $(METAL_FINAL_DEF) $(foreach lef,$(CHECK_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(CHECK_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PART_ECO_VIEWS)/$(PART).lef,--lef $(lef)) --used $(METAL_USED_SPARES) \
	  --nets $(METAL_BUILD)/edit/changed_nets.txt --scale 2 --out $(METAL_PICTURE)
