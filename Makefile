# Fornacite-CE build and checks. Every result under build/ is rebuilt from the committed files.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/fornacite_ce.toml

.PHONY: all test cases model-test unit check bench mutants coverage early signoff clean

all: placed

# MODEL AND CASES
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q model

# UNIT BENCHES
unit:
	bash tb/unit/run.sh
	bash tb/unit/run_sample.sh

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: placed
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# The whole sign-off: release 1.0's layout is rebuilt to GDS, the command runs every check and records its
# figures in runs/signoff.csv, and the project's own checks follow. The 1.1 ECO is built from 1.0's final
# database meanwhile, and is then signed off, recorded and run at the release bars, with its own checks. Every
# part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OWN_CHECKS := check-first-pass unit check-scan-shift check-reset-x clocks check-floorplan views

signoff: gds
	@mkdir -p $(ECO_DIR)
	@status=0; \
	$(MAKE) --no-print-directory eco-gds THREADS=4 > $(ECO_DIR)/build.log 2>&1 & eco_build=$$!; \
	$(SIGNOFF) --record --out build/signoff/full || { echo "signoff run failed"; status=1; }; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$eco_build || { tail -40 $(ECO_DIR)/build.log; echo "ECO build failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# OWN CHECKS
check: model-test unit check-bench-sizes check-first-pass

# CI ENTRY
# Coverage joined at RTL freeze. The 1.1 patches are applied and their testbenches run on the patched RTL.
test: model-test unit bench mutants coverage check-bench-sizes check-first-pass placed check-floorplan early eco-unit eco-bench

clean:
	rm -rf build/*

-include flow/flow.mk
-include tb/check.mk
-include tb/gate.mk
-include eco/eco.mk
