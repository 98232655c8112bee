# CONTINUOUS INTEGRATION
# Each step runs to the end even when an earlier one failed; the last line
# counts them. A step's log is in build/ci/STEP.log.

CI_BUILD := $(abspath $(BUILD))/ci
CI_STEPS ?= model-test unit function part-ci part-cases top-early top-check top-check-cases

.PHONY: ci function function-part function-engine part-cases top-early

# FUNCTION
# The sign-off command runs the testbench, coverage and the mutants; each
# level gets its own output folder, since a run empties its folder first. The
# two levels run side by side.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

function:
	$(MAKE) --no-print-directory -j 2 function-part function-engine

function-part:
	signoff run signoff/attn_part.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION) \
	  --out $(BUILD)/signoff/function_attn_part > $(BUILD)/signoff/function_attn_part.log 2>&1; \
	  status=$$?; tail -15 $(BUILD)/signoff/function_attn_part.log; exit $$status

function-engine:
	signoff run signoff/attn_engine.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION) \
	  --out $(BUILD)/signoff/function_attn_engine > $(BUILD)/signoff/function_attn_engine.log 2>&1; \
	  status=$$?; tail -15 $(BUILD)/signoff/function_attn_engine.log; exit $$status

# BAD INPUTS
# Each of the project's own checks must fail on its bad case.
part-cases: part-gate-cases part-equivalence-case part-check-cases

ci:
	@mkdir -p $(CI_BUILD) $(BUILD)/signoff; passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; failures="$$failures $$step"; \
	  fi; \
	  echo "ci $$step: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  tail -12 $(CI_BUILD)/$$step.log | sed 's/^/    /'; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
