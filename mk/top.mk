# ENGINE TOP FLOW

include tools/top.mk

TOP := attn_engine
TOP_BUILD := $(abspath $(BUILD))/$(TOP)
TOP_VIEWS := $(TOP_BUILD)/views

TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) rtl/common/attn_sync.sv rtl/common/attn_clkgate.sv
TOP_SDC := constraints/attn_engine.sdc
TOP_SHIFT_SDC := constraints/attn_engine_shift.sdc

# The partitions enter as hardened blocks. Their abstract and timing views come
# from the partition's routed database once there is one, and from its placed
# database until then.
PART_VIEW_SOURCE ?= $(firstword $(wildcard $(PART_BUILD)/route/route.odb $(PART_BUILD)/cts/cts.odb) $(PART_PLACE))
PART_VIEW_SDC ?= $(PART_SDC)

TOP_PART_LEF := $(TOP_VIEWS)/attn_part.lef
TOP_PART_LIBS := $(foreach role,$(VIEW_ROLES),$(TOP_VIEWS)/attn_part_$(role).lib)
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PDN := $(TOP_BUILD)/pdn/pdn.odb
TOP_SCAN_SWAP := $(TOP_BUILD)/scan_swap/scan_swap.odb
TOP_PLACE_GLOBAL := $(TOP_BUILD)/place_global/place_global.odb
TOP_SCAN_STITCH := $(TOP_BUILD)/scan_stitch/scan_stitch.odb
TOP_SPARES := $(TOP_BUILD)/spares/spares.odb
TOP_PLACE := $(TOP_BUILD)/place_detail/place.odb
TOP_PLACE_DEF := $(TOP_BUILD)/place_detail/place.def
TOP_REPORT := $(TOP_BUILD)/report/timing.txt
TOP_SHIFT_REPORT := $(TOP_BUILD)/report_shift/timing.txt
TOP_IMAGE := $(TOP_BUILD)/report/place.png

TOP_ENV = FLOW_DIR=$(abspath flow) FLOW_LEVEL=top BUILD_DIR=$(TOP_BUILD) VIEW_DIR=$(TOP_VIEWS) NETLIST=$(TOP_NETLIST) \
  TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) RTL_FILES="$(abspath $(TOP_RTL))" \
  SDC_FILE=$(abspath $(TOP_SDC)) SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC))

# Every stage before the clock tree reads the partition by its abstract and
# slow view in the top's own view folder.
TOP_FRONT_END := $(FRONT_END_COMMON) flow/top/settings.tcl $(TOP_PART_LEF) $(TOP_VIEWS)/attn_part_slow.lib

.PHONY: top top-views top-synth top-floorplan top-pdn top-scan-swap top-place-global \
  top-scan-stitch top-spares top-place top-report top-image

top: top-views top-place top-image
top-views: $(TOP_PART_LEF) $(TOP_PART_LIBS)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-scan-swap: $(TOP_SCAN_SWAP)
top-place-global: $(TOP_PLACE_GLOBAL)
top-scan-stitch: $(TOP_SCAN_STITCH)
top-spares: $(TOP_SPARES)
top-place: $(TOP_PLACE) $(TOP_REPORT) $(TOP_SHIFT_REPORT)
top-report: $(TOP_REPORT) $(TOP_SHIFT_REPORT)
top-image: $(TOP_IMAGE)

# PARTITION VIEWS
# One session a corner; the abstract comes with the slow one. The source is
# chosen once when make starts, for the order of the rules, and again when
# the views are written and their inputs read, so that a partition routed
# by the same make call is the one that the views take.
define top_view
$(TOP_VIEWS)/attn_part_$(1).lib:
	$$(call layout_stage,TOP,views,$(STAGE_SCRIPTS)/views.tcl,\
	  $$(call view_env,$$(PART_VIEW_SOURCE),$(PART_VIEW_SDC),$(1),$(TOP_VIEWS)),_$(1))
$$(eval $$(call stage_inputs,$(TOP_VIEWS)/attn_part_$(1).lib,$(VIEW_COMMON) $$$$(PART_VIEW_SOURCE) $(PART_VIEW_SDC)))
$(TOP_VIEWS)/attn_part_$(1).lib.inputs: | $(PART_VIEW_SOURCE)
endef
$(foreach role,$(VIEW_ROLES),$(eval $(call top_view,$(role))))

$(TOP_PART_LEF): $(TOP_VIEWS)/attn_part_slow.lib
	@test -s $@

# SYNTHESIS
$(TOP_NETLIST):
	$(call timed,$(TOP) synth,$(TOP_BUILD)/synth/synth.log,$(TOP_BUILD)/synth/seconds,\
	  FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD)/synth \
	  SYNTH_REPORTS=$(TOP_BUILD)/synth/reports SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_RTL="$(abspath $(TOP_RTL))" \
	  SYNTH_BLOCK_LIBS=$(TOP_VIEWS)/attn_part_slow.lib SYNTH_BLOCK_LEFS=$(TOP_PART_LEF) \
	  $(call synthesize_top,$(TOP_BUILD)/synth/synth.log))
$(eval $(call stage_inputs,$(TOP_NETLIST),$(TOP_RTL) $(TOP_SDC) flow/common/asap7.tcl $(SYNTH_TOOL_FILES) $(TOP_TOOL_FILES) \
  $(TOP_PART_LEF) $(TOP_VIEWS)/attn_part_slow.lib))

# LAYOUT
$(TOP_FLOORPLAN):
	$(call layout_stage,TOP,floorplan,flow/top/floorplan.tcl)
$(eval $(call stage_inputs,$(TOP_FLOORPLAN),flow/top/floorplan.tcl flow/top/regions.tcl flow/top/pipeline.tcl \
  flow/top/common.tcl $(TOP_FRONT_END) $(TOP_NETLIST) $(TOP_SDC) $(TOP_RTL)))

$(TOP_PDN):
	$(call layout_stage,TOP,pdn,flow/top/pdn.tcl)
$(eval $(call stage_inputs,$(TOP_PDN),flow/top/pdn.tcl flow/top/feed_points.tcl flow/top/common.tcl $(TOP_FRONT_END) \
  $(TOP_FLOORPLAN)))

$(TOP_SCAN_SWAP):
	$(call layout_stage,TOP,scan_swap,$(STAGE_SCRIPTS)/scan_swap.tcl)
$(eval $(call stage_inputs,$(TOP_SCAN_SWAP),$(STAGE_SCRIPTS)/scan_swap.tcl $(TOP_FRONT_END) $(TOP_PDN)))

$(TOP_PLACE_GLOBAL):
	$(call layout_stage,TOP,place_global,$(STAGE_SCRIPTS)/place_global.tcl)
$(eval $(call stage_inputs,$(TOP_PLACE_GLOBAL),$(STAGE_SCRIPTS)/place_global.tcl flow/top/stages.tcl flow/top/pipeline.tcl \
  $(TOP_FRONT_END) $(TOP_SCAN_SWAP) $(TOP_SDC)))

$(TOP_SCAN_STITCH):
	$(call layout_stage,TOP,scan_stitch,$(STAGE_SCRIPTS)/scan_stitch.tcl)
$(eval $(call stage_inputs,$(TOP_SCAN_STITCH),$(STAGE_SCRIPTS)/scan_stitch.tcl $(TOP_FRONT_END) $(TOP_PLACE_GLOBAL) $(TOP_SDC)))

$(TOP_SPARES):
	$(call layout_stage,TOP,spares,$(STAGE_SCRIPTS)/spares.tcl)
$(eval $(call stage_inputs,$(TOP_SPARES),$(STAGE_SCRIPTS)/spares.tcl $(TOP_FRONT_END) $(TOP_SCAN_STITCH)))

$(TOP_PLACE):
	$(call layout_stage,TOP,place_detail,$(STAGE_SCRIPTS)/place_detail.tcl)
$(eval $(call stage_inputs,$(TOP_PLACE),$(STAGE_SCRIPTS)/place_detail.tcl flow/top/repeaters.tcl $(call stage_hook,top_repeaters) \
  $(TOP_FRONT_END) $(TOP_SPARES) $(TOP_SDC)))

$(TOP_PLACE_DEF): $(TOP_PLACE)
	@test -s $@

$(TOP_REPORT):
	$(call layout_stage,TOP,report,$(STAGE_SCRIPTS)/report.tcl)
$(eval $(call stage_inputs,$(TOP_REPORT),$(STAGE_SCRIPTS)/report.tcl $(TOP_FRONT_END) $(call stage_hook,report) \
  $(TOP_PLACE) $(TOP_SDC)))

$(TOP_SHIFT_REPORT):
	$(call layout_stage,TOP,report_shift,$(STAGE_SCRIPTS)/report_shift.tcl)
$(eval $(call stage_inputs,$(TOP_SHIFT_REPORT),$(STAGE_SCRIPTS)/report_shift.tcl $(TOP_FRONT_END) $(TOP_PLACE) $(TOP_SHIFT_SDC)))

$(TOP_IMAGE):
	$(call picture,TOP,$(TOP_PLACE_DEF),$@)
$(eval $(call stage_inputs,$(TOP_IMAGE),$(STAGE_SCRIPTS)/image.tcl flow/common/asap7.tcl flow/top/settings.tcl \
  $(TOP_PART_LEF) $(TOP_PLACE_DEF)))

# A trial global route of the placed design, for the spine and channel sizes.
.PHONY: top-route-check
top-route-check: $(TOP_PLACE)
	$(call layout_stage,TOP,route_check,flow/top/route_check.tcl)

# EARLY SIGN-OFF
# Constraints and taps of the placed top, in every mode and corner. The views
# of the partition come from this build.
.PHONY: top-early
top-early: $(TOP_PLACE) $(TOP_PART_LEF) $(TOP_PART_LIBS)
	signoff run signoff/attn_engine.toml -j 4 --early $(TOP_BUILD)/place_detail/place.def \
	  --out $(BUILD)/signoff/attn_engine.early

# FEED POINTS
# The sign-off configuration includes the bump feed points that the pdn stage
# writes; this copies them to the committed file after a floorplan change.
.PHONY: top-sources
top-sources: $(TOP_PDN)
	cp $(TOP_BUILD)/pdn/power_sources.toml signoff/attn_engine.sources.toml

# FLOORPLAN CHECK
# The top is held to its spare plan alone, since the partition's floorplan,
# pin and chain targets do not describe it.
top_check = $(PYTHON) scripts/check_floorplan.py --settings flow/top/settings.tcl --parts spares --lef $(TOP_PART_LEF)

.PHONY: top-check top-check-cases top-spares-final
top-check: $(TOP_PLACE_DEF) $(TOP_PART_LEF)
	$(top_check) --def $(TOP_PLACE_DEF)

top-check-cases: $(TOP_PLACE_DEF) $(TOP_PART_LEF)
	@mkdir -p $(TOP_BUILD)/cases
	$(PYTHON) tests/cases/check_floorplan_island_removed.py $(TOP_PLACE_DEF) $(TOP_BUILD)/cases/island_removed.def
	@if $(top_check) --def $(TOP_BUILD)/cases/island_removed.def > $(TOP_BUILD)/cases/island_removed.txt 2>&1; then \
	  echo "the checker passed a DEF with a spare island taken out"; exit 1; \
	fi
	@grep -q "^FAIL: [0-9]* spare islands" $(TOP_BUILD)/cases/island_removed.txt || \
	  { cat $(TOP_BUILD)/cases/island_removed.txt; exit 1; }
	@echo "island_removed: failed as expected, $$(grep '^FAIL: [0-9]* spare islands' $(TOP_BUILD)/cases/island_removed.txt)"

# The clock tree and repair add cells after placement, so the spare plan is
# checked again on the final layout.
top-spares-final: $(TOP_BUILD)/final/$(TOP).def $(TOP_PART_LEF)
	$(top_check) --def $<
