# PARTITION BACK END

PART_BACKEND := flow/part/backend.tcl $(PART_COMMON)
PART_CTS := $(PART_BUILD)/cts/cts.odb
PART_ROUTE := $(PART_BUILD)/route/route.odb
PART_FINAL := $(PART_BUILD)/final/$(PART).odb
PART_FINAL_DEF := $(PART_BUILD)/final/$(PART).def
PART_GDS := $(PART_BUILD)/final/$(PART).gds
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_ROLES := slow typical fast
PART_VIEW_LIBS := $(foreach role,$(PART_VIEW_ROLES),$(PART_VIEWS)/$(PART)_$(role).lib)
PART_SIGNOFF := $(BUILD)/signoff/$(PART)_full
SIGNOFF_JOBS ?= 8

include tools/backend.mk

.PHONY: part-cts part-route part-fill part-gds part-views part-final part-signoff part-signoff-quick

part-cts: $(PART_CTS)
part-route: $(PART_ROUTE)
part-fill: $(PART_FINAL)
part-gds: $(PART_GDS)
part-views: $(PART_VIEW_LIBS)
part-final: $(PART_GDS) $(PART_VIEW_LIBS) $(PART_VIEWS)/$(PART).lef

# STAGES
$(PART_CTS): flow/part/cts.tcl $(PART_PLACE) $(PART_SDC) $(PART_BACKEND) $(BACKEND_HOOK_FILES)
	$(call part_stage,cts)

$(PART_ROUTE): flow/part/route.tcl $(PART_CTS) $(PART_SDC) $(PART_BACKEND) $(BACKEND_HOOK_FILES)
	$(call part_stage,route)

$(PART_FINAL): flow/part/fill.tcl $(PART_ROUTE) $(PART_SDC) $(PART_BACKEND) $(BACKEND_HOOK_FILES)
	$(call part_stage,fill)

# The merge runs in KLayout. The memories have no layout and stay empty cells.
$(PART_GDS): flow/part/gds.py $(PART_FINAL)
	@mkdir -p $(PART_BUILD)/gds
	@start=$$(date +%s.%N); \
	if GDS_DEF=$(PART_FINAL_DEF) GDS_OUT=$@ GDS_TOP=$(PART) \
	  klayout -zz -r flow/part/gds.py > $(PART_BUILD)/gds/gds.log 2>&1; then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(PART_BUILD)/gds/seconds; \
	  echo "gds: $$(cat $(PART_BUILD)/gds/seconds) s"; \
	else \
	  echo "gds failed, see $(PART_BUILD)/gds/gds.log"; tail -20 $(PART_BUILD)/gds/gds.log; rm -f $@; exit 1; \
	fi

# VIEWS
# One session a corner, each with only that corner's Liberty loaded.
view_corner_name = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

$(PART_VIEWS)/$(PART)_%.lib: flow/part/views.tcl $(PART_FINAL) $(PART_SDC) $(PART_BACKEND)
	@mkdir -p $(PART_BUILD)/views
	@start=$$(date +%s.%N); \
	if $(part_env) VIEW_DIR=$(PART_VIEWS) VIEW_ROLE=$* VIEW_CORNER=$(call view_corner_name,$*) \
	  $(call layout,flow/part/views.tcl,$(PART_BUILD)/views/views_$*.log); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(PART_BUILD)/views/seconds_$*; \
	  echo "views $*: $$(cat $(PART_BUILD)/views/seconds_$*) s"; \
	else \
	  echo "views $* failed, see $(PART_BUILD)/views/views_$*.log"; tail -20 $(PART_BUILD)/views/views_$*.log; exit 1; \
	fi

$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/$(PART)_slow.lib
	@test -s $@

# SIGN-OFF
# The whole run takes about half an hour and much memory, so only one runs on
# the machine at a time.
part-signoff: $(PART_GDS)
	signoff run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --out $(PART_SIGNOFF)

# Timing and limits between layout changes.
part-signoff-quick: $(PART_FINAL)
	signoff run signoff/attn_part.toml -j 4 --only slack,electrical --out $(PART_SIGNOFF).quick
