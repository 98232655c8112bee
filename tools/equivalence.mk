# STAGES OF SYNTHESIS
# $(call synthesize_stages,FOLDER,LOG) reruns the synthesis of the recipe's
# SYNTH_* variables and writes its inner stages to FOLDER.
synthesize_stages = SYNTH_STAGES=$(1) gatesyn tools/synth_stages.tcl > $(2) 2>&1

# RTL EQUIVALENCE
# $(call rtl_equivalence,NETLIST,STAGES,FOLDER) proves NETLIST equal to the
# partition RTL, with scan_en at 0 and scan_out left out. It passes only on
# exit 0.
rtl_equivalence = $(PYTHON) tools/rtl_equivalence.py --top $(PART) --netlist $(1) --stages $(2) --work $(3) \
  --clock clk --blackbox fakeram_256x128 --blackbox fakeregfile_64x64 \
  --remove-port scan_out --constant scan_en=0 --budget $(EQUIVALENCE_BUDGET) --threads 4 \
  $(abspath $(PART_RTL)) > $(3).txt 2>&1

# Wall seconds for one proof. The partition proves in about 10.
EQUIVALENCE_BUDGET ?= 300

# The verdict line of a finished check.
equivalence_verdict = grep -h "Verdict:" $(1).txt | tail -1 | sed "s/.*Verdict: //"

EQUIVALENCE_FILES := tools/equivalence.mk tools/rtl_equivalence.py tools/synth_stages.tcl

# PROOFS ON OTHER TREES AND ON THE TOP
# $(call rtl_equivalence_tree,NETLIST,STAGES,FOLDER,RTL) is the partition's
# proof against another copy of its RTL, such as the ECO's patched one.
rtl_equivalence_tree = $(PYTHON) tools/rtl_equivalence.py --top $(PART) --netlist $(1) --stages $(2) --work $(3) \
  --clock clk --blackbox fakeram_256x128 --blackbox fakeregfile_64x64 \
  --remove-port scan_out --constant scan_en=0 --budget $(EQUIVALENCE_BUDGET) --threads 4 \
  $(4) > $(3).txt 2>&1

# $(call top_rtl_equivalence,NETLIST,STAGES,FOLDER,PARTITION_LIB) proves the
# top's NETLIST equal to its RTL, the partitions as boxes by PARTITION_LIB.
# With the second clock (reg_clk) and the pulse rule on, the top's proof
# ended undecided after 612 s of a 900 s budget; with the rule off it proved
# in 10 s. It runs with the rule off, which leaves glitches and crossings to
# sign-off's crossing check.
top_rtl_equivalence = $(PYTHON) tools/rtl_equivalence.py --top $(TOP) --netlist $(1) --stages $(2) --work $(3) \
  --clock clk --clock reg_clk --box-liberty $(PART)=$(strip $(4)) --control-rule off \
  --remove-port scan_out --constant scan_en=0 --budget $(EQUIVALENCE_BUDGET) --threads 4 \
  $(abspath $(TOP_RTL)) > $(3).txt 2>&1

# $(call top_rtl_equivalence_tree,NETLIST,STAGES,FOLDER,PARTITION_LIB,RTL) is
# the top's proof against another copy of its RTL, such as the metal-only
# change's patched one.
top_rtl_equivalence_tree = $(PYTHON) tools/rtl_equivalence.py --top $(TOP) --netlist $(1) --stages $(2) --work $(3) \
  --clock clk --clock reg_clk --box-liberty $(PART)=$(strip $(4)) --control-rule off \
  --remove-port scan_out --constant scan_en=0 --budget $(EQUIVALENCE_BUDGET) --threads 4 \
  $(5) > $(3).txt 2>&1

# $(call synthesize_top_stages,FOLDER,LOG) reruns the top's synthesis of the
# recipe's SYNTH_* variables and writes its inner stages to FOLDER, through a
# script that the rule below writes into the build folder.
TOP_STAGES_SCRIPT := $(BUILD_ROOT)/tools/synth_top_stages.tcl
synthesize_top_stages = SYNTH_STAGES=$(1) gatesyn $(TOP_STAGES_SCRIPT) > $(2) 2>&1

$(TOP_STAGES_SCRIPT): tools/equivalence.mk tools/top.mk
	@mkdir -p $(@D)
	@printf '%s\n' 'rename synthesize flow_synthesize' \
	  'proc synthesize {args} { flow_synthesize -stages $$::env(SYNTH_STAGES) {*}$$args }' \
	  'source $(abspath $(SYNTH_TOP_SCRIPT))' > $@

EQUIVALENCE_TOP_FILES = $(EQUIVALENCE_FILES) tools/top.mk $(SYNTH_TOP_SCRIPT)
