# GATE-LEVEL SIMULATION
# $(call gate_sim,FILE_LIST,TOP,PLUSARGS,LOG) runs a netlist bench in four
# states. Every register starts unknown and the specify blocks are left out,
# so the run shows what the logic alone makes known.
GATE_SIM := poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify
gate_sim = $(GATE_SIM) -f $(1) --top $(2) $(3) > $(4) 2>&1

# FLAT TIMING
# $(call flat_timer,SCRIPT,LOG) runs one timing session of both levels. The
# layout tool reads the SPEF of every partition copy with -path in seconds,
# where the stand-alone timer takes minutes. Its hook sets the delay model
# that sign-off uses.
flat_timer = TOOL_HOOKS=$(abspath tools/hooks) laypnr -threads 4 -no_init -exit $(1) > $(2) 2>&1
