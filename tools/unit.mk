# UNIT TEST SIMULATORS

# $(call unit_compile,TOP,FILE_LIST,BUILD_DIR,PARAMETERS) builds BUILD_DIR/TOP.
# The kit's cell and macro models carry specify blocks and no timescale, which
# only draw warnings here. A port left open is an error, because the
# four-state simulator reads it as Z.
UNIT_VERILATOR := verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Werror-PINMISSING
unit_compile = $(UNIT_VERILATOR) --top-module $(1) -f $(2) -Mdir $(3) -o $(1) $(foreach p,$(4),-G$(p))

# $(call unit_run,TOP,BUILD_DIR,PLUSARGS) runs a compiled bench.
unit_run = $(2)/$(1) $(3)

# $(call unit_run_4state,TOP,FILE_LIST,PLUSARGS,PARAMETERS) compiles and runs
# in four states; it exits 1 on $error, $fatal or a failed assertion.
UNIT_POPPY := poppy sim --threads 4 --build-threads 4 --seed 1
unit_run_4state = $(UNIT_POPPY) -f $(2) --top $(1) $(foreach p,$(4),-G$(p)) $(3)

UNIT_TOOL_FILES := tools/unit.mk
