# PARTITION FLOW

PART := attn_part
PART_BUILD := $(abspath $(BUILD))/$(PART)
PART_LANES ?= 4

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
  part-place part-report part-image part-check part-check-cases part-scan-equivalence part-early

part-synth: $(PART_NETLIST)
part-floorplan: $(PART_FLOORPLAN)
part-pdn: $(PART_PDN)
part-scan-swap: $(PART_SCAN_SWAP)
part-place-global: $(PART_PLACE_GLOBAL)
part-scan-stitch: $(PART_SCAN_STITCH)
part-place: $(PART_PLACE) $(PART_REPORT) $(PART_SHIFT_REPORT)
part-report: $(PART_REPORT) $(PART_SHIFT_REPORT)
part-image: $(PART_IMAGE)

$(PART_NETLIST): $(PART_RTL) $(PART_SDC) flow/common/asap7.tcl $(TOOL_FILES)
	@mkdir -p $(PART_BUILD)/synth
	@start=$$(date +%s.%N); \
	if FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(PART) SYNTH_OUT=$(PART_BUILD)/synth \
	  SYNTH_REPORTS=$(PART_BUILD)/synth/reports SYNTH_PARAMETERS="LANES=$(PART_LANES)" \
	  SYNTH_SDC=$(abspath $(PART_SDC)) SYNTH_RTL="$(abspath $(PART_RTL))" \
	  $(call synthesize,$(PART_BUILD)/synth/synth.log); then \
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
