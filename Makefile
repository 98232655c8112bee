# Snohomish-ATTN build. The tool layer is in tools/tools.mk, the stage recipes
# that both levels share are in mk/stages.mk, and the flow of each level is
# in mk/part.mk and mk/top.mk.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

.PHONY: all ci test cases model-test signoff clean

all: ci

include tools/tools.mk
include mk/stages.mk
include mk/part.mk
include mk/part_backend.mk
include mk/top.mk
include mk/top_backend.mk
include mk/verify.mk
include mk/checks.mk
include mk/eco.mk
include mk/metal_bench.mk
include mk/eco_layout.mk
include mk/metal.mk
include mk/metal_checks.mk
include mk/spare_trial.mk
include mk/proofs.mk
include mk/ci.mk
include mk/handoff.mk

# REFERENCE MODEL AND VECTORS
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

# SIGN-OFF
# Every level from synthesis to GDS, the sign-off command at each level (the
# partition first, since the top's levels check reads its run), then the
# project's own scripts, the spare plan on the final layouts and the proofs of
# the final netlists; then the same for the ECO'd engine and for the metal
# engine, whose digests also hold the four earlier layouts to release_02's.
# Each step runs even when one before it failed.
SIGNOFF_STEPS := part-final part-fill-swap-case part-signoff top-final top-signoff check-own check-cases \
  part-spares-final top-spares-final part-equivalence-final part-equivalence-final-case \
  top-equivalence-final top-equivalence-final-case \
  eco-part-final eco-part-signoff eco-top-final eco-top-signoff eco-check-own eco-cells-cases \
  eco-part-equivalence-final eco-part-equivalence-final-case eco-top-equivalence-final eco-top-equivalence-final-case \
  metal-changes metal-changes-case metal-final metal-signoff metal-check-own metal-check-cases metal-spares-final \
  metal-report metal-digests metal-equivalence-final metal-equivalence-final-case

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff step $$step: FAIL"; }; \
	done; \
	test $$failed -eq 0
