# ENGINE TOP FLOW

include tools/top.mk

TOP := attn_engine
TOP_BUILD := $(abspath $(BUILD))/$(TOP)
TOP_VIEWS := $(TOP_BUILD)/views

TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) rtl/common/attn_sync.sv rtl/common/attn_clkgate.sv
TOP_SDC := constraints/attn_engine.sdc
TOP_SHIFT_SDC := constraints/attn_engine_shift.sdc
TOP_COMMON := flow/common/asap7.tcl flow/common/libs.tcl flow/common/hooks.tcl \
  flow/top/settings.tcl flow/top/common.tcl $(TOOL_FILES) $(TOP_TOOL_FILES)

# The partitions enter as hardened blocks. Their abstract and timing views come
# from the partition's routed database once there is one, and from its placed
# database until then.
PART_VIEW_SOURCE ?= $(firstword $(wildcard $(PART_BUILD)/route/route.odb $(PART_BUILD)/cts/cts.odb) $(PART_PLACE))
PART_VIEW_SDC ?= $(PART_SDC)
TOP_VIEW_ROLES := slow typical fast
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

TOP_PART_LEF := $(TOP_VIEWS)/attn_part.lef
TOP_PART_LIBS := $(foreach role,$(TOP_VIEW_ROLES),$(TOP_VIEWS)/attn_part_$(role).lib)
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PDN := $(TOP_BUILD)/pdn/pdn.odb
TOP_SCAN_SWAP := $(TOP_BUILD)/scan_swap/scan_swap.odb
TOP_PLACE_GLOBAL := $(TOP_BUILD)/place_global/place_global.odb
TOP_SCAN_STITCH := $(TOP_BUILD)/scan_stitch/scan_stitch.odb
TOP_PLACE := $(TOP_BUILD)/place_detail/place.odb
TOP_REPORT := $(TOP_BUILD)/report/timing.txt
TOP_SHIFT_REPORT := $(TOP_BUILD)/report_shift/timing.txt
TOP_IMAGE := $(TOP_BUILD)/report/place.png

top_env = FLOW_DIR=$(abspath flow) BUILD_DIR=$(TOP_BUILD) VIEW_DIR=$(TOP_VIEWS) NETLIST=$(TOP_NETLIST) \
  TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) RTL_FILES="$(abspath $(TOP_RTL))" \
  SDC_FILE=$(abspath $(TOP_SDC)) SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC))

# Runs one stage and keeps its wall time beside its log.
define top_stage
	@mkdir -p $(TOP_BUILD)/$(1)
	@start=$$(date +%s.%N); \
	if $(top_env) $(2) $(call layout,flow/top/$(1).tcl,$(TOP_BUILD)/$(1)/$(1)$(3).log); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(TOP_BUILD)/$(1)/seconds$(3); \
	  echo "top $(1)$(3): $$(cat $(TOP_BUILD)/$(1)/seconds$(3)) s"; \
	else \
	  echo "top $(1)$(3) failed, see $(TOP_BUILD)/$(1)/$(1)$(3).log"; tail -20 $(TOP_BUILD)/$(1)/$(1)$(3).log; exit 1; \
	fi
endef

.PHONY: top top-views top-synth top-floorplan top-pdn top-scan-swap top-place-global \
  top-scan-stitch top-place top-report top-image

top: top-views top-place top-image
top-views: $(TOP_PART_LEF) $(TOP_PART_LIBS)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-scan-swap: $(TOP_SCAN_SWAP)
top-place-global: $(TOP_PLACE_GLOBAL)
top-scan-stitch: $(TOP_SCAN_STITCH)
top-place: $(TOP_PLACE) $(TOP_REPORT) $(TOP_SHIFT_REPORT)
top-report: $(TOP_REPORT) $(TOP_SHIFT_REPORT)
top-image: $(TOP_IMAGE)

# PARTITION VIEWS
# One session a corner; the abstract comes with the slow one.
$(TOP_VIEWS)/attn_part_%.lib: flow/top/views.tcl $(PART_VIEW_SOURCE) $(PART_VIEW_SDC) $(TOP_COMMON)
	@test -n "$(PART_VIEW_SOURCE)" || { echo "no partition database under $(PART_BUILD)"; exit 1; }
	$(call top_stage,views,VIEW_ROLE=$* VIEW_CORNER=$(call view_corner,$*) PART_DB=$(PART_VIEW_SOURCE) PART_VIEW_SDC=$(abspath $(PART_VIEW_SDC)),_$*)

$(TOP_PART_LEF): $(TOP_VIEWS)/attn_part_slow.lib
	@test -s $@

# SYNTHESIS
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_VIEWS)/attn_part_slow.lib $(TOP_COMMON)
	@mkdir -p $(TOP_BUILD)/synth
	@start=$$(date +%s.%N); \
	if FLOW_COMMON=$(abspath flow/common) SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD)/synth \
	  SYNTH_REPORTS=$(TOP_BUILD)/synth/reports SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_RTL="$(abspath $(TOP_RTL))" \
	  SYNTH_BLOCK_LIBS=$(TOP_VIEWS)/attn_part_slow.lib SYNTH_BLOCK_LEFS=$(TOP_PART_LEF) \
	  $(call synthesize_top,$(TOP_BUILD)/synth/synth.log); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(TOP_BUILD)/synth/seconds; \
	  echo "top synth: $$(cat $(TOP_BUILD)/synth/seconds) s"; \
	else \
	  echo "top synth failed, see $(TOP_BUILD)/synth/synth.log"; tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; \
	fi

# LAYOUT
$(TOP_FLOORPLAN): flow/top/floorplan.tcl flow/top/regions.tcl flow/top/pipeline.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_RTL) $(TOP_COMMON)
	$(call top_stage,floorplan)

$(TOP_PDN): flow/top/pdn.tcl flow/top/feed_points.tcl $(TOP_FLOORPLAN) $(TOP_COMMON)
	$(call top_stage,pdn)

$(TOP_SCAN_SWAP): flow/top/scan_swap.tcl $(TOP_PDN) $(TOP_COMMON)
	$(call top_stage,scan_swap)

$(TOP_PLACE_GLOBAL): flow/top/place_global.tcl flow/top/stages.tcl flow/top/pipeline.tcl $(TOP_SCAN_SWAP) $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,place_global)

$(TOP_SCAN_STITCH): flow/top/scan_stitch.tcl $(TOP_PLACE_GLOBAL) $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,scan_stitch)

$(TOP_PLACE): flow/top/place_detail.tcl $(TOP_SCAN_STITCH) $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,place_detail)

$(TOP_REPORT): flow/top/report.tcl $(TOP_PLACE) $(TOP_SDC) $(TOP_COMMON) $(TOOL_HOOK_FILES)
	$(call top_stage,report)

$(TOP_SHIFT_REPORT): flow/top/report_shift.tcl $(TOP_PLACE) $(TOP_SHIFT_SDC) $(TOP_COMMON)
	$(call top_stage,report_shift)

# The picture comes from the DEF through OpenROAD's own viewer.
$(TOP_IMAGE): flow/top/image.tcl $(TOP_PLACE)
	@mkdir -p $(TOP_BUILD)/report
	FLOW_DIR=$(abspath flow) VIEW_DIR=$(TOP_VIEWS) IMAGE_DEF=$(TOP_BUILD)/place_detail/place.def IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit flow/top/image.tcl \
	  > $(TOP_BUILD)/report/image.log 2>&1
	@test -s $@

# A trial global route of the placed design, for the spine and channel sizes.
.PHONY: top-route-check
top-route-check: $(TOP_PLACE)
	$(call top_stage,route_check)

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
