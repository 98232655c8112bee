# VARIABLE-LENGTH CHANGE
# The frozen RTL stays as it is. The change is the patch in eco/, applied to a
# copy of rtl/ in the build folder, and every target below reads that copy.

.PHONY: eco-rtl eco-synth eco-unit eco-unit-part eco-unit-engine eco-unit-frozen eco-unit-frozen-part \
  eco-unit-frozen-engine

ECO_PATCH := eco/variable_length.patch
ECO_BUILD := $(abspath $(BUILD))/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_APPLIED := $(ECO_BUILD)/applied.log

# PATCHED COPY

# Only a patch that fits the frozen files exactly is taken: an offset, fuzz or
# rejected hunk fails, and so does a file outside rtl/part.
eco-rtl: $(ECO_APPLIED)

$(ECO_APPLIED):
	@$(PYTHON) scripts/eco_rtl.py --rtl rtl --patch $(ECO_PATCH) --build $(ECO_BUILD) --log $@
$(eval $(call stage_inputs,$(ECO_APPLIED),$(ECO_PATCH) $(wildcard rtl/*/*) mk/eco.mk scripts/eco_rtl.py))

# SYNTHESIS

# The patched partition is synthesized as the frozen one is, and its cell and
# register counts are set against the frozen netlist. The register lists name
# the flops that the layout ECO must add.
ECO_SYNTH := $(abspath $(BUILD))/$(PART)-eco/synth
ECO_NETLIST := $(ECO_SYNTH)/$(PART).v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): | $(PART_NETLIST)
	@mkdir -p $(ECO_SYNTH)
	@if ! $(call part_synth_env,$(ECO_SYNTH)) \
	  SYNTH_RTL="$$(ls $(ECO_RTL)/part/*.sv $(ECO_RTL)/common/*.sv | tr '\n' ' ')" \
	  $(call synthesize,$(ECO_SYNTH)/synth.log); then \
	  echo "eco-synth failed, see $(ECO_SYNTH)/synth.log"; tail -20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; \
	fi
	@$(PYTHON) scripts/eco_registers.py --frozen $(PART_NETLIST) --patched $@ \
	  --frozen-results $(PART_BUILD)/synth/reports/results.txt --patched-results $(ECO_SYNTH)/reports/results.txt \
	  --out $(ECO_SYNTH)
$(eval $(call stage_inputs,$(ECO_NETLIST),$(ECO_APPLIED) $(ECO_PATCH) $(PART_SYNTH_INPUTS)))

# BENCHES ON THE PATCHED COPY

# The length runs need a partition bench that drives part_id from the case
# and reads the length KV set, and an engine bench that takes +case. Without
# these the length runs fail plainly, before any of them starts.
ECO_UNIT := $(ECO_BUILD)/unit
ECO_PART_BENCH ?= tests/unit/attn_part_tb.sv
ECO_ENGINE_BENCH ?= tb/attn_engine_tb.sv

ECO_PART_RUNS := \
  length_bounds_p0:+credit_delay=4 \
  length_bounds_p7:+credit_delay=5,+stalls=1,+seed=41 \
  length_workload_p5:+credit_delay=9,+stalls=1,+burst=1,+seed=31 \
  length_masked_p4:+credit_delay=4,+burst=1,+seed=37 \
  length_masked_p6:+credit_delay=6,+stalls=1,+seed=43 \
  length_negative_p1:+credit_delay=3,+stalls=1,+seed=47 \
  length_negative_p5:+credit_delay=7,+burst=1,+seed=53 \
  length_negative_p6:+credit_delay=2,+stalls=1,+burst=1,+seed=59 \
  length_negative_p7:+credit_delay=5,+seed=61
ECO_ENGINE_RUNS := \
  workload:+case=length_workload \
  fill_during_pass:+case=length_workload \
  one_slot:+case=length_bounds \
  one_slot:+case=length_masked \
  mixed:+case=length_bounds \
  backpressure:+case=length_masked \
  one_slot:+case=length_negative \
  mixed:+case=length_negative \
  backpressure:+case=length_negative

ECO_PART_VECTORS := $(foreach run,$(ECO_PART_RUNS),$(foreach kind,info cmd link, \
  tests/cases/unit_part_$(firstword $(subst :, ,$(run)))_$(kind).hex))
ECO_ENGINE_VECTORS := $(foreach name,length_bounds length_masked length_workload length_negative, \
  $(foreach kind,info queries results,tests/cases/$(name)_$(kind).hex)) tests/cases/kv_length.hex \
  tests/cases/kv_negative.hex

eco_part_ready = { grep -q kv_length $(ECO_PART_BENCH) && ! grep -qE "\.part_id\(3'd[0-7]\)" $(ECO_PART_BENCH); }
eco_engine_ready = { grep -q 'plusargs("case=' $(ECO_ENGINE_BENCH) && grep -q kv_length $(ECO_ENGINE_BENCH); }

# $(call eco_bench,LABEL,TOP,RTL_ROOT,FOLDERS,BENCH) writes the file list of
# a bench on one RTL tree and builds its two-state binary.
define eco_bench
	@mkdir -p $(@D)
	@{ ls $(3)/common/*.sv; printf '%s\n' $(abspath $(UNIT_MODELS)); \
	  for folder in $(4); do ls $(3)/$$folder/*.sv; done; echo $(abspath $(5)); } > $(@D)/files.f
	@echo "$(1): building $(2)"
	@$(call unit_compile,$(2),$(@D)/files.f,$(@D)) > $(@D)/build.log 2>&1 || \
	  { grep -m 20 -i 'error' $(@D)/build.log; echo "build failed, see $(@D)/build.log"; exit 1; }
endef

# $(call eco_engine_cases,LABEL,DIR,RUNS,EXPECT) runs each TEST:ARG,ARG of RUNS
# on the engine bench in DIR. A run counts only if the bench loaded the case
# that it was given. With EXPECT pass it must end on BENCH PASS, with EXPECT
# fail on BENCH FAIL after mismatches. Verilator's exit code is 0 in both.
eco_engine_cases = @$(PYTHON) scripts/eco_runs.py cases --label "$(1)" --bench "$(call unit_run,attn_engine_tb,$(2),)" \
  --dir $(2) --expect $(4) $(3)

ECO_PART_DIR := $(ECO_UNIT)/part
ECO_ENGINE_DIR := $(ECO_UNIT)/engine
ECO_BENCHES := $(ECO_UNIT)/benches.txt

# The bench files can be set on the command line, so the binaries also depend
# on a note of which ones were built. The note changes only with the choice.
$(ECO_BENCHES): FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(ECO_PART_BENCH)) $(abspath $(ECO_ENGINE_BENCH))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(ECO_PART_DIR)/attn_part_tb: $(ECO_APPLIED) $(ECO_PART_BENCH) $(ECO_BENCHES) $(UNIT_MODELS) $(UNIT_DEPENDS) mk/eco.mk
	$(call eco_bench,eco-unit part,attn_part_tb,$(ECO_RTL),part,$(ECO_PART_BENCH))

$(ECO_ENGINE_DIR)/attn_engine_tb: $(ECO_APPLIED) $(ECO_ENGINE_BENCH) $(ECO_BENCHES) $(UNIT_MODELS) $(UNIT_DEPENDS) mk/eco.mk
	$(call eco_bench,eco-unit engine,attn_engine_tb,$(ECO_RTL),part top,$(ECO_ENGINE_BENCH))

# Every partition case of the first release, then the length cases, in both
# simulators. The vectors of the first release are only checked for here,
# because their rule in the unit tests would rewrite tests/cases.
eco-unit-part: $(ECO_PART_DIR)/attn_part_tb $(ECO_PART_VECTORS)
	@for file in $(UNIT_PART_VECTORS); do test -f $$file || { echo "unit eco-part: FAIL, no $$file"; exit 1; }; done
	$(call unit_cases,eco-part,attn_part_tb,$(ECO_PART_DIR),$(UNIT_PART_RUNS))
	@$(eco_part_ready) || { echo "unit eco-part-length: FAIL, $(ECO_PART_BENCH) ties part_id to 0 or reads no length KV set"; exit 1; }
	@mkdir -p $(ECO_PART_DIR)/length && ln -sf $(ECO_PART_DIR)/attn_part_tb $(ECO_PART_DIR)/files.f $(ECO_PART_DIR)/length/
	$(call unit_cases,eco-part-length,attn_part_tb,$(ECO_PART_DIR)/length,$(ECO_PART_RUNS))

# The sign-off runs of the first release, as the sign-off configuration lists
# them, then the length runs, in the two-state simulator that sign-off uses.
eco-unit-engine: $(ECO_ENGINE_DIR)/attn_engine_tb $(ECO_ENGINE_VECTORS)
	@$(PYTHON) scripts/eco_runs.py release --label "eco-unit engine" \
	  --bench "$(call unit_run,attn_engine_tb,$(ECO_ENGINE_DIR),)" --dir $(ECO_ENGINE_DIR) --design designs/attn_engine.json
	@$(eco_engine_ready) || { echo "eco-unit engine length: FAIL, $(ECO_ENGINE_BENCH) takes no +case or knows no length KV set"; exit 1; }
	$(call eco_engine_cases,eco-unit engine length,$(ECO_ENGINE_DIR),$(ECO_ENGINE_RUNS),pass)

eco-unit:
	@$(PYTHON) scripts/make_each.py --label eco-unit --summary verdict --make "$(MAKE) --no-print-directory" \
	  eco-unit-part eco-unit-engine

# FROZEN RTL

# The length runs must fail on the frozen RTL, on result mismatches alone, so
# that they are known to see the change. Two-state runs only.
ECO_FROZEN_PART_DIR := $(ECO_BUILD)/frozen/part
ECO_FROZEN_ENGINE_DIR := $(ECO_BUILD)/frozen/engine

$(ECO_FROZEN_PART_DIR)/attn_part_tb: $(wildcard rtl/*/*) $(ECO_PART_BENCH) $(ECO_BENCHES) $(UNIT_MODELS) $(UNIT_DEPENDS) \
  mk/eco.mk
	$(call eco_bench,eco-unit-frozen part,attn_part_tb,$(abspath rtl),part,$(ECO_PART_BENCH))

$(ECO_FROZEN_ENGINE_DIR)/attn_engine_tb: $(wildcard rtl/*/*) $(ECO_ENGINE_BENCH) $(ECO_BENCHES) $(UNIT_MODELS) \
  $(UNIT_DEPENDS) mk/eco.mk
	$(call eco_bench,eco-unit-frozen engine,attn_engine_tb,$(abspath rtl),part top,$(ECO_ENGINE_BENCH))

eco-unit-frozen-part: $(ECO_FROZEN_PART_DIR)/attn_part_tb $(ECO_PART_VECTORS)
	@$(eco_part_ready) || { echo "eco-unit-frozen part: FAIL, $(ECO_PART_BENCH) ties part_id to 0 or reads no length KV set"; exit 1; }
	@$(PYTHON) scripts/eco_runs.py frozen --label "eco-unit-frozen part" \
	  --bench "$(call unit_run,attn_part_tb,$(ECO_FROZEN_PART_DIR),)" --dir $(ECO_FROZEN_PART_DIR) --cases $(UNIT_CASES) \
	  $(ECO_PART_RUNS)

eco-unit-frozen-engine: $(ECO_FROZEN_ENGINE_DIR)/attn_engine_tb $(ECO_ENGINE_VECTORS)
	@$(eco_engine_ready) || { echo "eco-unit-frozen engine: FAIL, $(ECO_ENGINE_BENCH) takes no +case or knows no length KV set"; exit 1; }
	$(call eco_engine_cases,eco-unit-frozen engine,$(ECO_FROZEN_ENGINE_DIR),$(ECO_ENGINE_RUNS),fail)

eco-unit-frozen:
	@$(PYTHON) scripts/make_each.py --label eco-unit-frozen --summary verdict --make "$(MAKE) --no-print-directory" \
	  eco-unit-frozen-part eco-unit-frozen-engine
