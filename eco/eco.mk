# RELEASE 1.1 ECO
# Release 1.1 adds glitch-free root switches to the released layout as a functional ECO. The frozen RTL and
# the 1.0 flow stay as they are: the RTL and testbench changes are patches applied to a copy under
# build/eco/tree, and the ECO scripts start from 1.0's final database.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SIGNOFF := signoff run signoff/fornacite_ce_eco1.toml
ECO_FINAL_ODB := $(ECO_FLOW_DIR)/eco_final.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/eco_final.def
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/eco_final.gds
ECO_FINAL_NETLIST := $(ECO_FLOW_DIR)/fornacite_ce_eco_final.v

ECO_STAMPED := $(wildcard eco/*.patch eco/*.tcl eco/tb/*.sv eco/tb/*.sh constraints/eco1/*.sdc tb/*.sv tb/*.sh scripts/*.sh)
$(shell for f in $(ECO_STAMPED); do s=$(STAMP_DIR)/$$f.md5; mkdir -p $$(dirname $$s); \
  md5sum $$f | cmp -s - $$s 2>/dev/null || md5sum $$f > $$s; done)

.PHONY: eco-tree eco-synth eco-unit eco-bench

# PATCHED COPY
eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(call stamp,eco/rtl.patch eco/tb.patch $(wildcard tb/*.sv tb/*.sh scripts/*.sh)) $(FLOW_RTL) $(FLOW_COMMON) $(call stamp,flow/synth.tcl)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb flow scripts $(ECO_TREE)/
	cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	if [ -s eco/tb.patch ]; then cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch; fi
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The 1.0 synthesis script runs unchanged inside the copy, so the netlist that equivalence compares against is
# made exactly as 1.0's was.
eco-synth: $(ECO_DIR)/synth/fornacite_ce.v

$(ECO_DIR)/synth/fornacite_ce.v: $(ECO_TREE)/patched $(SYNTH_PARAMETERS)
	@mkdir -p $(ECO_DIR)/synth
	@start=$$(date +%s); \
	(cd $(ECO_TREE) && $(YOSYS) -c flow/synth.tcl) > $(ECO_DIR)/synth/synth.log 2>&1; status=$$?; \
	echo "eco_synth $$(( $$(date +%s) - start )) s exit $$status"; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_DIR)/synth/synth.log; exit $$status; fi
	cp $(ECO_TREE)/build/synth/fornacite_ce.v $@

# CONTROLLERS' TESTBENCH ON THE PATCHED RTL
eco-unit: $(ECO_TREE)/patched
	bash eco/tb/run_occ_switch.sh $(ECO_TREE)/rtl

# TOP TESTBENCH ON THE PATCHED RTL
eco-bench: $(ECO_TREE)/patched
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench

# ECO STAGES
# Each stage reads the previous database under build/eco/flow and saves its own, and 1.0's final database is
# only read. Logs and run times go to build/eco/flow/logs as for the 1.0 flow.
ECO_COMMON := $(call stamp,eco/eco_common.tcl) $(FLOW_COMMON) $(call stamp,$(wildcard constraints/eco1/*.sdc)) $(FLOW_SDC)

define eco_stage
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(2) $(OPENROAD) -exit -no_init eco/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO_FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_FLOW_DIR)/logs/$(3).log; exit $$status; fi
endef

.PHONY: eco-gds eco-timing
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FLOW_DIR)/2_place.odb: $(call stamp,eco/eco_insert.tcl) $(ECO_COMMON) $(FINAL_ODB)
	$(call eco_stage,eco_insert,,eco_insert)

$(ECO_FLOW_DIR)/3_repair_func.odb: $(call stamp,eco/eco_repair.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/2_place.odb
	$(call eco_stage,eco_repair,ECO_MODE=func,eco_repair_func)

$(ECO_FLOW_DIR)/3_repair_shift.odb: $(call stamp,eco/eco_repair.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/3_repair_func.odb
	$(call eco_stage,eco_repair,ECO_MODE=shift,eco_repair_shift)

$(ECO_FLOW_DIR)/3_repair_capture.odb: $(call stamp,eco/eco_repair.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/3_repair_shift.odb
	$(call eco_stage,eco_repair,ECO_MODE=capture,eco_repair_capture)

$(ECO_FLOW_DIR)/4_route.odb: $(call stamp,eco/eco_route.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/3_repair_capture.odb
	$(call eco_stage,eco_route,,eco_route)

$(ECO_FINAL_ODB): $(call stamp,eco/eco_final.tcl) $(ECO_COMMON) $(ECO_FLOW_DIR)/4_route.odb
	$(call eco_stage,eco_final,,eco_final)

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_ODB)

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

# Timing of the switches and every path, per mode, at slow and fast.
eco-timing: $(foreach mode,func shift capture,$(ECO_FLOW_DIR)/reports/eco_final_$(mode)_timing.rpt)

$(ECO_FLOW_DIR)/reports/eco_final_%_timing.rpt: $(call stamp,eco/eco_timing.tcl) $(ECO_COMMON) $(ECO_FINAL_ODB)
	$(call eco_stage,eco_timing,ECO_MODE=$*,eco_timing_$*)

# HAND-OFF VIEWS OF 1.1
# The 1.0 view script writes them from the ECO's final database under the 1.1 constraints, one session per
# view as for 1.0, three at a time.
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views eco-check-views
eco-views: $(ECO_VIEWS_DIR)/written
	$(MAKE) --no-print-directory eco-check-views

$(ECO_VIEWS_DIR)/written: $(call stamp,flow/views.tcl $(wildcard constraints/eco1/*.sdc)) $(FLOW_COMMON) $(FLOW_SDC) $(ECO_FINAL_GDS)
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)/logs
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/fornacite_ce.gds
	cp $(ECO_FINAL_NETLIST) $(ECO_VIEWS_DIR)/fornacite_ce.v
	@export VIEW_DB=$(ECO_FINAL_ODB) VIEW_DIR=$(ECO_VIEWS_DIR) VIEW_SDC_PREFIX=constraints/eco1/fornacite_ce_eco1; \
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
	VIEW_SDC_PREFIX=constraints/eco1/fornacite_ce_eco1 bash scripts/check_views.sh $(ECO_VIEWS_DIR) $(ECO_FINAL_ODB) $(ECO_FINAL_DEF)

# SIGN-OFF OF 1.1
# The ECO's configuration is run whole with its figures recorded, then at the release bars, and its own checks
# follow: the controllers' testbench, the scan shift and four-state checks on the ECO's netlist, the clock
# report and the views.
ECO_OWN_CHECKS := eco-unit eco-check-scan-shift eco-check-reset-x eco-clocks eco-timing eco-views

.PHONY: eco-signoff eco-check-scan-shift eco-check-reset-x eco-clocks
# The patched copy and its synthesis are the configuration's RTL, testbench and equivalence reference.
eco-signoff: eco-gds $(ECO_DIR)/synth/fornacite_ce.v
	@status=0; \
	$(ECO_SIGNOFF) --record --out build/signoff/eco_full || { echo "ECO signoff run failed"; status=1; }; \
	$(ECO_SIGNOFF) --release --out build/signoff/eco_release || { echo "ECO release run failed"; status=1; }; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# GATE-LEVEL CHECKS ON THE ECO'S NETLIST
# The patched copies of the checks apply the entry sequence. The chains are 1.0's, since the ECO adds no
# scanned flop.
eco-check-scan-shift: $(ECO_TREE)/patched $(ECO_FINAL_GDS)
	cd $(ECO_TREE) && scripts/scan_shift_sim.sh $(CURDIR)/$(ECO_FINAL_NETLIST) $(CURDIR)/$(GATE_CHAIN_REPORT)

eco-check-reset-x: $(ECO_TREE)/patched $(ECO_FINAL_GDS)
	cd $(ECO_TREE) && scripts/reset_x_sim.sh $(CURDIR)/$(ECO_FINAL_NETLIST)

# CLOCK REPORT OF THE ECO
# The root multiplexers' selects take the mode's scan_mode value, as the 1.1 constraints set them.
ECO_SELECT_PINS := u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S

eco-clocks: $(ECO_FLOW_DIR)/reports/clocks_final.rpt

$(ECO_FLOW_DIR)/reports/clocks_final.rpt: $(call stamp,scripts/clock_report.tcl) $(FLOW_COMMON) $(ECO_FINAL_GDS)
	CHECK_DB=$(ECO_FINAL_ODB) CHECK_REPORT=$@.part CLOCK_SCRATCH=eco_clock_report CLOCK_SELECT_PINS="$(ECO_SELECT_PINS)" \
	  $(OPENROAD) -exit -no_init scripts/clock_report.tcl
	mv $@.part $@
