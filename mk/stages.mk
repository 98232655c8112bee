# STAGE RECIPES
# Both levels run their stages through these. A level LEVEL (PART or TOP)
# gives its design name as $(LEVEL), its build folder as $(LEVEL)_BUILD and
# the environment of its stage scripts as $(LEVEL)_ENV.

BUILD_ROOT := $(abspath $(BUILD))
STAGE_SCRIPTS := flow/stages
STAGE_COMMON := flow/common/asap7.tcl flow/common/hooks.tcl flow/common/procs.tcl $(LAYOUT_TOOL_FILES)
FRONT_END_COMMON := $(STAGE_COMMON) flow/common/libs.tcl flow/common/front_end.tcl
BACK_END_COMMON := $(STAGE_COMMON) flow/common/back_end.tcl

# $(call stage_hook,NAME) is the tool layer's hook NAME, where there is one.
stage_hook = $(wildcard $(TOOL_HOOKS)/$(1).tcl)

# $(call timed,LABEL,LOG,SECONDS,COMMAND) runs COMMAND, which writes LOG, and
# keeps its wall time in SECONDS. A failed run leaves no target behind.
define timed
	@mkdir -p $(dir $(2)) $(dir $(3))
	@start=$$(date +%s.%N); \
	if $(4); then \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { printf \"%.1f\\n\", end - start }" > $(3); \
	  echo "$(1): $$(cat $(3)) s"; \
	else \
	  echo "$(1) failed, see $(2)"; tail -20 $(2); rm -f $@; exit 1; \
	fi
endef

# $(call layout_stage,LEVEL,STAGE,SCRIPT,ENV,SUFFIX) runs one script of the
# layout flow in the folder STAGE of the level. SUFFIX tells apart the runs
# of one stage that share a folder.
layout_stage = $(call timed,$($(1)) $(2)$(5),$($(1)_BUILD)/$(2)/$(2)$(5).log,$($(1)_BUILD)/$(2)/seconds$(5),\
  $($(1)_ENV) $(4) $(call layout,$(3),$($(1)_BUILD)/$(2)/$(2)$(5).log))

# $(call picture,LEVEL,DEF,PNG) draws a placed DEF through OpenROAD's own
# viewer, since the layout tool draws none.
picture = $(call timed,$($(1)) image,$(dir $(3))image.log,$(dir $(3))seconds_image,\
  $($(1)_ENV) IMAGE_DEF=$(2) IMAGE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -threads 4 -no_init -exit $(STAGE_SCRIPTS)/image.tcl > $(dir $(3))image.log 2>&1 && test -s $(3))

# $(call merge_gds,LEVEL,DEF,GDS,BLOCKS) writes the GDS of a finished level in
# KLayout, with the layouts of its hardened blocks (LEF:GDS each) merged in.
merge_gds = $(call timed,$($(1)) gds,$($(1)_BUILD)/gds/gds.log,$($(1)_BUILD)/gds/seconds,\
  GDS_DEF=$(2) GDS_OUT=$(3) GDS_TOP=$($(1)) GDS_WORK=$($(1)_BUILD)/gds GDS_BLOCKS="$(4)" \
  klayout -zz -r $(STAGE_SCRIPTS)/gds.py > $($(1)_BUILD)/gds/gds.log 2>&1)

# $(call view_env,DATABASE,SDC,ROLE,FOLDER) sets the timing view of one
# corner, for views.tcl.
view_env = VIEW_DB=$(1) VIEW_SDC=$(abspath $(2)) VIEW_ROLE=$(3) VIEW_DIR=$(4) \
  VIEW_CORNER=$(if $(filter slow,$(3)),SS,$(if $(filter typical,$(3)),TT,FF))
VIEW_ROLES := slow typical fast
VIEW_COMMON := $(STAGE_SCRIPTS)/views.tcl flow/common/asap7.tcl flow/common/procs.tcl $(LAYOUT_TOOL_FILES)

# CONTENT STAMPS
# make judges a stage by dates, and a build folder brought into a fresh
# checkout is older than every source. So a stage target depends on a stamp
# that lists the digest of each of its inputs, and the stamp is written anew
# only when one of them changed. Build paths are written from build/, so a
# stamp holds in any checkout.
#
# $(call stage_inputs,TARGET,INPUTS,STAMP) gives TARGET its stamp, which is
# TARGET.inputs unless the recipe clears the folder that holds it.
define stage_inputs
$(1): $(or $(3),$(1).inputs)
$(or $(3),$(1).inputs): FORCE | $(filter $(BUILD_ROOT)/%,$(2))
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sed 's|  $(BUILD_ROOT)/|  build/|' > $$@.new
	@if cmp -s $$@.new $$@; then \
	  rm $$@.new; \
	else \
	  changed=$$$$(diff $$@ $$@.new 2> /dev/null | sed -n 's/^> [0-9a-f]*  //p' | xargs); \
	  echo "$(patsubst $(BUILD_ROOT)/%,build/%,$(1)): inputs changed$$$${changed:+: $$$$changed}"; \
	  mv $$@.new $$@; \
	fi
endef

.PHONY: FORCE
FORCE:
