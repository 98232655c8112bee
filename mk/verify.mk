# UNIT TESTS
# A target ends on the line "unit NAME: PASS" or "unit NAME: FAIL" and exits
# non-zero with the latter.

include tools/unit.mk

.PHONY: unit unit-part unit-merge unit-length unit-cases unit-part-build unit-merge-build unit-length-build

UNIT_BUILD := $(abspath $(BUILD))/unit
UNIT_CASES := $(abspath tests/cases)
UNIT_RUN_CASE := bash tests/unit/run_case.sh
UNIT_PYTHON := OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON)
UNIT_DEPENDS := mk/verify.mk $(UNIT_TOOL_FILES)

# SIMULATION MODELS
# The kit's SRAM model ORs the write data into the old word, so the benches use
# a copy that writes the word as given.
UNIT_RAM := $(UNIT_BUILD)/models/fakeram_256x128.v
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(UNIT_RAM): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "the SRAM model fix did not apply to $<"; exit 1; }
	@mv $@.new $@

UNIT_MODELS := rtl/models/fakeregfile_64x64.v $(UNIT_RAM) $(UNIT_CELLS)

# VECTORS
UNIT_GEN_DEPENDS := tests/unit/case_files.py model/attn_model.py tests/cases/kv_main.hex \
  tests/cases/workload_info.hex tests/cases/workload_queries.hex

UNIT_PART_CASES := workload_p0 workload_p5 one_slot_p0 workload3_p2 mixed_p6 special_p3 special_p7 sweep_p0 \
  sweep_p4
UNIT_PART_VECTORS := $(foreach c,$(UNIT_PART_CASES),$(foreach k,info cmd link,tests/cases/unit_part_$(c)_$(k).hex))
UNIT_MERGE_CASES := empty_one empty_mixed lagging
UNIT_MERGE_VECTORS := $(foreach c,$(UNIT_MERGE_CASES),$(foreach k,info link drain results,tests/cases/unit_merge_$(c)_$(k).hex))
UNIT_LENGTH_VECTORS := $(foreach k,info queries results,tests/cases/unit_length_$(k).hex)

$(UNIT_PART_VECTORS) &: tests/unit/gen_part.py $(UNIT_GEN_DEPENDS) tests/cases/one_slot_info.hex \
  tests/cases/one_slot_queries.hex tests/cases/mixed_info.hex tests/cases/mixed_queries.hex \
  tests/cases/special_info.hex tests/cases/special_queries.hex tests/cases/kv_special.hex \
  tests/cases/sweep_info.hex tests/cases/sweep_queries.hex tests/cases/kv_sweep.hex
	$(UNIT_PYTHON) tests/unit/gen_part.py --out tests/cases

$(UNIT_MERGE_VECTORS) &: tests/unit/gen_merge.py $(UNIT_GEN_DEPENDS)
	$(UNIT_PYTHON) tests/unit/gen_merge.py --out tests/cases

$(UNIT_LENGTH_VECTORS) &: tests/unit/gen_length.py $(UNIT_GEN_DEPENDS)
	$(UNIT_PYTHON) tests/unit/gen_length.py --out tests/cases

unit-cases: $(UNIT_PART_VECTORS) $(UNIT_MERGE_VECTORS) $(UNIT_LENGTH_VECTORS)

# BENCHES
# $(call unit_bench,NAME,TOP,FILES,PARAMETERS) writes the file list and builds
# the two-state binary of one bench.
define unit_bench
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(3)) > $(@D)/files.f
	@echo "unit $(1): building $(2)"
	@$(call unit_compile,$(2),$(@D)/files.f,$(@D),$(4)) > $(@D)/build.log 2>&1 || \
	  { grep -m 20 -i 'error' $(@D)/build.log; echo "build failed, see $(@D)/build.log"; exit 1; }
endef

# $(call unit_cases,NAME,TOP,DIR,RUNS,PARAMETERS) runs each NAME:ARG,ARG of RUNS
# in both simulators and prints the closing line. Figures come from the
# four-state run alone.
define unit_cases
	@status=0; index=0; \
	for run in $(4); do \
	  index=$$((index + 1)); name=$${run%%:*}; \
	  args="+cases=$(UNIT_CASES) +case=$$name $$(echo $${run#*:} | tr , ' ')"; \
	  $(UNIT_RUN_CASE) "$$name $${run#*:} two-state" $(3)/run$$index.log "$(2) $$name: PASS" \
	    $(call unit_run,$(2),$(3),$${args/+figure=1/}) || status=1; \
	  $(UNIT_RUN_CASE) "$$name $${run#*:} four-state" $(3)/run$${index}_4state.log "$(2) $$name: PASS" \
	    $(call unit_run_4state,$(2),$(3)/files.f,$$args,$(5)) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "unit $(1): PASS"; else echo "unit $(1): FAIL"; exit 1; fi
endef

# PARTITION
UNIT_PART_DIR := $(UNIT_BUILD)/part
UNIT_PART_FILES := $(sort $(wildcard rtl/common/*.sv)) $(UNIT_MODELS) $(sort $(wildcard rtl/part/*.sv)) \
  tests/unit/attn_part_tb.sv
UNIT_PART_RUNS := \
  workload_p0:+credit_delay=4,+figure=1 \
  workload_p5:+credit_delay=9,+stalls=1,+burst=1,+seed=5 \
  workload_p0:+credit_delay=1,+stalls=1,+burst=1,+seed=3 \
  one_slot_p0:+credit_delay=2,+stalls=1,+burst=1,+seed=7 \
  workload3_p2:+credit_delay=5,+stalls=1,+burst=1,+seed=11 \
  mixed_p6:+credit_delay=3,+stalls=1,+seed=13 \
  special_p3:+credit_delay=4,+burst=1,+seed=17 \
  special_p7:+credit_delay=6,+stalls=1,+seed=19 \
  sweep_p0:+credit_delay=5,+seed=23 \
  sweep_p4:+credit_delay=2,+stalls=1,+seed=29 \
  mixed_p6:+credit_delay=3,+credit_hold=100

$(UNIT_PART_DIR)/attn_part_tb: $(UNIT_PART_FILES) $(UNIT_DEPENDS)
	$(call unit_bench,part,attn_part_tb,$(UNIT_PART_FILES))

unit-part-build: $(UNIT_PART_DIR)/attn_part_tb $(UNIT_PART_VECTORS)

unit-part:
	@$(MAKE) -s --no-print-directory unit-part-build || { echo "unit part: FAIL"; exit 1; }
	$(call unit_cases,part,attn_part_tb,$(UNIT_PART_DIR),$(UNIT_PART_RUNS))

# MERGE AND NORMALIZE
UNIT_MERGE_DIR := $(UNIT_BUILD)/merge
UNIT_MERGE_FILES := $(sort $(wildcard rtl/common/*.sv)) $(UNIT_MODELS) $(sort $(wildcard rtl/top/*.sv)) \
  tests/unit/attn_merge_tb.sv
UNIT_MERGE_RUNS := \
  empty_one:+ready_stalls=0 \
  empty_mixed:+ready_stalls=1,+seed=2 \
  lagging:+ready_stalls=1,+seed=3

$(UNIT_MERGE_DIR)/attn_merge_tb: $(UNIT_MERGE_FILES) $(UNIT_DEPENDS)
	$(call unit_bench,merge,attn_merge_tb,$(UNIT_MERGE_FILES))

unit-merge-build: $(UNIT_MERGE_DIR)/attn_merge_tb $(UNIT_MERGE_VECTORS)

unit-merge:
	@$(MAKE) -s --no-print-directory unit-merge-build || { echo "unit merge: FAIL"; exit 1; }
	$(call unit_cases,merge,attn_merge_tb,$(UNIT_MERGE_DIR),$(UNIT_MERGE_RUNS))

# LENGTH FIELD
UNIT_LENGTH_DIR := $(UNIT_BUILD)/length
UNIT_LENGTH_FILES := $(sort $(wildcard rtl/common/*.sv)) $(UNIT_MODELS) $(sort $(wildcard rtl/part/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) tests/unit/attn_length_tb.sv

$(UNIT_LENGTH_DIR)/attn_length_tb: $(UNIT_LENGTH_FILES) $(UNIT_DEPENDS)
	$(call unit_bench,length,attn_length_tb,$(UNIT_LENGTH_FILES))

unit-length-build: $(UNIT_LENGTH_DIR)/attn_length_tb $(UNIT_LENGTH_VECTORS)

unit-length:
	@$(MAKE) -s --no-print-directory unit-length-build || { echo "unit length: FAIL"; exit 1; }
	$(call unit_cases,length,attn_length_tb,$(UNIT_LENGTH_DIR),length:)

# ALL
unit:
	@status=0; \
	for name in part merge length; do $(MAKE) --no-print-directory unit-$$name || status=1; done; \
	if [ $$status -eq 0 ]; then echo "unit all: PASS"; else echo "unit all: FAIL"; exit 1; fi
