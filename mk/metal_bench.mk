# METAL ENGINE BENCH
# The engine bench runs on the patched copy of the metal engine's RTL, which
# holds both patches. Every run there takes +engine=metal, so that the bench
# expects ID release 2 and CONTROL at 0x07.

.PHONY: metal-unit metal-unit-engine metal-unit-older

comma := ,

# mk/metal.mk, included after this file, makes the patched copy. Its paths
# are set here too, because prerequisites are read as the file is.
METAL_RTL ?= $(abspath $(BUILD))/metal/rtl
METAL_APPLIED ?= $(abspath $(BUILD))/metal/applied.log
METAL_UNIT := $(abspath $(BUILD))/metal/unit
METAL_ENGINE_BENCH ?= tb/attn_engine_tb.sv
METAL_ENGINE_DIR := $(METAL_UNIT)/engine

# The reset and register runs take no +case, so they are judged on their
# closing line alone. Every other run must also load the case it was given.
METAL_PLAIN_RUNS := \
  +test=reset_core,+engine=metal \
  +test=reset_reg,+engine=metal \
  +test=reset_min,+verilator+rand+reset+2,+verilator+seed+2,+engine=metal \
  +test=regs,+engine=metal

# With CONTROL bit [0] set every result is the first release's, so these runs
# must fail on the variable-length engine, where the write to 0x07 is ignored.
METAL_IGNORED_RUNS := \
  workload:+case=length_workload_ignored \
  one_slot:+case=length_bounds_ignored \
  mixed:+case=length_bounds_ignored \
  one_slot:+case=length_masked_ignored \
  backpressure:+case=length_masked_ignored \
  one_slot:+case=length_negative_ignored

METAL_ENGINE_RUNS := \
  special:+case=special,+engine=metal \
  sweep:+case=sweep,+engine=metal \
  workload:+case=length_workload,+engine=metal \
  fill_during_pass:+case=length_workload,+engine=metal \
  one_slot:+case=length_bounds,+engine=metal \
  one_slot:+case=length_masked,+engine=metal \
  mixed:+case=length_bounds,+engine=metal \
  backpressure:+case=length_masked,+engine=metal \
  one_slot:+case=length_negative,+engine=metal \
  control:+case=length_bounds,+engine=metal \
  control:+case=length_negative,+engine=metal \
  control_reset:+case=length_bounds,+verilator+rand+reset+2,+verilator+seed+3,+engine=metal \
  control_reset:+case=length_masked,+verilator+rand+reset+2,+verilator+seed+5,+engine=metal \
  $(addsuffix $(comma)+engine=metal,$(METAL_IGNORED_RUNS))

# On the variable-length engine the CONTROL runs must pass with every length
# applied, since 0x07 reads zero and ignores writes there.
METAL_OLDER_RUNS := \
  control:+case=length_bounds \
  control_reset:+case=length_bounds,+verilator+rand+reset+2,+verilator+seed+3

METAL_ENGINE_VECTORS := $(ECO_ENGINE_VECTORS) $(foreach name,length_bounds length_masked length_workload \
  length_negative,tests/cases/$(name)_ignored_results.hex)

metal_engine_ready = { grep -q 'plusargs("engine=' $(METAL_ENGINE_BENCH) && grep -q '_ignored' $(METAL_ENGINE_BENCH); }

$(METAL_ENGINE_DIR)/attn_engine_tb: $(METAL_APPLIED) $(METAL_ENGINE_BENCH) $(UNIT_MODELS) $(UNIT_DEPENDS) \
  mk/metal_bench.mk
	$(call eco_bench,metal-unit engine,attn_engine_tb,$(METAL_RTL),part top,$(METAL_ENGINE_BENCH))

# The sign-off runs of the variable-length engine on the metal engine, then
# the length, CONTROL and ignore-length runs.
metal-unit-engine: $(METAL_ENGINE_DIR)/attn_engine_tb $(METAL_ENGINE_VECTORS)
	@$(metal_engine_ready) || { echo "metal-unit engine: FAIL, $(METAL_ENGINE_BENCH) takes no +engine or no ignore-length case"; exit 1; }
	@status=0; index=0; \
	for run in $(METAL_PLAIN_RUNS); do \
	  index=$$((index + 1)); args=$$(echo $$run | tr , ' '); \
	  $(UNIT_RUN_CASE) "$$args" $(METAL_ENGINE_DIR)/plain$$index.log "BENCH PASS" \
	    $(call unit_run,attn_engine_tb,$(METAL_ENGINE_DIR),$$args) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "metal-unit engine plain: PASS"; else echo "metal-unit engine plain: FAIL"; exit 1; fi
	$(call eco_engine_cases,metal-unit engine cases,$(METAL_ENGINE_DIR),$(METAL_ENGINE_RUNS),pass)

# The same bench on the variable-length engine's copy of mk/eco.mk
METAL_OLDER_DIR := $(METAL_UNIT)/older

$(METAL_OLDER_DIR)/attn_engine_tb: $(ECO_APPLIED) $(METAL_ENGINE_BENCH) $(UNIT_MODELS) $(UNIT_DEPENDS) mk/metal_bench.mk
	$(call eco_bench,metal-unit older,attn_engine_tb,$(ECO_RTL),part top,$(METAL_ENGINE_BENCH))

metal-unit-older: $(METAL_OLDER_DIR)/attn_engine_tb $(METAL_ENGINE_VECTORS)
	@$(metal_engine_ready) || { echo "metal-unit older: FAIL, $(METAL_ENGINE_BENCH) takes no +engine or no ignore-length case"; exit 1; }
	$(call eco_engine_cases,metal-unit older control,$(METAL_OLDER_DIR),$(METAL_OLDER_RUNS),pass)
	@mkdir -p $(METAL_OLDER_DIR)/ignored && ln -sf $(METAL_OLDER_DIR)/attn_engine_tb $(METAL_OLDER_DIR)/ignored/
	$(call eco_engine_cases,metal-unit older ignored,$(METAL_OLDER_DIR)/ignored,$(METAL_IGNORED_RUNS),fail)

metal-unit:
	@$(PYTHON) scripts/make_each.py --label metal-unit --summary verdict --make "$(MAKE) --no-print-directory" \
	  metal-unit-engine metal-unit-older
