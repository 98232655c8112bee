# PARTITION FLOW

PART := attn_part
PART_BUILD := $(abspath $(BUILD))/$(PART)

PART_RTL := $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/common/*.sv))
PART_SDC := constraints/attn_part.sdc
PART_SHIFT_SDC := constraints/attn_part_shift.sdc
PART_COMMON := flow/common/asap7.tcl flow/common/libs.tcl flow/common/hooks.tcl flow/part/settings.tcl $(TOOL_FILES)

PART_NETLIST := $(PART_BUILD)/synth/$(PART).v
PART_FLOORPLAN := $(PART_BUILD)/floorplan/floorplan.odb
PART_PDN := $(PART_BUILD)/pdn/pdn.odb
PART_SCAN_SWAP := $(PART_BUILD)/scan_swap/scan_swap.odb
PART_PLACE_GLOBAL := $(PART_BUILD)/place_global/place_global.odb
PART_SCAN_STITCH := $(PART_BUILD)/scan_stitch/scan_stitch.odb
PART_PLACE := $(PART_BUILD)/place_detail/place.odb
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

part_env = FLOW_DIR=$(abspath flow) BUILD_DIR=$(PART_BUILD) NETLIST=$(PART_NETLIST) TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) \
  SDC_FILE=$(abspath $(PART_SDC)) SHIFT_SDC_FILE=$(abspath $(PART_SHIFT_SDC))

# Runs one stage and keeps its wall time beside its log.
define part_stage
	@mkdir -p $(PART_BUILD)/$(1)
	@start=$$(date +%s.%N); \
	if $(part_env) $(call layout,flow/part/$(1).tcl,$(PART_BUILD)/$(1)/$(1).log); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(PART_BUILD)/$(1)/seconds; \
	  echo "$(1): $$(cat $(PART_BUILD)/$(1)/seconds) s"; \
	else \
	  echo "$(1) failed, see $(PART_BUILD)/$(1)/$(1).log"; tail -20 $(PART_BUILD)/$(1)/$(1).log; exit 1; \
	fi
endef

.PHONY: part-synth part-floorplan part-pdn part-scan-swap part-place-global part-scan-stitch \
  part-place part-report part-image part-check part-check-cases part-scan-equivalence part-early \
  part-gate part-gate-cases part-equivalence part-equivalence-case part-check-global part-early-global part-ci

part-synth: $(PART_NETLIST)
part-floorplan: $(PART_FLOORPLAN)
part-pdn: $(PART_PDN)
part-scan-swap: $(PART_SCAN_SWAP)
part-place-global: $(PART_PLACE_GLOBAL)
part-scan-stitch: $(PART_SCAN_STITCH)
part-place: $(PART_PLACE) $(PART_REPORT) $(PART_SHIFT_REPORT)
part-report: $(PART_REPORT) $(PART_SHIFT_REPORT)
part-image: $(PART_IMAGE)

# $(call part_synth_env,FOLDER) sets the synthesis of the partition into FOLDER.
part_synth_env = FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(PART) SYNTH_OUT=$(1) \
  SYNTH_REPORTS=$(1)/reports SYNTH_PARAMETERS="" \
  SYNTH_SDC=$(abspath $(PART_SDC)) SYNTH_RTL="$(abspath $(PART_RTL))"

$(PART_NETLIST): $(PART_RTL) $(PART_SDC) flow/common/asap7.tcl $(TOOL_FILES)
	@mkdir -p $(PART_BUILD)/synth
	@start=$$(date +%s.%N); \
	if $(call part_synth_env,$(PART_BUILD)/synth) $(call synthesize,$(PART_BUILD)/synth/synth.log); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(PART_BUILD)/synth/seconds; \
	  echo "synth: $$(cat $(PART_BUILD)/synth/seconds) s"; \
	else \
	  echo "synth failed, see $(PART_BUILD)/synth/synth.log"; tail -20 $(PART_BUILD)/synth/synth.log; exit 1; \
	fi

$(PART_FLOORPLAN): flow/part/floorplan.tcl $(PART_NETLIST) $(PART_SDC) $(PART_COMMON)
	$(call part_stage,floorplan)

$(PART_PDN): flow/part/pdn.tcl $(PART_FLOORPLAN) $(PART_COMMON)
	$(call part_stage,pdn)

$(PART_SCAN_SWAP): flow/part/scan_swap.tcl $(PART_PDN) $(PART_COMMON)
	$(call part_stage,scan_swap)

$(PART_PLACE_GLOBAL): flow/part/place_global.tcl $(PART_SCAN_SWAP) $(PART_SDC) $(PART_COMMON)
	$(call part_stage,place_global)

$(PART_SCAN_STITCH): flow/part/scan_stitch.tcl $(PART_PLACE_GLOBAL) $(PART_COMMON)
	$(call part_stage,scan_stitch)

$(PART_PLACE): flow/part/place_detail.tcl $(PART_SCAN_STITCH) $(PART_SDC) $(PART_COMMON)
	$(call part_stage,place_detail)

$(PART_REPORT): flow/part/report.tcl $(PART_PLACE) $(PART_SDC) $(PART_COMMON) $(TOOL_HOOK_FILES)
	$(call part_stage,report)

$(PART_SHIFT_REPORT): flow/part/report_shift.tcl $(PART_PLACE) $(PART_SHIFT_SDC) $(PART_COMMON)
	$(call part_stage,report_shift)

# The picture comes from the DEF through OpenROAD's own viewer.
$(PART_IMAGE): flow/part/image.tcl $(PART_PLACE)
	@mkdir -p $(PART_BUILD)/report
	FLOW_DIR=$(abspath flow) IMAGE_DEF=$(PART_BUILD)/place_detail/place.def IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit flow/part/image.tcl \
	  > $(PART_BUILD)/report/image.log 2>&1
	@test -s $@

# FLOORPLAN AND SCAN CHECK
part_check = $(PYTHON) scripts/check_floorplan.py --settings flow/part/settings.tcl \
  --floorplan-def $(PART_BUILD)/floorplan/floorplan.def

part-check: $(PART_PLACE)
	$(part_check) --def $(PART_BUILD)/place_detail/place.def

# The scan-stitched global placement, where CI stops.
part-check-global: $(PART_GATE)
	$(part_check) --def $(PART_GATE) --unlegalized

# The bad case must fail, and for its own reason.
part-check-cases: $(PART_PLACE)
	@mkdir -p $(PART_BUILD)/cases
	$(PYTHON) tests/cases/check_floorplan_pin_moved.py $(PART_BUILD)/place_detail/place.def \
	  $(PART_BUILD)/cases/pin_moved.def
	@if $(part_check) --def $(PART_BUILD)/cases/pin_moved.def > $(PART_BUILD)/cases/pin_moved.txt 2>&1; then \
	  echo "the checker passed a DEF with a pin off the spine edge"; exit 1; \
	fi
	@grep -q "pin clk" $(PART_BUILD)/cases/pin_moved.txt || { cat $(PART_BUILD)/cases/pin_moved.txt; exit 1; }
	@echo "pin_moved: failed as expected"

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
# Constraints, macros and supplies of the scan-stitched global placement.
# It writes the DEF and netlist that the later CI steps read.
part-gate: $(PART_GATE)

$(PART_GATE): flow/part/gate.tcl $(PART_SCAN_STITCH) $(PART_SDC) $(PART_COMMON)
	$(call part_stage,gate)

# $(call gate_case,NAME,CHECK,DATABASE,SDC) runs the gate on a bad input in
# $(PART_CASES)/NAME, which must fail on CHECK and on nothing else.
define gate_case
	@if $(part_env) GATE_DB=$(3) GATE_DIR=$(PART_CASES)/$(1) SDC_FILE=$(abspath $(4)) \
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
	$(call gate_case,gate_sdc_missing_port,constraints,$(PART_SCAN_STITCH),$(PART_CASES)/gate_sdc_missing_port/case.sdc)
	@$(PYTHON) tests/cases/gate_sdc_open_input.py $(PART_SDC) $(PART_CASES)/gate_sdc_open_input/case.sdc
	$(call gate_case,gate_sdc_open_input,timing,$(PART_SCAN_STITCH),$(PART_CASES)/gate_sdc_open_input/case.sdc)
	@CASE_IN=$(PART_SCAN_STITCH) CASE_OUT=$(PART_CASES)/gate_macro_off_grid/case.odb \
	  $(call layout,tests/cases/gate_macro_off_grid.tcl,$(PART_CASES)/gate_macro_off_grid/case.log)
	$(call gate_case,gate_macro_off_grid,macros,$(PART_CASES)/gate_macro_off_grid/case.odb,$(PART_SDC))
	@CASE_IN=$(PART_SCAN_STITCH) CASE_OUT=$(PART_CASES)/gate_supply_open/case.odb \
	  $(call layout,tests/cases/gate_supply_open.tcl,$(PART_CASES)/gate_supply_open/case.log)
	$(call gate_case,gate_supply_open,supply,$(PART_CASES)/gate_supply_open/case.odb,$(PART_SDC))

# RTL EQUIVALENCE
# The stage run must give the flow's netlist byte for byte, or its stages
# would guide the proof of another netlist.
$(PART_STAGES)/stages/hints.lec: $(PART_NETLIST) $(PART_RTL) $(PART_SDC) flow/common/asap7.tcl $(TOOL_FILES) $(EQUIVALENCE_FILES)
	@rm -rf $(PART_STAGES) && mkdir -p $(PART_STAGES)
	@start=$$(date +%s.%N); \
	if ! $(call part_synth_env,$(PART_STAGES)/synth) $(call synthesize_stages,$(PART_STAGES)/stages,$(PART_STAGES)/synth.log); then \
	  echo "synthesis with stages failed, see $(PART_STAGES)/synth.log"; tail -20 $(PART_STAGES)/synth.log; exit 1; \
	fi; \
	echo "synth stages: $$(awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\", end - start }") s"
	@cmp -s $(PART_STAGES)/synth/$(PART).v $(PART_NETLIST) || { echo "the stage run gave another netlist than $(PART_NETLIST)"; exit 1; }
	@test -s $@

part-equivalence: $(PART_RTL_EQUIVALENCE)/seconds

$(PART_RTL_EQUIVALENCE)/seconds: $(PART_GATE) $(PART_STAGES)/stages/hints.lec $(PART_RTL) $(EQUIVALENCE_FILES)
	@start=$$(date +%s.%N); \
	if $(call rtl_equivalence,$(PART_GATE_NETLIST),$(PART_STAGES)/stages,$(PART_RTL_EQUIVALENCE)); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $@; \
	  echo "rtl equivalence: $$(cat $@) s, $$($(call equivalence_verdict,$(PART_RTL_EQUIVALENCE)))"; \
	else \
	  echo "rtl equivalence failed, see $(PART_RTL_EQUIVALENCE).txt"; tail -5 $(PART_RTL_EQUIVALENCE).txt; exit 1; \
	fi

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
PART_CI_STEPS := synth floorplan pdn scan-swap place-global scan-stitch gate equivalence check-global early-global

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
