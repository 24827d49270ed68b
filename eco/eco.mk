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

ECO_STAMPED := $(wildcard eco/*.patch eco/*.tcl eco/*.sv eco/*.py tb/*.sv tb/*.sh scripts/*.sh)
$(shell for f in $(ECO_STAMPED); do s=$(STAMP_DIR)/$$f.md5; mkdir -p $$(dirname $$s); \
  md5sum $$f | cmp -s - $$s 2>/dev/null || md5sum $$f > $$s; done)

.PHONY: eco-tree eco-synth eco-unit eco-bench eco-mutants eco-coverage eco-test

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
