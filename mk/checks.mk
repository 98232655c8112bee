# OWN SIGN-OFF CHECKS
# Each check ends on a line "NAME: PASS" or "NAME: FAIL" and exits non-zero
# with the latter, also when an input is missing or a tool stops.

include tools/checks.mk

.PHONY: check-scan-part check-scan-top check-reset-part check-reset-top check-targets check-flat check-ir \
  check-cases check-own

BUILD ?= build
CHECKS_BUILD := $(abspath $(BUILD))/checks
PYTHON ?= python3
CHECK_PART_BUILD := $(abspath $(BUILD))/attn_part
CHECK_TOP_BUILD := $(abspath $(BUILD))/attn_engine

# INPUTS
CHECK_PART_NETLIST ?= $(CHECK_PART_BUILD)/final/attn_part.v
CHECK_PART_CHAINS ?= $(CHECK_PART_BUILD)/cts/chains.txt
CHECK_PART_DEF ?= $(CHECK_PART_BUILD)/final/attn_part.def
CHECK_PART_FLOORPLAN_DEF ?= $(CHECK_PART_BUILD)/floorplan/floorplan.def
CHECK_PART_SPEF ?= $(CHECK_PART_BUILD)/final/attn_part.spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/final/attn_engine.v
CHECK_TOP_CHAINS ?= $(CHECK_TOP_BUILD)/cts/chains.txt
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/final/attn_engine.def
CHECK_TOP_SPEF ?= $(CHECK_TOP_BUILD)/final/attn_engine.spef
CHECK_PART_LEF ?= $(CHECK_TOP_BUILD)/views/attn_part.lef
CHECK_PART_SIGNOFF ?= $(abspath $(BUILD))/signoff/attn_part_full
CHECK_TOP_SIGNOFF ?= $(abspath $(BUILD))/signoff/attn_engine_full
# Spares taken into use by a metal-only change, none by default.
CHECK_TOP_USED_SPARES ?=

CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_STDCELL := $(CHECK_KIT)/verilog/stdcell
CHECK_MEMORY_MODELS := $(CHECK_KIT)/verilog/fakeram_256x128.v $(abspath rtl/models/fakeregfile_64x64.v)

# GATE-LEVEL MODELS
# $(call check_models,FOLDER,NETLIST,OPTIONS) writes the three-flavor cell
# models and a copy of NETLIST without fill into FOLDER.
check_models = $(PYTHON) scripts/gate_models.py --stdcell-dir $(CHECK_STDCELL) --cells-out $(1)/cells.v \
  --netlist $(2) --netlist-out $(1)/netlist.v $(3)

# SCAN FLUSH
# $(call check_scan,FOLDER,NETLIST,CHAINS,CHAIN_RANGE,WIDTH,BENCH,MODEL_OPTIONS,OTHER_FILES,USED_SPARES)
define check_scan
	@mkdir -p $(1)
	@$(call check_models,$(1),$(2),$(7))
	@$(PYTHON) scripts/check_scan.py prepare --chains $(3) --netlist $(1)/netlist.v --check $(4) \
	  --width $(5) --work $(1)$(if $(9), --used-spares $(9))
	@printf '%s\n' $(1)/cells.v $(8) $(1)/netlist.v $(abspath tests/gate/$(6).sv) > $(1)/files.f
	@$(call gate_sim,$(1)/files.f,$(6),$$(cat $(1)/plusargs),$(1)/sim.log) || \
	  { tail -20 $(1)/sim.log; echo "scan flush: FAIL: the simulation stopped, see $(1)/sim.log"; exit 1; }
	@$(PYTHON) scripts/check_scan.py judge --work $(1) --log $(1)/sim.log
endef

check-scan-part:
	$(call check_scan,$(CHECKS_BUILD)/scan_part,$(CHECK_PART_NETLIST),$(CHECK_PART_CHAINS),0-7,8,part_scan_tb,,$(CHECK_MEMORY_MODELS))

# The partitions are black boxes here, since the top owns chains 64 to 67
# alone and only wires the others through.
CHECK_SCAN_BOX = $(CHECKS_BUILD)/scan_top/attn_part_box.v
CHECK_SCAN_BOX_OPTIONS = --black-box $(CHECK_PART_NETLIST) --black-box-out $(CHECK_SCAN_BOX)

check-scan-top:
	$(call check_scan,$(CHECKS_BUILD)/scan_top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_CHAINS),64-67,68,engine_scan_tb,$(CHECK_SCAN_BOX_OPTIONS),$(CHECK_SCAN_BOX),$(CHECK_TOP_USED_SPARES))

# FOUR-STATE RESET
# The core reset is held for its minimum of 16 clk cycles, which the top's
# reset pipeline passes to each partition's rst_n unchanged in length, and
# the register port reset for its 4 reg_clk cycles.
CHECK_RESET_CYCLES := 16
CHECK_REG_RESET_CYCLES := 4
CHECK_IDLE_CYCLES := 64
CHECK_RESET_PLUSARGS := +reset_cycles=$(CHECK_RESET_CYCLES) +reg_reset_cycles=$(CHECK_REG_RESET_CYCLES) \
  +idle_cycles=$(CHECK_IDLE_CYCLES)

# $(call check_reset,FOLDER,NETLIST,BENCH,MODEL_OPTIONS,OTHER_FILES)
define check_reset
	@mkdir -p $(1)
	@$(call check_models,$(1),$(2),$(4))
	@printf '%s\n' $(1)/cells.v $(CHECK_MEMORY_MODELS) $(5) $(1)/netlist.v $(abspath tests/gate/$(3).sv) > $(1)/files.f
	@$(call gate_sim,$(1)/files.f,$(3),$(CHECK_RESET_PLUSARGS),$(1)/sim.log) || \
	  { tail -20 $(1)/sim.log; echo "reset check: FAIL: the simulation stopped, see $(1)/sim.log"; exit 1; }
	@$(PYTHON) scripts/check_reset.py --log $(1)/sim.log --idle $(CHECK_IDLE_CYCLES)
endef

check-reset-part:
	$(call check_reset,$(CHECKS_BUILD)/reset_part,$(CHECK_PART_NETLIST),part_reset_tb)

# The top runs with the routed partition netlist in every copy.
CHECK_RESET_PART = $(CHECKS_BUILD)/reset_top/attn_part.v
CHECK_RESET_PART_OPTIONS = --netlist $(CHECK_PART_NETLIST) --netlist-out $(CHECK_RESET_PART)

check-reset-top:
	$(call check_reset,$(CHECKS_BUILD)/reset_top,$(CHECK_TOP_NETLIST),engine_reset_tb,$(CHECK_RESET_PART_OPTIONS),$(CHECK_RESET_PART))

# FLOORPLAN AND CELL TARGETS
CHECK_LEFS := --lef "$(CHECK_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(CHECK_KIT)/lef/fakeram_256x128.lef \
  --lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef --lef $(CHECK_PART_LEF)
check_targets = $(PYTHON) scripts/check_targets.py --part-floorplan-def $(CHECK_PART_FLOORPLAN_DEF) \
  --part-def $(CHECK_PART_DEF) --top-def $(1) $(CHECK_LEFS) --utilization 54 --utilization-tolerance 1 \
  --channel-max-um 12 --slvt-max 28 --table $(2)

check-targets:
	@$(call check_targets,$(CHECK_TOP_DEF),$(CHECKS_BUILD)/targets/targets.txt)

# FLAT TIMING
# Both levels flat, every partition copy with its own SPEF, at both corners
# and in both modes, one session each.
CHECK_FLAT_RUNS := slow:func fast:func slow:shift fast:shift
CHECK_FLAT_SDC_func := $(abspath constraints/attn_engine.sdc)
CHECK_FLAT_SDC_shift := $(abspath constraints/attn_engine_shift.sdc)
# Tie-offs and the scan enable are constant in the functional mode, and the
# scan inputs reach only the scan muxes that it holds off.
CHECK_FLAT_UNTIMED := part_id,scan_en,scan_in
CHECK_PART_INSTANCES := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
check_flat_folder = $(CHECKS_BUILD)/flat/$(subst :,_,$(1))
# $(call check_flat_judge,BUDGETS,FOLDERS) judges the runs in FOLDERS.
check_flat_judge = $(PYTHON) scripts/check_flat.py --max-insertion-ps 600 --max-skew-ps 100 \
  --budgets $(1) --untimed $(CHECK_FLAT_UNTIMED) $(2)
check_flat_env = FLOW_DIR=$(abspath flow) FLAT_TOP=attn_engine FLAT_PART=attn_part FLAT_PART_CLOCK=clk \
  FLAT_PART_INSTANCES="$(CHECK_PART_INSTANCES)" FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PART_SPEF=$(CHECK_PART_SPEF) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF)

check-flat:
	@$(PYTHON) scripts/flat_runs.py --folder $(CHECKS_BUILD)/flat --sdc func=$(CHECK_FLAT_SDC_func) \
	  --sdc shift=$(CHECK_FLAT_SDC_shift) --timer '$(check_flat_env) $(call flat_timer,scripts/flat_timing.tcl,{log})' \
	  $(CHECK_FLAT_RUNS)
	@$(call check_flat_judge,signoff/attn_part.budgets.toml,$(foreach run,$(CHECK_FLAT_RUNS),\
	  $(call check_flat_folder,$(run))))

# STATIC DROP
# Each rail gets 1.0% in a partition and 2.0% in the top, 3% in all.
check_ir = $(PYTHON) scripts/check_ir.py --part $(1) --top $(2) --part-share 1.0 --top-share 2.0 --total 3.0

check-ir:
	@$(call check_ir,$(CHECK_PART_SIGNOFF),$(CHECK_TOP_SIGNOFF))

# BAD INPUTS
# Each check must fail on its own bad input, and for the reason that input
# was made for.
CHECK_CASES := $(CHECKS_BUILD)/cases

# $(call check_case,NAME,COMMAND,EXPECTED) runs COMMAND, which must fail with
# a line that matches EXPECTED. COMMAND is one command, without pipes or
# other shell operators.
check_case = @$(PYTHON) scripts/check_case.py --name $(1) --folder $(CHECK_CASES) --expect '$(3)' -- $(2)

# A case runs its check in a make of this file alone, with its own inputs.
CASE_RUN := -f mk/checks.mk CHECKS_BUILD=$(CHECK_CASES)/run
CASE_SCAN = $(MAKE) --no-print-directory check-scan-part $(CASE_RUN) CHECK_PART_NETLIST=$(CHECK_CASES)/scan_chain_cut.v
CASE_RESET = $(MAKE) --no-print-directory check-reset-part $(CASE_RUN) \
  CHECK_PART_NETLIST=$(CHECK_CASES)/reset_link_valid_unknown.v
CASE_TARGETS = $(call check_targets,$(CHECK_CASES)/targets_channel_wide.def,$(CHECK_CASES)/targets_channel_wide.txt)
CASE_FLAT = $(MAKE) --no-print-directory check-flat $(CASE_RUN) CHECK_FLAT_RUNS=slow:func \
  CHECK_FLAT_SDC_func=$(CHECK_CASES)/flat_period_short.sdc
# The budget case reads the slow run that the case above has just made.
CASE_FLAT_BUDGET = $(call check_flat_judge,$(CHECK_CASES)/flat_budget_short.toml,$(CHECK_CASES)/run/flat/slow_func)
# The top's own report may not exist yet, so the partition's stands in for it.
CASE_IR = $(call check_ir,$(CHECK_CASES)/ir_part_drop_high,$(CHECK_PART_SIGNOFF))

check-cases:
	@mkdir -p $(CHECK_CASES)
	$(PYTHON) tests/cases/scan_chain_cut.py $(CHECK_PART_NETLIST) $(CHECK_PART_CHAINS) $(CHECK_CASES)/scan_chain_cut.v
	$(call check_case,scan_chain_cut,$(CASE_SCAN),^ +5 .* FAIL$$)
	$(PYTHON) tests/cases/reset_link_valid_unknown.py $(CHECK_PART_NETLIST) $(CHECK_CASES)/reset_link_valid_unknown.v
	$(call check_case,reset_link_valid_unknown,$(CASE_RESET),link_valid unknown after the reset)
	$(PYTHON) tests/cases/targets_channel_wide.py $(CHECK_TOP_DEF) $(CHECK_CASES)/targets_channel_wide.def
	$(call check_case,targets_channel_wide,$(CASE_TARGETS),^channel u_part0 to u_part1 .*FAIL$$)
	$(PYTHON) tests/cases/flat_period_short.py $(CHECK_FLAT_SDC_func) $(CHECK_CASES)/flat_period_short.sdc
	$(call check_case,flat_period_short,$(CASE_FLAT),^slow +func +-[0-9.]+ .*FAIL: setup)
	$(PYTHON) tests/cases/flat_budget_short.py signoff/attn_part.budgets.toml $(CHECK_CASES)/flat_budget_short.toml
	$(call check_case,flat_budget_short,$(CASE_FLAT_BUDGET),budget: func u_part[0-7]/cmd_.* over its budget of 500 ps)
	$(PYTHON) tests/cases/ir_part_drop_high.py $(CHECK_PART_SIGNOFF) $(CHECK_CASES)/ir_part_drop_high
	$(call check_case,ir_part_drop_high,$(CASE_IR),VDD: partition over 1%)
	@echo "check cases: PASS"

# ALL
# Runs every check to the end and counts them.
CHECK_OWN := check-scan-part check-reset-part check-scan-top check-reset-top check-targets check-flat check-ir

check-own:
	@$(PYTHON) scripts/make_each.py --label checks --make "$(MAKE) --no-print-directory -f mk/checks.mk" $(CHECK_OWN)
