# PARTITION FLOW

PART := attn_part
PART_BUILD := $(abspath $(BUILD))/$(PART)

PART_RTL := $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/common/*.sv))
PART_SDC := constraints/attn_part.sdc
PART_SHIFT_SDC := constraints/attn_part_shift.sdc

PART_NETLIST := $(PART_BUILD)/synth/$(PART).v
PART_FLOORPLAN := $(PART_BUILD)/floorplan/floorplan.odb
PART_PDN := $(PART_BUILD)/pdn/pdn.odb
PART_SCAN_SWAP := $(PART_BUILD)/scan_swap/scan_swap.odb
PART_PLACE_GLOBAL := $(PART_BUILD)/place_global/place_global.odb
PART_SCAN_STITCH := $(PART_BUILD)/scan_stitch/scan_stitch.odb
PART_SPARES := $(PART_BUILD)/spares/spares.odb
PART_PLACE := $(PART_BUILD)/place_detail/place.odb
PART_PLACE_DEF := $(PART_BUILD)/place_detail/place.def
PART_PLACE_NETLIST := $(PART_BUILD)/place_detail/place.v
PART_REPORT := $(PART_BUILD)/report/timing.txt
PART_SHIFT_REPORT := $(PART_BUILD)/report_shift/timing.txt
PART_IMAGE := $(PART_BUILD)/report/place.png
PART_GATE := $(PART_BUILD)/gate/$(PART).def
PART_GATE_NETLIST := $(PART_BUILD)/gate/$(PART).v
PART_STAGES := $(PART_BUILD)/synth_stages
PART_RTL_EQUIVALENCE := $(PART_BUILD)/rtl_equivalence
PART_CASES := $(PART_BUILD)/cases

include tools/equivalence.mk

# STAGES
PART_ENV = FLOW_DIR=$(abspath flow) FLOW_LEVEL=part BUILD_DIR=$(PART_BUILD) NETLIST=$(PART_NETLIST) \
  TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) SDC_FILE=$(abspath $(PART_SDC)) SHIFT_SDC_FILE=$(abspath $(PART_SHIFT_SDC))

# The floorplan, power grid and gate scripts of the partition read the kit
# and the settings alone, and the shared stages their own common files too.
PART_OWN := flow/common/asap7.tcl flow/common/libs.tcl flow/part/settings.tcl $(LAYOUT_TOOL_FILES)
PART_FRONT_END := $(FRONT_END_COMMON) flow/part/settings.tcl

.PHONY: part-synth part-floorplan part-pdn part-scan-swap part-place-global part-scan-stitch part-spares \
  part-place part-report part-image part-check part-check-cases part-scan-equivalence part-early \
  part-gate part-gate-cases part-equivalence part-equivalence-case part-check-global part-early-global part-ci

part-synth: $(PART_NETLIST)
part-floorplan: $(PART_FLOORPLAN)
part-pdn: $(PART_PDN)
part-scan-swap: $(PART_SCAN_SWAP)
part-place-global: $(PART_PLACE_GLOBAL)
part-scan-stitch: $(PART_SCAN_STITCH)
part-spares: $(PART_SPARES)
part-place: $(PART_PLACE) $(PART_REPORT) $(PART_SHIFT_REPORT)
part-report: $(PART_REPORT) $(PART_SHIFT_REPORT)
part-image: $(PART_IMAGE)

# $(call part_synth_env,FOLDER) sets the synthesis of the partition into FOLDER.
part_synth_env = FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(PART) SYNTH_OUT=$(1) \
  SYNTH_REPORTS=$(1)/reports SYNTH_PARAMETERS="" \
  SYNTH_SDC=$(abspath $(PART_SDC)) SYNTH_RTL="$(abspath $(PART_RTL))"
PART_SYNTH_INPUTS := $(PART_RTL) $(PART_SDC) flow/common/asap7.tcl $(SYNTH_TOOL_FILES)

$(PART_NETLIST):
	$(call timed,$(PART) synth,$(PART_BUILD)/synth/synth.log,$(PART_BUILD)/synth/seconds,\
	  $(call part_synth_env,$(PART_BUILD)/synth) $(call synthesize,$(PART_BUILD)/synth/synth.log))
$(eval $(call stage_inputs,$(PART_NETLIST),$(PART_SYNTH_INPUTS)))

$(PART_FLOORPLAN):
	$(call layout_stage,PART,floorplan,flow/part/floorplan.tcl)
$(eval $(call stage_inputs,$(PART_FLOORPLAN),flow/part/floorplan.tcl $(PART_OWN) $(PART_NETLIST) $(PART_SDC)))

$(PART_PDN):
	$(call layout_stage,PART,pdn,flow/part/pdn.tcl)
$(eval $(call stage_inputs,$(PART_PDN),flow/part/pdn.tcl $(PART_OWN) $(PART_FLOORPLAN)))

$(PART_SCAN_SWAP):
	$(call layout_stage,PART,scan_swap,$(STAGE_SCRIPTS)/scan_swap.tcl)
$(eval $(call stage_inputs,$(PART_SCAN_SWAP),$(STAGE_SCRIPTS)/scan_swap.tcl $(PART_FRONT_END) $(PART_PDN)))

$(PART_PLACE_GLOBAL):
	$(call layout_stage,PART,place_global,$(STAGE_SCRIPTS)/place_global.tcl)
$(eval $(call stage_inputs,$(PART_PLACE_GLOBAL),$(STAGE_SCRIPTS)/place_global.tcl $(PART_FRONT_END) $(PART_SCAN_SWAP) $(PART_SDC)))

$(PART_SCAN_STITCH):
	$(call layout_stage,PART,scan_stitch,$(STAGE_SCRIPTS)/scan_stitch.tcl)
$(eval $(call stage_inputs,$(PART_SCAN_STITCH),$(STAGE_SCRIPTS)/scan_stitch.tcl $(PART_FRONT_END) $(PART_PLACE_GLOBAL) $(PART_SDC)))

$(PART_SPARES):
	$(call layout_stage,PART,spares,$(STAGE_SCRIPTS)/spares.tcl)
$(eval $(call stage_inputs,$(PART_SPARES),$(STAGE_SCRIPTS)/spares.tcl $(PART_FRONT_END) $(PART_SCAN_STITCH)))

$(PART_PLACE):
	$(call layout_stage,PART,place_detail,$(STAGE_SCRIPTS)/place_detail.tcl)
$(eval $(call stage_inputs,$(PART_PLACE),$(STAGE_SCRIPTS)/place_detail.tcl $(PART_FRONT_END) $(PART_SPARES) $(PART_SDC)))

$(PART_PLACE_DEF) $(PART_PLACE_NETLIST): $(PART_PLACE)
	@test -s $@

$(PART_REPORT):
	$(call layout_stage,PART,report,$(STAGE_SCRIPTS)/report.tcl)
$(eval $(call stage_inputs,$(PART_REPORT),$(STAGE_SCRIPTS)/report.tcl $(PART_FRONT_END) $(call stage_hook,report) \
  $(PART_PLACE) $(PART_SDC)))

$(PART_SHIFT_REPORT):
	$(call layout_stage,PART,report_shift,$(STAGE_SCRIPTS)/report_shift.tcl)
$(eval $(call stage_inputs,$(PART_SHIFT_REPORT),$(STAGE_SCRIPTS)/report_shift.tcl $(PART_FRONT_END) $(PART_PLACE) $(PART_SHIFT_SDC)))

$(PART_IMAGE):
	$(call picture,PART,$(PART_PLACE_DEF),$@)
$(eval $(call stage_inputs,$(PART_IMAGE),$(STAGE_SCRIPTS)/image.tcl flow/common/asap7.tcl flow/part/settings.tcl $(PART_PLACE_DEF)))

# FLOORPLAN AND SCAN CHECK
part_check = $(PYTHON) scripts/check_floorplan.py --settings flow/part/settings.tcl \
  --floorplan-def $(PART_BUILD)/floorplan/floorplan.def

part-check: $(PART_PLACE)
	$(part_check) --def $(PART_BUILD)/place_detail/place.def

# The scan-stitched global placement with its spare cells, where CI stops.
part-check-global: $(PART_GATE)
	$(part_check) --def $(PART_GATE) --unlegalized

# Each bad case must fail, and for its own reason.
part-check-cases: $(PART_PLACE)
	@mkdir -p $(PART_BUILD)/cases
	$(PYTHON) tests/cases/check_floorplan_pin_moved.py $(PART_BUILD)/place_detail/place.def \
	  $(PART_BUILD)/cases/pin_moved.def
	@if $(part_check) --def $(PART_BUILD)/cases/pin_moved.def > $(PART_BUILD)/cases/pin_moved.txt 2>&1; then \
	  echo "the checker passed a DEF with a pin off the spine edge"; exit 1; \
	fi
	@grep -q "pin clk" $(PART_BUILD)/cases/pin_moved.txt || { cat $(PART_BUILD)/cases/pin_moved.txt; exit 1; }
	@echo "pin_moved: failed as expected"
	$(PYTHON) tests/cases/check_floorplan_island_removed.py $(PART_BUILD)/place_detail/place.def \
	  $(PART_BUILD)/cases/island_removed.def
	@if $(part_check) --def $(PART_BUILD)/cases/island_removed.def > $(PART_BUILD)/cases/island_removed.txt 2>&1; then \
	  echo "the checker passed a DEF with a spare island taken out"; exit 1; \
	fi
	@grep -q "^FAIL: [0-9]* spare islands" $(PART_BUILD)/cases/island_removed.txt || \
	  { cat $(PART_BUILD)/cases/island_removed.txt; exit 1; }
	@echo "island_removed: failed as expected, $$(grep '^FAIL: [0-9]* spare islands' $(PART_BUILD)/cases/island_removed.txt)"

# The clock tree and repair add cells after placement, so the spare plan is
# checked again on the final layout.
.PHONY: part-spares-final
part-spares-final: $(PART_BUILD)/final/$(PART).def
	$(PYTHON) scripts/check_floorplan.py --settings flow/part/settings.tcl --parts spares --def $<

# SCAN EQUIVALENCE
# The placed netlist, with its chains, against the synthesized one, scan_en at 0.
part-scan-equivalence: $(PART_PLACE)
	@rm -rf $(PART_BUILD)/equivalence && mkdir -p $(PART_BUILD)/equivalence
	@if $(call scan_equivalence,$(PART_NETLIST),$(PART_BUILD)/place_detail/place.v,$(PART_BUILD)/equivalence); then \
	  tail -1 $(PART_BUILD)/equivalence/stdout.txt; \
	else \
	  tail -3 $(PART_BUILD)/equivalence/stdout.txt; exit 1; \
	fi

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, in every mode and corner.
part-early: $(PART_PLACE)
	signoff run signoff/attn_part.toml -j 4 --early $(PART_BUILD)/place_detail/place.def

part-early-global: $(PART_GATE)
	signoff run signoff/attn_part.toml -j 4 --early $(PART_GATE)

# GATE
# Constraints, macros and supplies of the scan-stitched global placement with
# its spare cells.
# It writes the DEF and netlist that the later CI steps read.
part-gate: $(PART_GATE)

$(PART_GATE):
	$(call layout_stage,PART,gate,flow/part/gate.tcl)
$(eval $(call stage_inputs,$(PART_GATE),flow/part/gate.tcl $(PART_OWN) $(PART_SPARES) $(PART_SDC)))

$(PART_GATE_NETLIST): $(PART_GATE)
	@test -s $@

# $(call gate_case,NAME,CHECK,DATABASE,SDC) runs the gate on a bad input in
# $(PART_CASES)/NAME, which must fail on CHECK and on nothing else.
define gate_case
	@if $(PART_ENV) GATE_DB=$(3) GATE_DIR=$(PART_CASES)/$(1) SDC_FILE=$(abspath $(4)) \
	  $(call layout,flow/part/gate.tcl,$(PART_CASES)/$(1)/gate.log); then \
	  echo "$(1): the gate passed a bad input"; exit 1; \
	fi
	@[ "$$(grep -c -E '^[a-z]+ (pass|FAIL) ' $(PART_CASES)/$(1)/gate.txt 2>/dev/null)" = 4 ] || \
	  { echo "$(1): the gate did not finish its four checks"; tail -20 $(PART_CASES)/$(1)/gate.log; exit 1; }
	@if [ "$$(grep -c ' FAIL ' $(PART_CASES)/$(1)/gate.txt)" != 1 ] || ! grep -q "^$(2) FAIL " $(PART_CASES)/$(1)/gate.txt; then \
	  echo "$(1): expected a failure of $(2) alone"; cat $(PART_CASES)/$(1)/gate.txt; exit 1; \
	fi
	@echo "$(1): failed on $(2) as expected, $$(grep -A1 "^$(2) FAIL " $(PART_CASES)/$(1)/gate.txt | tail -1 | sed 's/^ *//')"
endef

part-gate-cases: $(PART_GATE) tests/cases/gate_sdc_missing_port.py tests/cases/gate_sdc_open_input.py \
  tests/cases/gate_macro_off_grid.tcl tests/cases/gate_supply_open.tcl
	@rm -rf $(PART_CASES)/gate_* && mkdir -p $(PART_CASES)/gate_sdc_missing_port $(PART_CASES)/gate_sdc_open_input \
	  $(PART_CASES)/gate_macro_off_grid $(PART_CASES)/gate_supply_open
	@$(PYTHON) tests/cases/gate_sdc_missing_port.py $(PART_SDC) $(PART_CASES)/gate_sdc_missing_port/case.sdc
	$(call gate_case,gate_sdc_missing_port,constraints,$(PART_SPARES),$(PART_CASES)/gate_sdc_missing_port/case.sdc)
	@$(PYTHON) tests/cases/gate_sdc_open_input.py $(PART_SDC) $(PART_CASES)/gate_sdc_open_input/case.sdc
	$(call gate_case,gate_sdc_open_input,timing,$(PART_SPARES),$(PART_CASES)/gate_sdc_open_input/case.sdc)
	@CASE_IN=$(PART_SPARES) CASE_OUT=$(PART_CASES)/gate_macro_off_grid/case.odb \
	  $(call layout,tests/cases/gate_macro_off_grid.tcl,$(PART_CASES)/gate_macro_off_grid/case.log)
	$(call gate_case,gate_macro_off_grid,macros,$(PART_CASES)/gate_macro_off_grid/case.odb,$(PART_SDC))
	@CASE_IN=$(PART_SPARES) CASE_OUT=$(PART_CASES)/gate_supply_open/case.odb \
	  $(call layout,tests/cases/gate_supply_open.tcl,$(PART_CASES)/gate_supply_open/case.log)
	$(call gate_case,gate_supply_open,supply,$(PART_CASES)/gate_supply_open/case.odb,$(PART_SDC))

# RTL EQUIVALENCE
# The stage run must give the flow's netlist byte for byte, or its stages
# would guide the proof of another netlist.
$(PART_STAGES)/stages/hints.lec:
	@rm -rf $(PART_STAGES) && mkdir -p $(PART_STAGES)
	$(call timed,$(PART) synth stages,$(PART_STAGES)/synth.log,$(PART_STAGES)/seconds,\
	  $(call part_synth_env,$(PART_STAGES)/synth) $(call synthesize_stages,$(PART_STAGES)/stages,$(PART_STAGES)/synth.log))
	@cmp -s $(PART_STAGES)/synth/$(PART).v $(PART_NETLIST) || { echo "the stage run gave another netlist than $(PART_NETLIST)"; exit 1; }
	@test -s $@
$(eval $(call stage_inputs,$(PART_STAGES)/stages/hints.lec,$(PART_SYNTH_INPUTS) $(EQUIVALENCE_FILES) $(PART_NETLIST),\
  $(PART_STAGES).inputs))

part-equivalence: $(PART_RTL_EQUIVALENCE)/seconds

$(PART_RTL_EQUIVALENCE)/seconds:
	@start=$$(date +%s.%N); \
	if $(call rtl_equivalence,$(PART_GATE_NETLIST),$(PART_STAGES)/stages,$(PART_RTL_EQUIVALENCE)); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $@; \
	  echo "rtl equivalence: $$(cat $@) s, $$($(call equivalence_verdict,$(PART_RTL_EQUIVALENCE)))"; \
	else \
	  echo "rtl equivalence failed, see $(PART_RTL_EQUIVALENCE).txt"; tail -5 $(PART_RTL_EQUIVALENCE).txt; exit 1; \
	fi
$(eval $(call stage_inputs,$(PART_RTL_EQUIVALENCE)/seconds,$(PART_RTL) $(EQUIVALENCE_FILES) $(PART_GATE) \
  $(PART_GATE_NETLIST) $(PART_STAGES)/stages/hints.lec,$(PART_RTL_EQUIVALENCE).inputs))

# The netlist with one cell of another function must be found unequal
# (exit 1), not merely left unproved.
part-equivalence-case: $(PART_RTL_EQUIVALENCE)/seconds tests/cases/equivalence_cell_changed.py
	@mkdir -p $(PART_CASES)
	@$(PYTHON) tests/cases/equivalence_cell_changed.py $(PART_GATE_NETLIST) $(PART_CASES)/equivalence_cell_changed.v
	@$(call rtl_equivalence,$(PART_CASES)/equivalence_cell_changed.v,$(PART_STAGES)/stages,$(PART_CASES)/equivalence_cell_changed); \
	status=$$?; \
	if [ $$status != 1 ]; then \
	  echo "equivalence_cell_changed: exit $$status where 1 was expected"; tail -5 $(PART_CASES)/equivalence_cell_changed.txt; exit 1; \
	fi
	@echo "equivalence_cell_changed: failed as expected, $$($(call equivalence_verdict,$(PART_CASES)/equivalence_cell_changed))"

# CI
# The flow through global placement and scan stitching, its checks, and one
# line for each step.
PART_CI_STEPS := synth floorplan pdn scan-swap place-global scan-stitch spares gate equivalence check-global early-global

part-ci:
	@passed=0; \
	for step in $(PART_CI_STEPS); do \
	  start=$$(date +%s.%N); \
	  $(MAKE) --no-print-directory part-$$step; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\", end - start }"); \
	  if [ $$status != 0 ]; then \
	    echo "part-ci $$step: FAILED after $$seconds s"; \
	    echo "part-ci: $$passed passed, 1 failed"; exit 1; \
	  fi; \
	  echo "part-ci $$step: passed in $$seconds s"; \
	  passed=$$((passed + 1)); \
	done; \
	echo "part-ci: $$passed passed, 0 failed"
