# SPARE TRIAL ROUTE
# Every spare of every island is joined to new nets and routed in a scratch
# session on the final layout of a level, with all other wiring held. The
# session writes only into the level's spare_trial folder.

SPARE_TRIAL_SCRIPT := $(STAGE_SCRIPTS)/spare_trial.tcl
SPARE_TRIAL_CASE := tests/cases/spare_trial_pin_blocked.tcl

.PHONY: part-spare-trial top-spare-trial part-spare-trial-case part-spare-flop-case

# $(call spare_trial,LEVEL,DATABASE,FOLDER,CASE) runs the trial on DATABASE
# into FOLDER, with the bad input CASE applied where one is given.
spare_trial = mkdir -p $(3) && $($(1)_ENV) TRIAL_DB=$(2) TRIAL_DIR=$(3) $(if $(4),TRIAL_CASE=$(abspath $(4))) \
  $(call layout,$(SPARE_TRIAL_SCRIPT),$(3)/spare_trial.log)

part-spare-trial: $(PART_FINAL)
	@$(call spare_trial,PART,$(PART_FINAL),$(PART_BUILD)/spare_trial) || \
	  { cat $(PART_BUILD)/spare_trial/verdict.txt 2>/dev/null || tail -20 $(PART_BUILD)/spare_trial/spare_trial.log; exit 1; }
	@cat $(PART_BUILD)/spare_trial/verdict.txt

top-spare-trial: $(TOP_FINAL)
	@$(call spare_trial,TOP,$(TOP_FINAL),$(TOP_BUILD)/spare_trial) || \
	  { cat $(TOP_BUILD)/spare_trial/verdict.txt 2>/dev/null || tail -20 $(TOP_BUILD)/spare_trial/spare_trial.log; exit 1; }
	@cat $(TOP_BUILD)/spare_trial/verdict.txt

# The partition with routing blockages over one spare must fail on that
# spare's nets, and on no other.
part-spare-trial-case: $(PART_FINAL) $(SPARE_TRIAL_CASE)
	@rm -rf $(PART_CASES)/spare_trial_pin_blocked
	@if $(call spare_trial,PART,$(PART_FINAL),$(PART_CASES)/spare_trial_pin_blocked,$(SPARE_TRIAL_CASE)); then \
	  echo "spare_trial_pin_blocked: the trial passed a layout with a blocked spare pin"; exit 1; \
	fi
	@verdict=$(PART_CASES)/spare_trial_pin_blocked/verdict.txt; \
	blocked=$$(sed -n 's/^blocked: //p' $(PART_CASES)/spare_trial_pin_blocked/spare_trial.log); \
	test -s $$verdict || { echo "spare_trial_pin_blocked: no verdict"; tail -20 $(PART_CASES)/spare_trial_pin_blocked/spare_trial.log; exit 1; }; \
	test -n "$$blocked" || { echo "spare_trial_pin_blocked: the case named no pin"; exit 1; }; \
	if grep "^FAIL: " $$verdict | grep -v -q -F " $$blocked"; then \
	  echo "spare_trial_pin_blocked: faults besides the blocked pin $$blocked"; cat $$verdict; exit 1; \
	fi; \
	grep "^FAIL: " $$verdict | grep -q -F "$$blocked" || { echo "spare_trial_pin_blocked: no fault at $$blocked"; cat $$verdict; exit 1; }; \
	echo "spare_trial_pin_blocked: failed as expected, $$(grep '^FAIL: ' $$verdict | head -1)"

# The spare check on a final partition whose first spare flop has SI and SE
# on the scan enable, which it accepts, and D there too, which it must fail.
part-spare-flop-case: $(PART_FINAL_DEF) tests/cases/check_floorplan_spare_flop_d_moved.py
	@mkdir -p $(PART_CASES)
	@$(PYTHON) tests/cases/check_floorplan_spare_flop_d_moved.py $(PART_FINAL_DEF) $(PART_CASES)/spare_flop_d_moved.def
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/part/settings.tcl --parts spares \
	  --def $(PART_CASES)/spare_flop_d_moved.def > $(PART_CASES)/spare_flop_d_moved.txt 2>&1; then \
	  echo "spare_flop_d_moved: the check passed a spare flop with D off its tie"; exit 1; \
	fi
	@grep -q "^FAIL: tie faults 1 .*spare_00_sdfhx1_0/D on scan_en" $(PART_CASES)/spare_flop_d_moved.txt && \
	  [ "$$(grep -c '^FAIL' $(PART_CASES)/spare_flop_d_moved.txt)" = 1 ] && \
	  grep -q "on a scan chain, not held to the ties or open: 2$$" $(PART_CASES)/spare_flop_d_moved.txt || \
	  { echo "spare_flop_d_moved: expected one tie fault at D and SI and SE accepted"; \
	    cat $(PART_CASES)/spare_flop_d_moved.txt; exit 1; }
	@echo "spare_flop_d_moved: failed as expected, $$(grep '^FAIL' $(PART_CASES)/spare_flop_d_moved.txt | cut -c1-120)"
