# ENGINE TOP BACK END

# From the clock tree on, the top reads the partition's own views, written
# from its routed and extracted database one corner at a time.
TOP_BACKEND_VIEWS := $(PART_VIEWS)
TOP_BACKEND_VIEW_LIBS := $(PART_VIEW_LIBS)
TOP_BACKEND_HOOK := $(TOOL_HOOKS)/top_backend.tcl
TOP_BACKEND_COMMON := flow/top/backend.tcl flow/top/settings.tcl flow/common/asap7.tcl flow/common/hooks.tcl \
  $(TOOL_FILES) $(TOP_BACKEND_HOOK) $(TOP_BACKEND_VIEW_LIBS)
TOP_PART_GDS := $(PART_GDS)

TOP_CTS := $(TOP_BUILD)/cts/cts.odb
TOP_ROUTE := $(TOP_BUILD)/route/route.odb
TOP_FINAL := $(TOP_BUILD)/final/$(TOP).odb
TOP_FINAL_DEF := $(TOP_BUILD)/final/$(TOP).def
TOP_GDS := $(TOP_BUILD)/final/$(TOP).gds
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)_full
TOP_SIGNOFF_JOBS ?= 8

.PHONY: top-cts top-route top-fill top-gds top-final top-signoff top-signoff-quick

top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-fill: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-final: $(TOP_GDS)

# STAGES
# The placement was made with the abstract in the top's own view folder,
# which must match the one that the back end and sign-off read.
$(TOP_CTS): flow/top/cts.tcl $(TOP_PLACE) $(TOP_SDC) $(TOP_BACKEND_COMMON)
	@cmp -s $(TOP_PART_LEF) $(TOP_BACKEND_VIEWS)/attn_part.lef || \
	  { echo "the partition abstract in $(TOP_BACKEND_VIEWS) differs from the one the placement used"; exit 1; }
	$(call top_stage,cts,VIEW_DIR=$(TOP_BACKEND_VIEWS))

$(TOP_ROUTE): flow/top/route.tcl $(TOP_CTS) $(TOP_SDC) $(TOP_BACKEND_COMMON)
	$(call top_stage,route,VIEW_DIR=$(TOP_BACKEND_VIEWS))

$(TOP_FINAL_DEF): $(TOP_FINAL)
	@test -s $@

$(TOP_FINAL): flow/top/fill.tcl $(TOP_ROUTE) $(TOP_SDC) $(TOP_BACKEND_COMMON)
	$(call top_stage,fill,VIEW_DIR=$(TOP_BACKEND_VIEWS))

# The merge runs in KLayout. Without the partition's GDS the partition stays
# an empty cell, and the stage says so.
$(TOP_GDS): flow/top/gds.py $(TOP_FINAL_DEF) $(wildcard $(TOP_PART_GDS))
	@mkdir -p $(TOP_BUILD)/gds
	@start=$$(date +%s.%N); \
	if FLOW_DIR=$(abspath flow) GDS_DEF=$(TOP_FINAL_DEF) GDS_OUT=$@ GDS_TOP=$(TOP) \
	  GDS_PART=$(TOP_PART_GDS) GDS_PART_LEF=$(TOP_BACKEND_VIEWS)/attn_part.lef GDS_WORK=$(TOP_BUILD)/gds \
	  klayout -zz -r flow/top/gds.py > $(TOP_BUILD)/gds/gds.log 2>&1; then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(TOP_BUILD)/gds/seconds; \
	  echo "top gds: $$(cat $(TOP_BUILD)/gds/seconds) s"; tail -3 $(TOP_BUILD)/gds/gds.log; \
	else \
	  echo "top gds failed, see $(TOP_BUILD)/gds/gds.log"; tail -20 $(TOP_BUILD)/gds/gds.log; rm -f $@; exit 1; \
	fi

# SIGN-OFF
# One whole run at a time on the machine: it takes much of its memory.
top-signoff: $(TOP_GDS)
	signoff run signoff/attn_engine.toml -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF)

# Timing and limits between layout changes.
top-signoff-quick: $(TOP_FINAL_DEF)
	signoff run signoff/attn_engine.toml -j 4 --only slack,electrical --out $(TOP_SIGNOFF).quick
