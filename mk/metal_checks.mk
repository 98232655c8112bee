# OWN CHECKS ON THE METAL-ONLY CHANGE
# The checks of mk/checks.mk on the changed top with the ECO'd partition,
# the spare plan with the list of used spares, the change report and the
# digests of the release layouts. These targets read the metal build as it
# stands and never start a layout stage, so a missing file fails its check.

.PHONY: metal-spares-final metal-flat metal-check-own metal-report metal-check-cases metal-digests

METAL_CHECKS_BUILD := $(abspath $(BUILD))/checks-metal
METAL_CHANGED_NETS := $(METAL_BUILD)/edit/changed_nets.txt
METAL_REPORT := $(METAL_BUILD)/report/change.txt
RELEASE_DIGESTS := runs/base13_02.digests

# The top's netlist and chains are those of its frozen placement, as for the
# ECO'd engine.
METAL_CHECKS = -f mk/checks.mk CHECKS_BUILD=$(METAL_CHECKS_BUILD) CHECK_PART_BUILD=$(PART_ECO_BUILD) \
  CHECK_TOP_BUILD=$(METAL_BUILD) CHECK_PART_CHAINS=$(PART_ECO_CHAINS) \
  CHECK_PART_FLOORPLAN_DEF=$(PART_BUILD)/floorplan/floorplan.def CHECK_TOP_CHAINS=$(TOP_BUILD)/cts/chains.txt \
  CHECK_PART_LEF=$(PART_ECO_VIEWS)/$(PART).lef CHECK_PART_SIGNOFF=$(abspath $(PART_ECO_SIGNOFF)) \
  CHECK_TOP_SIGNOFF=$(abspath $(METAL_SIGNOFF)) CHECK_TOP_USED_SPARES=$(abspath $(METAL_USED_SPARES))

# SPARE PLAN
# $(call metal_spares,DEF,USED_SPARES)
metal_spares = $(PYTHON) scripts/check_floorplan.py --settings flow/top/settings.tcl --parts spares \
  --lef $(PART_ECO_VIEWS)/$(PART).lef --def $(1) --used-spares $(2)

metal-spares-final:
	@$(call metal_spares,$(METAL_FINAL_DEF),$(METAL_USED_SPARES))

# FLAT TIMING AND THE OWN CHECKS
metal-flat:
	@$(MAKE) --no-print-directory $(METAL_CHECKS) check-flat

metal-check-own:
	@$(MAKE) --no-print-directory $(METAL_CHECKS) check-own

# CHANGE REPORT
# $(call metal_report,FINAL_DEF,REPORT)
metal_report = $(PYTHON) scripts/metal_report.py --start $(TOP_ECO_FINAL_DEF) --final $(1) \
  --changed-nets $(METAL_CHANGED_NETS) --used-spares $(METAL_USED_SPARES) --edit-report $(METAL_BUILD)/edit/spares.txt \
  --config signoff/attn_engine-metal.toml --settings flow/top/settings.tcl --lef $(METAL_KIT)/lef/asap7_tech_1x_201209.lef \
  --lef "$(METAL_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --out $(2)

metal-report:
	@$(call metal_report,$(METAL_FINAL_DEF),$(METAL_REPORT))

# RELEASE LAYOUTS
# The final DEF and GDS of the four base-layer levels of release 1.3 must
# stay as run base13_02 built them, the GDS time stamps aside.
metal-digests:
	@$(PYTHON) scripts/layout_digest.py --build $(abspath $(BUILD)) --compare $(RELEASE_DIGESTS)

# BAD INPUTS
# The used list without its first gate and its flop must fail the spare
# check on both outputs and the scan flush on the flop. The report must fail
# a held net that moved, a changed net that reached M5 and a blockage
# removed away from the used spares, and the digests a GDS with one point
# moved besides new time stamps.
METAL_CASES := $(METAL_CHECKS_BUILD)/cases
METAL_CASE_SPARES := $(METAL_CASES)/metal_spare_unlisted.spares
METAL_CASE_SCAN = $(MAKE) --no-print-directory $(METAL_CHECKS) CHECKS_BUILD=$(METAL_CASES)/run \
  CHECK_TOP_USED_SPARES=$(METAL_CASE_SPARES) check-scan-top
METAL_CASE_DIGESTS := $(METAL_CASES)/layout_digest_gds_changed

metal-check-cases: CHECK_CASES = $(METAL_CASES)
metal-check-cases:
	@mkdir -p $(METAL_CASES)
	$(PYTHON) tests/cases/metal_spare_unlisted.py $(METAL_USED_SPARES) $(METAL_CASE_SPARES)
	$(call check_case,metal_spare_unlisted,$(call metal_spares,$(METAL_FINAL_DEF),$(METAL_CASE_SPARES)),^FAIL: open-output faults 2 .*: spare_\S+ drives \S+; spare_\S+ drives)
	$(call check_case,metal_scan_unlisted,$(METAL_CASE_SCAN),^scan flush: FAIL: spare flop spare_\S+ has D on \S+. not on a spare tie)
	$(PYTHON) tests/cases/metal_report_held_net.py $(METAL_FINAL_DEF) $(METAL_CHANGED_NETS) $(METAL_CASES)/metal_report_held_net.def
	$(call check_case,metal_report_held_net,$(call metal_report,$(METAL_CASES)/metal_report_held_net.def,$(METAL_CASES)/metal_report_held_net.txt),^metal report: FAIL: 1 nets outside the changed list differ from the start DEF)
	$(PYTHON) tests/cases/metal_report_layer_outside.py $(METAL_FINAL_DEF) $(METAL_CHANGED_NETS) $(METAL_CASES)/metal_report_layer_outside.def
	$(call check_case,metal_report_layer_outside,$(call metal_report,$(METAL_CASES)/metal_report_layer_outside.def,$(METAL_CASES)/metal_report_layer_outside.txt),^metal report: FAIL: 1 changed nets have changed wiring on the frozen layers .* on M5$$)
	$(PYTHON) tests/cases/metal_report_blockage_removed.py $(METAL_FINAL_DEF) $(METAL_CASES)/metal_report_blockage_removed.def
	$(call check_case,metal_report_blockage_removed,$(call metal_report,$(METAL_CASES)/metal_report_blockage_removed.def,$(METAL_CASES)/metal_report_blockage_removed.txt),^metal report: FAIL: 1 blockages were removed that are not M2 keep-outs over a used spare)
	$(PYTHON) tests/cases/layout_digest_gds_changed.py $(abspath $(BUILD)) $(RELEASE_DIGESTS) $(METAL_CASE_DIGESTS)
	$(call check_case,layout_digest_gds_changed,$(PYTHON) scripts/layout_digest.py --build $(METAL_CASE_DIGESTS)/build --compare $(METAL_CASE_DIGESTS)/digests,^layout digests: FAIL: 1 of 1 files differ)
	@echo "metal check cases: PASS"
