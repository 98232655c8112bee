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
