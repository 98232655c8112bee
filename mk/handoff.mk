# HAND-OFF VIEWS

HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(BUILD_ROOT)/handoff_work
HANDOFF_ORDER := attn_part attn_engine attn_part-eco attn_engine-eco attn_engine-metal

.PHONY: handoff handoff-eco handoff-eco-package handoff-metal handoff-metal-package handoff-timing \
  handoff-timing-cases $(foreach name,$(HANDOFF_ORDER),handoff-package-$(name))

# CONFIGURATIONS
# $(call handoff_config,NAME,DESIGN,VIEW_FOLDER) sets where the configuration
# NAME finds its build, its views, its sign-off configuration and the run of
# that configuration. Each can be set on the command line.
define handoff_config
HANDOFF_DESIGN_$(1) := $(2)
HANDOFF_BUILD_$(1) := $(BUILD_ROOT)/$(1)
HANDOFF_VIEWS_$(1) := $$(HANDOFF_BUILD_$(1))/$(3)
HANDOFF_CONFIG_$(1) := signoff/$(1).toml
HANDOFF_RUN_$(1) := $(BUILD_ROOT)/signoff/$(1)_full
endef
$(eval $(call handoff_config,attn_part,$(PART),views))
$(eval $(call handoff_config,attn_engine,$(TOP),engine_views))
$(eval $(call handoff_config,attn_part-eco,$(PART),views))
$(eval $(call handoff_config,attn_engine-eco,$(TOP),engine_views))
$(eval $(call handoff_config,attn_engine-metal,$(TOP),engine_views))

# REPORTS BESIDE THE VIEWS
# A partition hands off its port budgets pin by pin. An engine adds the flat
# timing and the drop of both levels, and times itself with its partition's
# views.
HANDOFF_BUDGETS := signoff/attn_part.budgets.toml
HANDOFF_REPORTS_attn_part := --budgets $(HANDOFF_BUDGETS)
HANDOFF_REPORTS_attn_part-eco := --budgets $(HANDOFF_BUDGETS)

# $(call handoff_engine,NAME,PARTITION,FLAT_FOLDER)
define handoff_engine
HANDOFF_FLAT_$(1) := $(3)
HANDOFF_FLAT_RUNS_$(1) = $$(foreach run,$$(CHECK_FLAT_RUNS),$$(HANDOFF_FLAT_$(1))/$$(subst :,_,$$(run)))
HANDOFF_REPORTS_$(1) = --block-lib $$(HANDOFF_VIEWS_$(2))/$(PART)_ROLE.lib \
  $$(foreach folder,$$(HANDOFF_FLAT_RUNS_$(1)),--flat-run $$(folder)) \
  --flat-check "$$(call check_flat_judge,$(HANDOFF_BUDGETS),$$(HANDOFF_FLAT_RUNS_$(1)))" \
  --ir-check "$$(call check_ir,$$(HANDOFF_RUN_$(2)),$$(HANDOFF_RUN_$(1)))"
endef
$(eval $(call handoff_engine,attn_engine,attn_part,$(CHECKS_BUILD)/flat))
$(eval $(call handoff_engine,attn_engine-eco,attn_part-eco,$(BUILD_ROOT)/checks-eco/flat))
$(eval $(call handoff_engine,attn_engine-metal,attn_part-eco,$(BUILD_ROOT)/checks-metal/flat))

# The metal engine adds the report of its change as the folder's note.
HANDOFF_REPORTS_attn_engine-metal += --change-report $(METAL_REPORT)

# PACKAGE
# The folder of each configuration is assembled beside its place and moved
# there only when every step has passed.
define handoff_package
handoff-package-$(1):
	@$(PYTHON) scripts/handoff.py package $(1) --design $(HANDOFF_DESIGN_$(1)) --build $(HANDOFF_BUILD_$(1)) \
	  --views $(HANDOFF_VIEWS_$(1)) --config $(HANDOFF_CONFIG_$(1)) --run $(HANDOFF_RUN_$(1)) \
	  --handoff $(HANDOFF) --work $(HANDOFF_WORK) --build-root $(BUILD_ROOT) $(HANDOFF_REPORTS_$(1))
endef
$(foreach name,$(HANDOFF_ORDER),$(eval $(call handoff_package,$(name))))

# The manifest of the whole hand-off joins those of every folder in it.
handoff_manifest = @$(PYTHON) scripts/handoff.py manifest --handoff $(HANDOFF) $(HANDOFF_ORDER)

# FIRST RELEASE
# Builds whatever of both levels is missing or out of date first.
handoff-package-attn_part: $(PART_FINAL) $(PART_GDS) $(PART_VIEW_LIBS) $(PART_VIEWS)/$(PART).lef
handoff-package-attn_engine: $(TOP_FINAL) $(TOP_GDS) $(TOP_ENGINE_VIEW_LIBS) $(TOP_ENGINE_VIEWS)/$(TOP).lef

handoff: handoff-package-attn_part handoff-package-attn_engine
	$(handoff_manifest)

# ECO'D LEVELS
# Their databases come from the ECO flows, which this target does not run, so
# it stops while one of them is missing. It writes only the ECO'd top's views.
HANDOFF_TOP_ECO := attn_engine-eco
HANDOFF_TOP_ECO_BUILD := $(HANDOFF_BUILD_attn_engine-eco)
HANDOFF_TOP_ECO_ENV := FLOW_DIR=$(abspath flow)
HANDOFF_TOP_ECO_FINAL := $(HANDOFF_TOP_ECO_BUILD)/final/$(TOP)
HANDOFF_TOP_ECO_VIEWS := $(HANDOFF_VIEWS_attn_engine-eco)
$(foreach role,$(VIEW_ROLES),$(eval $(call engine_view,HANDOFF_TOP_ECO,$(HANDOFF_VIEWS_attn_part-eco),$(role))))
HANDOFF_TOP_ECO_LIBS := $(foreach role,$(VIEW_ROLES),$(HANDOFF_TOP_ECO_VIEWS)/$(TOP)_$(role).lib)

$(HANDOFF_TOP_ECO_VIEWS)/$(TOP).lef: $(HANDOFF_TOP_ECO_VIEWS)/$(TOP)_slow.lib
	@test -s $@

handoff-package-attn_engine-eco: $(HANDOFF_TOP_ECO_LIBS) $(HANDOFF_TOP_ECO_VIEWS)/$(TOP).lef

HANDOFF_ECO_INPUTS := $(HANDOFF_CONFIG_attn_part-eco) $(HANDOFF_CONFIG_attn_engine-eco) \
  $(foreach suffix,odb def v spef gds,$(HANDOFF_BUILD_attn_part-eco)/final/$(PART).$(suffix)) \
  $(foreach role,$(VIEW_ROLES),$(HANDOFF_VIEWS_attn_part-eco)/$(PART)_$(role).lib) \
  $(HANDOFF_VIEWS_attn_part-eco)/$(PART).lef \
  $(foreach suffix,odb def v spef gds,$(HANDOFF_TOP_ECO_FINAL).$(suffix))

handoff-eco:
	@$(PYTHON) scripts/handoff.py require --label handoff-eco --what "files of the ECO'd builds" \
	  --hint "the ECO flows build them" --build-root $(BUILD_ROOT) $(HANDOFF_ECO_INPUTS)
	@$(MAKE) --no-print-directory handoff-eco-package

handoff-eco-package: handoff-package-attn_part-eco handoff-package-attn_engine-eco
	$(handoff_manifest)

# METAL-ONLY CHANGE
# The top of the metal-only change, from the layout of mk/metal.mk, on the
# ECO'd partition, whose folder handoff-eco writes. Like handoff-eco it stops
# while a file of those builds is missing, and it writes only the top's views.
# The change report is made again first, so that the note is that of the
# final DEF.
HANDOFF_TOP_METAL := attn_engine-metal
HANDOFF_TOP_METAL_BUILD := $(HANDOFF_BUILD_attn_engine-metal)
HANDOFF_TOP_METAL_ENV := FLOW_DIR=$(abspath flow)
HANDOFF_TOP_METAL_FINAL := $(HANDOFF_TOP_METAL_BUILD)/final/$(TOP)
HANDOFF_TOP_METAL_VIEWS := $(HANDOFF_VIEWS_attn_engine-metal)
$(foreach role,$(VIEW_ROLES),$(eval $(call engine_view,HANDOFF_TOP_METAL,$(HANDOFF_VIEWS_attn_part-eco),$(role))))
HANDOFF_TOP_METAL_LIBS := $(foreach role,$(VIEW_ROLES),$(HANDOFF_TOP_METAL_VIEWS)/$(TOP)_$(role).lib)

$(HANDOFF_TOP_METAL_VIEWS)/$(TOP).lef: $(HANDOFF_TOP_METAL_VIEWS)/$(TOP)_slow.lib
	@test -s $@

handoff-package-attn_engine-metal: $(HANDOFF_TOP_METAL_LIBS) $(HANDOFF_TOP_METAL_VIEWS)/$(TOP).lef metal-report

HANDOFF_METAL_INPUTS := $(HANDOFF_CONFIG_attn_engine-metal) \
  $(foreach role,$(VIEW_ROLES),$(HANDOFF_VIEWS_attn_part-eco)/$(PART)_$(role).lib) \
  $(foreach suffix,odb def v spef gds,$(HANDOFF_TOP_METAL_FINAL).$(suffix)) \
  $(HANDOFF_RUN_attn_engine-metal)/report.json

handoff-metal:
	@$(PYTHON) scripts/handoff.py require --label handoff-metal --what "files of the metal-only change" \
	  --hint "mk/metal.mk builds the layout and metal-signoff runs its sign-off" --build-root $(BUILD_ROOT) \
	  $(HANDOFF_METAL_INPUTS)
	@$(MAKE) --no-print-directory handoff-metal-package

handoff-metal-package: handoff-package-attn_engine-metal
	$(handoff_manifest)

# TIMING OF THE HAND-OFF ALONE
# Each folder is timed with its stand-alone SDC, netlist, Liberty and SPEF in
# a plain timer session, and its worst setup and hold slack must be within
# the tolerance of sign-off's. The engines take their partition's Liberty from
# the hand-off too.
HANDOFF_TIMING_RUNS := $(foreach name,$(HANDOFF_ORDER),$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(name):$(mode):$(corner))))
HANDOFF_TIMING_TOLERANCE_PS := 1
handoff_timing = $(PYTHON) scripts/handoff_timing.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/timing$(2) \
  --block attn_engine=attn_part --block attn_engine-eco=attn_part-eco --block attn_engine-metal=attn_part-eco \
  --tolerance-ps $(HANDOFF_TIMING_TOLERANCE_PS) $(foreach run,$(1),--run $(run))

handoff-timing:
	@$(call handoff_timing,$(HANDOFF_TIMING_RUNS))

# The bad case moves the late clk arrival of one stand-alone SDC by 20 ps,
# which the comparison must fail on.
HANDOFF_CASE_SDC := $(CHECK_CASES)/handoff_arrival_late.sdc

handoff-timing-cases: tests/cases/handoff_arrival_late.py
	@mkdir -p $(CHECK_CASES)
	$(PYTHON) tests/cases/handoff_arrival_late.py $(HANDOFF)/attn_part/attn_part_func_fast.sdc $(HANDOFF_CASE_SDC)
	$(call check_case,handoff_arrival_late,$(call handoff_timing,attn_part:func:FF,_case) --sdc $(HANDOFF_CASE_SDC),^attn_part +func +FF +output_setup .* FAIL$$)
