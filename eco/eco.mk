# RELEASE 2.1 ECO
# Release 2.1 fixes the record stream and the APB read data as a functional ECO on release 2.0's routed
# database. The 2.0 RTL, testbench and flow stay as they are: the RTL and testbench changes are patches applied
# to a copy under build/eco/tree, and the ECO stages start from 2.0's final database, which they only read.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/fornacite_ce_eco2.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)
ECO_FINAL_ODB := $(ECO_FLOW_DIR)/eco_final.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/eco_final.def
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/eco_final.gds
ECO_FINAL_NETLIST := $(ECO_FLOW_DIR)/fornacite_ce_eco_final.v
ECO_CHAIN_REPORT := $(ECO_FLOW_DIR)/reports/scan_chains.rpt

ECO_STAMPED := $(wildcard eco/*.patch eco/*.tcl eco/*.sv eco/*.py tb/*.sv tb/*.sh tb/unit/* scripts/*.sh model/*.py)
$(shell for f in $(ECO_STAMPED); do s=$(STAMP_DIR)/$$f.md5; mkdir -p $$(dirname $$s); \
  md5sum $$f | cmp -s - $$s 2>/dev/null || md5sum $$f > $$s; done)

.PHONY: eco-tree eco-synth eco-unit eco-bench eco-mutants eco-coverage eco-test

# PATCHED COPY
eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(call stamp,eco/rtl.patch eco/tb.patch $(wildcard tb/*.sv tb/*.sh tb/unit/* scripts/*.sh model/*.py)) $(FLOW_RTL) $(FLOW_COMMON) $(call stamp,flow/synth.tcl)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb flow scripts model tests $(ECO_TREE)/
	cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	if [ -s eco/tb.patch ]; then cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch; fi
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The 2.0 synthesis script runs unchanged inside the copy, so the netlist that equivalence compares against is
# made exactly as 2.0's was.
eco-synth: $(ECO_DIR)/synth/fornacite_ce.v

$(ECO_DIR)/synth/fornacite_ce.v: $(ECO_TREE)/patched $(SYNTH_PARAMETERS)
	@mkdir -p $(ECO_DIR)/synth
	@start=$$(date +%s); \
	(cd $(ECO_TREE) && $(YOSYS) -c flow/synth.tcl) > $(ECO_DIR)/synth/synth.log 2>&1; status=$$?; \
	echo "eco_synth $$(( $$(date +%s) - start )) s exit $$status"; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_DIR)/synth/synth.log; exit $$status; fi
	cp $(ECO_TREE)/build/synth/fornacite_ce.v $@

# GATES OF THE PATCH
# The changed next-state logic, written against the registers that the 2.0 netlist already has, is mapped on
# its own to the kit's cells with the 2.0 synthesis settings. The insertion stage copies it into the database.
$(ECO_DIR)/patch/patch.json: $(call stamp,eco/patch.sv eco/patch_synth.tcl) $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)/patch
	$(YOSYS) -c eco/patch_synth.tcl > $(ECO_DIR)/patch/synth.log 2>&1 || { tail -30 $(ECO_DIR)/patch/synth.log; exit 1; }

# BENCHES ON THE PATCHED RTL
eco-unit: $(ECO_TREE)/patched
	cd $(ECO_TREE) && bash tb/unit/run.sh && bash tb/unit/run_sample.sh && bash tb/unit/run_occ_switch.sh

eco-bench: $(ECO_TREE)/patched
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: $(ECO_TREE)/patched
	$(ECO_SIGNOFF) --only mutants --out build/signoff/eco_mutants

eco-coverage: $(ECO_TREE)/patched
	$(ECO_SIGNOFF) --only coverage --out build/signoff/eco_coverage

eco-test: eco-unit eco-bench

# ECO STAGES
# Each stage reads the previous database under build/eco/flow and saves its own. The four repair rounds are
# release 2.0's script, run in the ECO's folder.
ECO_COMMON := $(call stamp,eco/eco_common.tcl) $(FLOW_COMMON) $(FLOW_SDC)
ECO_ROUND := $(call stamp,eco/eco_run.tcl flow/eco.tcl flow/extract.tcl) $(ECO_COMMON)

define eco_stage
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(2) $(OPENROAD) -exit -no_init eco/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO_FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_FLOW_DIR)/logs/$(3).log; exit $$status; fi
endef

define eco_round
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@start=$$(date +%s); \
	ECO_SCRIPT=extract EXTRACT_STAGE=$(2) $(OPENROAD) -exit -no_init eco/eco_run.tcl > $(ECO_FLOW_DIR)/logs/$(3)_extract.log 2>&1 && \
	ECO_SCRIPT=eco ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) -exit -no_init eco/eco_run.tcl > $(ECO_FLOW_DIR)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO_FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_FLOW_DIR)/logs/$(3).log; exit $$status; fi
endef

.PHONY: eco-insert eco-route eco-gds eco-chains
eco-insert: $(ECO_FLOW_DIR)/1_insert.odb
eco-route: $(ECO_FLOW_DIR)/2_route.odb
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FLOW_DIR)/1_insert.odb: $(call stamp,eco/eco_insert.tcl) $(ECO_COMMON) $(ECO_DIR)/patch/patch.json $(FINAL_ODB)
	$(call eco_stage,eco_insert,,1_insert)

$(ECO_FLOW_DIR)/2_route.odb: $(call stamp,eco/eco_route.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/1_insert.odb
	$(call eco_stage,eco_route,,2_route)

$(ECO_FLOW_DIR)/3_eco_func.odb: $(ECO_ROUND) $(ECO_FLOW_DIR)/2_route.odb
	$(call eco_round,func,2_route,3_eco_func)

$(ECO_FLOW_DIR)/4_eco_shift.odb: $(ECO_ROUND) $(ECO_FLOW_DIR)/3_eco_func.odb
	$(call eco_round,shift,3_eco_func,4_eco_shift)

$(ECO_FLOW_DIR)/5_eco_capture.odb: $(ECO_ROUND) $(ECO_FLOW_DIR)/4_eco_shift.odb
	$(call eco_round,capture,4_eco_shift,5_eco_capture)

$(ECO_FLOW_DIR)/6_eco_last.odb: $(ECO_ROUND) $(ECO_FLOW_DIR)/5_eco_capture.odb
	$(call eco_round,func,5_eco_capture,6_eco_last)

$(ECO_FINAL_ODB): $(call stamp,eco/eco_final.tcl eco/eco_chains.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/6_eco_last.odb
	$(call eco_stage,eco_final,,eco_final)

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_CHAIN_REPORT): $(ECO_FINAL_ODB)

eco-chains: $(ECO_CHAIN_REPORT)

$(ECO_FINAL_GDS): $(call stamp,flow/stream.py) $(ECO_FINAL_ODB)
	@start=$$(date +%s); \
	$(KLAYOUT) -zz \
	  -rd def_file=$(ECO_FINAL_DEF) \
	  -rd top=fornacite_ce \
	  -rd tech=$(call flow_setting,klayout_tech) \
	  -rd layer_map=$(call flow_setting,layer_map) \
	  -rd lefs="$(call flow_setting,tech_lef cell_lef macro_lefs)" \
	  -rd gds_files="$(call flow_setting,cell_gds macro_gds)" \
	  -rd out=$@ \
	  -r flow/stream.py > $(ECO_FLOW_DIR)/logs/eco_stream.log 2>&1; status=$$?; \
	echo "eco_stream $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO_FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_FLOW_DIR)/logs/eco_stream.log; rm -f $@; exit $$status; fi

# HAND-OFF VIEWS OF 2.1
# The 2.0 view script writes them from the ECO's final database, one session per view and corner as for 2.0,
# three at a time.
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views eco-check-views
eco-views: $(ECO_VIEWS_DIR)/written
	$(MAKE) --no-print-directory eco-check-views

$(ECO_VIEWS_DIR)/written: $(call stamp,flow/views.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(ECO_FINAL_GDS)
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)/logs
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/fornacite_ce.gds
	cp $(ECO_FINAL_NETLIST) $(ECO_VIEWS_DIR)/fornacite_ce.v
	@export VIEW_DB=$(ECO_FINAL_ODB) VIEW_DIR=$(ECO_VIEWS_DIR); \
	status=0; \
	for group in "abstract extraction" "slow typical fast" "func shift capture"; do \
	  pids=""; \
	  for view in $$group; do \
	    VIEW=$$view $(OPENROAD) -exit -no_init flow/views.tcl > $(ECO_VIEWS_DIR)/logs/$$view.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "a view session failed, see $(ECO_VIEWS_DIR)/logs"; exit 1; fi; \
	  case "$$group" in abstract*) \
	    cp $(ECO_VIEWS_DIR)/extraction/fornacite_ce.spef $(ECO_VIEWS_DIR)/fornacite_ce_typical.spef && \
	    cp $(ECO_VIEWS_DIR)/extraction/fornacite_ce_slow.spef $(ECO_VIEWS_DIR)/fornacite_ce_slow.spef && \
	    cp $(ECO_VIEWS_DIR)/extraction/fornacite_ce_fast.spef $(ECO_VIEWS_DIR)/fornacite_ce_fast.spef || exit 1;; \
	  esac; \
	done
	touch $@

eco-check-views:
	bash scripts/check_views.sh $(ECO_VIEWS_DIR) $(ECO_FINAL_ODB) $(ECO_FINAL_DEF)

# OWN CHECKS ON THE ECO
# The RTL-level checks run in the patched copy; the gate-level checks on the ECO's final netlist, with the
# chain report traced from the ECO's final database; the layout checks on the ECO's final database.
ECO_REPORT_DIR := $(ECO_FLOW_DIR)/reports
ECO_OWN_CHECKS := eco-first-pass eco-unit eco-check-scan-shift eco-check-reset-x eco-check-exit-hold eco-clocks eco-check-floorplan \
  eco-views eco-sram-paths eco-clock-power

.PHONY: eco-first-pass eco-check-scan-shift eco-check-reset-x eco-check-exit-hold eco-clocks eco-check-floorplan eco-sram-paths eco-clock-power
eco-first-pass: $(ECO_TREE)/patched
	cd $(ECO_TREE) && tb/run_first_pass_latency.sh && tb/run_first_pass_latency.sh 32 && tb/run_first_pass_latency.sh 48

eco-check-scan-shift: $(ECO_TREE)/patched $(ECO_FINAL_GDS)
	cd $(ECO_TREE) && scripts/scan_shift_sim.sh $(CURDIR)/$(ECO_FINAL_NETLIST) $(CURDIR)/$(ECO_CHAIN_REPORT)

eco-check-reset-x: $(ECO_TREE)/patched $(ECO_FINAL_GDS)
	cd $(ECO_TREE) && scripts/reset_x_sim.sh $(CURDIR)/$(ECO_FINAL_NETLIST)

eco-check-exit-hold: $(ECO_FINAL_GDS)
	python3 scripts/check_exit_hold.py $(ECO_FINAL_NETLIST)

eco-clocks: $(ECO_REPORT_DIR)/clocks_final.rpt
	@cat $<

$(ECO_REPORT_DIR)/clocks_final.rpt: $(call stamp,scripts/clock_report.tcl) $(FLOW_COMMON) $(ECO_FINAL_GDS)
	CHECK_DB=$(ECO_FINAL_ODB) CHECK_REPORT=$@.part CLOCK_SCRATCH=eco_clock_report \
	  $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(ECO_FLOW_DIR)/logs/clocks_final.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/logs/clocks_final.log; exit 1; }
	mv $@.part $@

eco-check-floorplan: $(ECO_FINAL_ODB)
	CHECK_DB=$(ECO_FINAL_ODB) CHECK_START_DB=$(FLOW_DIR)/2_2_scan.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

eco-sram-paths: $(ECO_FINAL_ODB)
	CHECK_DB=$(ECO_FINAL_ODB) CHECK_REPORT=$(ECO_REPORT_DIR)/sram_paths.rpt $(OPENROAD) -exit -no_init scripts/sram_paths.tcl \
	  > $(ECO_FLOW_DIR)/logs/sram_paths.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/logs/sram_paths.log; exit 1)
	@cat $(ECO_REPORT_DIR)/sram_paths.rpt

# The clock gates and their workload shares are 2.0's, which the ECO leaves as they were.
ECO_POWER_TABLE ?= build/signoff/eco_full/power/instances.tsv
eco-clock-power: $(GATE_ACTIVITY) $(ECO_FINAL_ODB)
	CHECK_DB=$(ECO_FINAL_ODB) PARASITICS=$(ECO_FLOW_DIR)/final.spef GATE_ACTIVITY=$(GATE_ACTIVITY) \
	  ESTIMATE_REPORT=$(ECO_REPORT_DIR)/clock_power_final $(OPENROAD) -exit -no_init scripts/clock_power_estimate.tcl \
	  > $(ECO_FLOW_DIR)/logs/clock_power_final.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/clock_power_final.log; exit 1; }
	@echo "== estimate, final"
	python3 scripts/clock_power_estimate.py $(ECO_REPORT_DIR)/clock_power_final | tee $(ECO_REPORT_DIR)/clock_power_final.rpt
	@echo "== sign-off, $(ECO_POWER_TABLE)"
	python3 scripts/clock_power.py $(ECO_POWER_TABLE) $(ECO_REPORT_DIR)/clock_power_final.cells | tee $(ECO_REPORT_DIR)/clock_power_signoff.rpt

# SIGN-OFF OF 2.1
# The ECO's configuration is run whole with its figures recorded, then at the release bars once the recorded
# run has ended, while the own checks run. Every part runs even when an earlier one fails.
.PHONY: eco-signoff
eco-signoff: eco-gds $(ECO_DIR)/synth/fornacite_ce.v
	@status=0; \
	$(ECO_SIGNOFF) --record --out build/signoff/eco_full || { echo "ECO signoff run failed"; status=1; }; \
	mkdir -p build/signoff; \
	$(ECO_SIGNOFF) --release --out build/signoff/eco_release > build/signoff/eco_release.log 2>&1 & release_run=$$!; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$release_run || { echo "ECO release run failed"; status=1; }; \
	tail -45 build/signoff/eco_release.log; \
	exit $$status

# LAYOUT PICTURE OF 2.1
eco-picture: $(ECO_REPORT_DIR)/layout_final.png

$(ECO_REPORT_DIR)/layout_final.png: $(call stamp,scripts/layout_picture.py) $(ECO_FINAL_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(ECO_FINAL_DEF) -rd out=$@ -r scripts/layout_picture.py

# Picture of the ECO: the region of its changes, added cells blue, removed cells red, the new nets' wires.
eco-picture: $(ECO_REPORT_DIR)/eco_changes.png

$(ECO_REPORT_DIR)/eco_changes.png: $(call stamp,scripts/eco_picture.py) $(ECO_FINAL_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(ECO_FINAL_DEF) -rd start_def=$(FINAL_DEF) -rd prefix=eco2_ -rd out=$@ \
	  -r scripts/eco_picture.py
