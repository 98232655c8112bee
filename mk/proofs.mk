# PROOFS OF THE FINAL NETLISTS
# The routed and filled netlist of each level against its RTL, with scan_en
# at 0 and scan_out left out, guided by the stages of the synthesis that the
# level's flow started from.

.PHONY: part-equivalence-final part-equivalence-final-case eco-part-equivalence-final \
  eco-part-equivalence-final-case top-equivalence-final top-equivalence-final-case \
  eco-top-equivalence-final eco-top-equivalence-final-case

PART_FINAL_PROOF := $(PART_BUILD)/rtl_equivalence_final
PART_ECO_STAGES := $(PART_ECO_BUILD)/synth_stages
PART_ECO_FINAL_PROOF := $(PART_ECO_BUILD)/rtl_equivalence_final
PART_ECO_CASES := $(PART_ECO_BUILD)/cases
TOP_STAGES := $(TOP_BUILD)/synth_stages
TOP_FINAL_NETLIST := $(TOP_BUILD)/final/$(TOP).v
TOP_FINAL_PROOF := $(TOP_BUILD)/rtl_equivalence_final
TOP_CASES := $(TOP_BUILD)/cases
TOP_ECO_FINAL_NETLIST := $(TOP_ECO_BUILD)/final/$(TOP).v
TOP_ECO_FINAL_PROOF := $(TOP_ECO_BUILD)/rtl_equivalence_final
TOP_ECO_CASES := $(TOP_ECO_BUILD)/cases

# The bad cases change a cell in the logic of a register that sign-off's own
# RTL check leaves to random cycles.
PART_CASE_REGISTER := u_merge.g_lane[0].u_scale.high_q[12]
TOP_CASE_REGISTER := u_qconv.g_element[5].u_cvt.code[0]

# $(call final_proof,LABEL,FOLDER,COMMAND) runs one proof, which passes on
# exit 0 alone, and prints its time and verdict.
define final_proof
	$(call timed,$(1),$(2).txt,$(2)/seconds,$(3))
	@echo "$(1): $$($(call equivalence_verdict,$(2)))"
endef

# $(call proof_case,NAME,FOLDER,NETLIST,REGISTER,COMMAND) changes one cell in
# the logic of REGISTER, and COMMAND must then find NETLIST's copy unequal
# (exit 1), not merely leave it unproved.
define proof_case
	@mkdir -p $(2)
	@$(PYTHON) tests/cases/equivalence_cone_cell_changed.py $(3) $(2)/$(1).v '$(4)'
	@$(5); \
	status=$$?; \
	if [ $$status != 1 ]; then \
	  echo "$(1): exit $$status where 1 was expected"; tail -5 $(2)/$(1).txt; exit 1; \
	fi
	@echo "$(1): failed as expected, $$($(call equivalence_verdict,$(2)/$(1)))"
endef

# PARTITION
part-equivalence-final: $(PART_FINAL_PROOF)/seconds

$(PART_FINAL_PROOF)/seconds:
	$(call final_proof,$(PART) final equivalence,$(PART_FINAL_PROOF),\
	  $(call rtl_equivalence,$(PART_ECO_LAYOUT_NETLIST),$(PART_STAGES)/stages,$(PART_FINAL_PROOF)))
$(eval $(call stage_inputs,$(PART_FINAL_PROOF)/seconds,$(PART_RTL) $(EQUIVALENCE_FILES) $(PART_ECO_LAYOUT_NETLIST) \
  $(PART_STAGES)/stages/hints.lec,$(PART_FINAL_PROOF).inputs))

part-equivalence-final-case: $(PART_FINAL_PROOF)/seconds tests/cases/equivalence_cone_cell_changed.py
	$(call proof_case,final_cone_cell_changed,$(PART_CASES),$(PART_ECO_LAYOUT_NETLIST),$(PART_CASE_REGISTER),\
	  $(call rtl_equivalence,$(PART_CASES)/final_cone_cell_changed.v,$(PART_STAGES)/stages,$(PART_CASES)/final_cone_cell_changed))

# ECO'D PARTITION
# Its stages come from the synthesis of the patched RTL, which must give the
# ECO's netlist byte for byte.
ECO_RTL_FILES = $$(ls $(ECO_RTL)/part/*.sv $(ECO_RTL)/common/*.sv | tr '\n' ' ')

$(PART_ECO_STAGES)/stages/hints.lec:
	@rm -rf $(PART_ECO_STAGES) && mkdir -p $(PART_ECO_STAGES)
	$(call timed,$(PART_ECO) eco synth stages,$(PART_ECO_STAGES)/synth.log,$(PART_ECO_STAGES)/seconds,\
	  $(call part_synth_env,$(PART_ECO_STAGES)/synth) SYNTH_RTL="$(ECO_RTL_FILES)" \
	  $(call synthesize_stages,$(PART_ECO_STAGES)/stages,$(PART_ECO_STAGES)/synth.log))
	@cmp -s $(PART_ECO_STAGES)/synth/$(PART).v $(ECO_NETLIST) || { echo "the stage run gave another netlist than $(ECO_NETLIST)"; exit 1; }
	@test -s $@
$(eval $(call stage_inputs,$(PART_ECO_STAGES)/stages/hints.lec,$(ECO_APPLIED) $(PART_SYNTH_INPUTS) $(EQUIVALENCE_FILES) \
  $(ECO_NETLIST),$(PART_ECO_STAGES).inputs))

eco-part-equivalence-final: $(PART_ECO_FINAL_PROOF)/seconds

$(PART_ECO_FINAL_PROOF)/seconds:
	$(call final_proof,$(PART_ECO) eco final equivalence,$(PART_ECO_FINAL_PROOF),\
	  $(call rtl_equivalence_tree,$(PART_ECO_FINAL_NETLIST),$(PART_ECO_STAGES)/stages,$(PART_ECO_FINAL_PROOF),$(ECO_RTL_FILES)))
$(eval $(call stage_inputs,$(PART_ECO_FINAL_PROOF)/seconds,$(ECO_APPLIED) $(EQUIVALENCE_FILES) $(PART_ECO_FINAL_NETLIST) \
  $(PART_ECO_STAGES)/stages/hints.lec,$(PART_ECO_FINAL_PROOF).inputs))

eco-part-equivalence-final-case: $(PART_ECO_FINAL_PROOF)/seconds tests/cases/equivalence_cone_cell_changed.py
	$(call proof_case,final_cone_cell_changed,$(PART_ECO_CASES),$(PART_ECO_FINAL_NETLIST),$(PART_CASE_REGISTER),\
	  $(call rtl_equivalence_tree,$(PART_ECO_CASES)/final_cone_cell_changed.v,$(PART_ECO_STAGES)/stages,\
	  $(PART_ECO_CASES)/final_cone_cell_changed,$(ECO_RTL_FILES)))

# TOP
# The top's stages come from its synthesis with the partition view that the
# flow's synthesis read, and must give its netlist byte for byte.
$(TOP_FINAL_NETLIST): $(TOP_FINAL)
	@test -s $@

$(TOP_STAGES)/stages/hints.lec:
	@rm -rf $(TOP_STAGES) && mkdir -p $(TOP_STAGES)
	$(call timed,$(TOP) synth stages,$(TOP_STAGES)/synth.log,$(TOP_STAGES)/seconds,\
	  FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_STAGES)/synth \
	  SYNTH_REPORTS=$(TOP_STAGES)/synth/reports SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_RTL="$(abspath $(TOP_RTL))" \
	  SYNTH_BLOCK_LIBS=$(TOP_VIEWS)/attn_part_slow.lib SYNTH_BLOCK_LEFS=$(TOP_PART_LEF) \
	  $(call synthesize_top_stages,$(TOP_STAGES)/stages,$(TOP_STAGES)/synth.log))
	@cmp -s $(TOP_STAGES)/synth/$(TOP).v $(TOP_NETLIST) || { echo "the stage run gave another netlist than $(TOP_NETLIST)"; exit 1; }
	@test -s $@
$(eval $(call stage_inputs,$(TOP_STAGES)/stages/hints.lec,$(TOP_RTL) $(TOP_SDC) flow/common/asap7.tcl $(SYNTH_TOOL_FILES) \
  $(EQUIVALENCE_TOP_FILES) $(TOP_STAGES_SCRIPT) $(TOP_PART_LEF) $(TOP_VIEWS)/attn_part_slow.lib $(TOP_NETLIST),$(TOP_STAGES).inputs))

top-equivalence-final: $(TOP_FINAL_PROOF)/seconds

$(TOP_FINAL_PROOF)/seconds:
	$(call final_proof,$(TOP) final equivalence,$(TOP_FINAL_PROOF),\
	  $(call top_rtl_equivalence,$(TOP_FINAL_NETLIST),$(TOP_STAGES)/stages,$(TOP_FINAL_PROOF),$(TOP_VIEWS)/attn_part_slow.lib))
$(eval $(call stage_inputs,$(TOP_FINAL_PROOF)/seconds,$(TOP_RTL) $(EQUIVALENCE_TOP_FILES) $(TOP_FINAL_NETLIST) \
  $(TOP_VIEWS)/attn_part_slow.lib $(TOP_STAGES)/stages/hints.lec,$(TOP_FINAL_PROOF).inputs))

top-equivalence-final-case: $(TOP_FINAL_PROOF)/seconds tests/cases/equivalence_cone_cell_changed.py
	$(call proof_case,final_cone_cell_changed,$(TOP_CASES),$(TOP_FINAL_NETLIST),$(TOP_CASE_REGISTER),\
	  $(call top_rtl_equivalence,$(TOP_CASES)/final_cone_cell_changed.v,$(TOP_STAGES)/stages,\
	  $(TOP_CASES)/final_cone_cell_changed,$(TOP_VIEWS)/attn_part_slow.lib))

# ECO'D TOP
# The top's netlist and RTL are those of the first release, so its stages
# serve, and the partitions are boxes by the ECO'd view.
eco-top-equivalence-final: $(TOP_ECO_FINAL_PROOF)/seconds

$(TOP_ECO_FINAL_PROOF)/seconds:
	$(call final_proof,$(TOP_ECO) eco final equivalence,$(TOP_ECO_FINAL_PROOF),\
	  $(call top_rtl_equivalence,$(TOP_ECO_FINAL_NETLIST),$(TOP_STAGES)/stages,$(TOP_ECO_FINAL_PROOF),$(PART_ECO_VIEWS)/$(PART)_slow.lib))
$(eval $(call stage_inputs,$(TOP_ECO_FINAL_PROOF)/seconds,$(TOP_RTL) $(EQUIVALENCE_TOP_FILES) $(TOP_ECO_FINAL_NETLIST) \
  $(PART_ECO_VIEWS)/$(PART)_slow.lib $(TOP_STAGES)/stages/hints.lec,$(TOP_ECO_FINAL_PROOF).inputs))

eco-top-equivalence-final-case: $(TOP_ECO_FINAL_PROOF)/seconds tests/cases/equivalence_cone_cell_changed.py
	$(call proof_case,final_cone_cell_changed,$(TOP_ECO_CASES),$(TOP_ECO_FINAL_NETLIST),$(TOP_CASE_REGISTER),\
	  $(call top_rtl_equivalence,$(TOP_ECO_CASES)/final_cone_cell_changed.v,$(TOP_STAGES)/stages,\
	  $(TOP_ECO_CASES)/final_cone_cell_changed,$(PART_ECO_VIEWS)/$(PART)_slow.lib))
