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

# The whole sign-off: the layout is built to GDS, the command runs every check and records its figures in
# runs/signoff.csv, then runs again at the release bars, once the recorded run has ended, while the project's own
# checks run. The GDS antenna check runs beside the recorded run from the start. Every part runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OWN_CHECKS := check-first-pass unit check-scan-shift check-reset-x check-exit-hold clocks check-floorplan views sram-paths sram-diodes clock-power wire-capacitance reset-paths reset-buffers reset-picture raised-gates power-split copy-race rtl-compare

signoff: gds
	@status=0; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory antenna-gds > build/signoff/antenna.log 2>&1 & antenna_run=$$!; \
	$(SIGNOFF) --record --out build/signoff/full || { echo "signoff run failed"; status=1; }; \
	$(SIGNOFF) --release --out build/signoff/release > build/signoff/release.log 2>&1 & release_run=$$!; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$antenna_run || { echo "own check antenna-gds failed"; status=1; }; \
	tail -5 build/signoff/antenna.log; \
	wait $$release_run || { echo "release run failed"; status=1; }; \
	tail -45 build/signoff/release.log; \
	exit $$status

# OWN CHECKS
check: model-test unit check-bench-sizes check-first-pass formal-take check-reset-drop

# CI ENTRY
# Coverage joined at RTL freeze.
test: model-test unit bench mutants coverage check-bench-sizes check-first-pass formal-take check-reset-drop placed check-floorplan sram-diodes-demo antenna-gds-demo early

clean:
	rm -rf build/*

-include flow/flow.mk
-include tb/check.mk
-include tb/gate.mk
-include tb/reset_drop.mk
