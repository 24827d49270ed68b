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
	bash tb/unit/run_occ_switch.sh

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: placed
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# The whole sign-off: release 2.0's layout is rebuilt to GDS and the 2.1 ECO is built on it, while the command
# runs every check on 2.0 and records its figures in runs/signoff.csv, then runs again at the release bars, once
# the recorded run has ended, while the project's own checks run. The ECO is then signed off the same way
# (eco/eco.mk). Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OWN_CHECKS := check-first-pass unit check-scan-shift check-reset-x check-exit-hold clocks check-floorplan views sram-paths clock-power wire-capacitance

signoff: gds
	@status=0; \
	mkdir -p build/signoff build/eco; \
	$(MAKE) --no-print-directory eco-gds eco-synth > build/eco/build.log 2>&1 & eco_build=$$!; \
	$(SIGNOFF) --record --out build/signoff/full || { echo "signoff run failed"; status=1; }; \
	$(SIGNOFF) --release --out build/signoff/release > build/signoff/release.log 2>&1 & release_run=$$!; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$release_run || { echo "release run failed"; status=1; }; \
	tail -45 build/signoff/release.log; \
	wait $$eco_build || { echo "ECO build failed, see build/eco/build.log"; tail -20 build/eco/build.log; status=1; }; \
	$(MAKE) --no-print-directory eco-signoff || { echo "ECO sign-off failed"; status=1; }; \
	exit $$status

# OWN CHECKS
check: model-test unit check-bench-sizes check-first-pass

# CI ENTRY
# Coverage joined at RTL freeze. The 2.1 ECO's unit benches and top bench run on the patched copy.
test: model-test unit bench mutants coverage check-bench-sizes check-first-pass placed check-floorplan early eco-unit eco-bench

clean:
	rm -rf build/*

-include flow/flow.mk
-include tb/check.mk
-include tb/gate.mk
-include eco/eco.mk
