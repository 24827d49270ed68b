# PHYSICAL FLOW
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_DIR := build/flow
SYNTH_DIR := build/synth
VIEWS_DIR := build/views
REPORT_DIR := $(FLOW_DIR)/reports
export THREADS

# CONTENT STAMPS
# A stage is redone when the content of a source changes, not its date: a fresh checkout dates every file anew,
# while the build folder may be kept. Each source has a stamp under build/stamps that is rewritten only when
# the source's checksum differs from it, and the stages depend on the stamps.
STAMP_DIR := build/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))
STAMPED_SOURCES := $(wildcard flow/*.tcl flow/*.py constraints/*.sdc rtl/*.sv scripts/*.tcl scripts/*.py)
$(shell for f in $(STAMPED_SOURCES); do s=$(STAMP_DIR)/$$f.md5; mkdir -p $$(dirname $$s); \
  md5sum $$f | cmp -s - $$s 2>/dev/null || md5sum $$f > $$s; done)

FLOW_COMMON := $(call stamp,flow/settings.tcl flow/common.tcl)
FLOW_SDC := $(call stamp,$(wildcard constraints/*.sdc))
FLOW_RTL := $(call stamp,$(wildcard rtl/*.sv))
FLOW_NETLIST := $(SYNTH_DIR)/fornacite_ce.v
PLACED_ODB := $(FLOW_DIR)/3_4_repair.odb
FINAL_ODB := $(FLOW_DIR)/6_final.odb
FINAL_GDS := $(FLOW_DIR)/6_final.gds
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_NETLIST := $(FLOW_DIR)/fornacite_ce_final.v

# The netlist follows WINDOW_TAPS in the environment, so its value is kept in a file that changes with it.
SYNTH_PARAMETERS := $(SYNTH_DIR)/parameters.txt
$(shell mkdir -p $(SYNTH_DIR); echo "WINDOW_TAPS=$(WINDOW_TAPS)" | cmp -s - $(SYNTH_PARAMETERS) || echo "WINDOW_TAPS=$(WINDOW_TAPS)" > $(SYNTH_PARAMETERS))

# Kit paths for the KLayout steps, read from the flow settings.
flow_setting = $(shell echo 'source flow/settings.tcl; puts [concat $(foreach name,$(1),$$$(name))]' | tclsh)

# Each stage logs to FLOW_DIR/logs, adds its run time to runtime.txt and shows the end of its log on failure.
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(OPENROAD) -exit -no_init flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

# An ECO round takes its mode and its input and output stages from the environment.
define flow_eco
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	EXTRACT_STAGE=$(2) $(OPENROAD) -exit -no_init flow/extract.tcl > $(FLOW_DIR)/logs/$(3)_extract.log 2>&1 && \
	ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD) -exit -no_init flow/eco.tcl > $(FLOW_DIR)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/logs/$(3).log; exit $$status; fi
endef

.PHONY: synth floorplan scan pdn place ties chains repair placed resets cts balance modes grt fill route final gds views
.PHONY: eco clocks pictures check-floorplan

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_1_place.odb
ties: $(FLOW_DIR)/3_2_ties.odb
chains: $(FLOW_DIR)/3_3_chains.odb
repair: $(FLOW_DIR)/3_4_repair.odb
placed: $(PLACED_ODB)
resets: $(FLOW_DIR)/4_0_resets.odb
cts: $(FLOW_DIR)/4_1_cts.odb
balance: $(FLOW_DIR)/4_2_balance.odb
modes: $(FLOW_DIR)/4_5_func.odb
grt: $(FLOW_DIR)/5_1_grt.odb
fill: $(FLOW_DIR)/5_2_fill.odb
route: $(FLOW_DIR)/5_3_route.odb
eco: $(FLOW_DIR)/5_7_eco_last.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# SYNTHESIS
$(FLOW_NETLIST): $(call stamp,flow/synth.tcl) $(call stamp,flow/settings.tcl) $(FLOW_RTL) $(SYNTH_PARAMETERS)
	@mkdir -p $(SYNTH_DIR) $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(SYNTH_DIR)/synth.log; exit $$status; fi

# FLOORPLAN, SCAN SWAP AND GRID
$(FLOW_DIR)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(FLOW_COMMON) $(FLOW_NETLIST)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/2_2_scan.odb: $(call stamp,flow/scan.tcl) $(FLOW_COMMON) $(FLOW_DIR)/2_1_floorplan.odb
	$(call flow_stage,scan)

$(FLOW_DIR)/2_3_pdn.odb: $(call stamp,flow/pdn.tcl) $(FLOW_COMMON) $(FLOW_DIR)/2_2_scan.odb
	$(call flow_stage,pdn)

# PLACEMENT
$(FLOW_DIR)/3_1_place.odb: $(call stamp,flow/place.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/2_3_pdn.odb
	$(call flow_stage,place)

$(FLOW_DIR)/3_2_ties.odb: $(call stamp,flow/ties.tcl) $(FLOW_COMMON) $(FLOW_DIR)/3_1_place.odb
	$(call flow_stage,ties)

$(FLOW_DIR)/3_3_chains.odb: $(call stamp,flow/chains.tcl) $(FLOW_COMMON) $(FLOW_DIR)/3_2_ties.odb
	$(call flow_stage,chains)

$(FLOW_DIR)/3_4_repair.odb: $(call stamp,flow/repair.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/3_3_chains.odb
	$(call flow_stage,repair)

# CROSSINGS BEFORE THE TREE STAGE
# The sign-off command searches crossings in a database, so it reads the placed one, which holds the
# synthesized netlist with its scan chains, from a folder where that database stands in for the final one.
# The reset trees and the synchronizers' new places then start from a netlist whose resets pass.
CROSSINGS_PLACED := $(REPORT_DIR)/crossings_placed.log
CROSSINGS_TREE := build/crossings_placed/tree
$(CROSSINGS_PLACED): $(FLOW_DIR)/3_4_repair.odb $(FLOW_SDC) signoff/fornacite_ce.toml
	rm -rf $(CROSSINGS_TREE) && mkdir -p $(CROSSINGS_TREE)/build/flow $(REPORT_DIR)
	for item in rtl tb constraints signoff design.json doc model tests; do ln -s $(CURDIR)/$$item $(CROSSINGS_TREE)/$$item; done
	ln -s $(CURDIR)/$(FLOW_DIR)/3_4_repair.odb $(CROSSINGS_TREE)/build/flow/6_final.odb
	cd $(CROSSINGS_TREE) && signoff run signoff/fornacite_ce.toml --only crossings --out $(CURDIR)/build/crossings_placed/out > $(CURDIR)/$@.part 2>&1 || { tail -20 $(CURDIR)/$@.part; exit 1; }
	mv $@.part $@
	@grep -h "crossings " $@

# CONTROLLERS AND RESET TREES
$(FLOW_DIR)/4_0_resets.odb: $(call stamp,flow/controllers.tcl flow/resets.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/3_4_repair.odb $(CROSSINGS_PLACED)
	$(call flow_stage,controllers)

# CLOCK TREES
$(FLOW_DIR)/4_1_trees.odb: $(call stamp,flow/cts.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_0_resets.odb
	$(call flow_stage,cts)

$(FLOW_DIR)/4_1_cts.odb: $(call stamp,flow/tree_sizing.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_1_trees.odb
	$(call flow_stage,tree_sizing)

$(FLOW_DIR)/4_2_balance.odb: $(call stamp,flow/scan_balance.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_1_cts.odb
	$(call flow_stage,scan_balance)

# One repair session for each mode, shift, capture and func, before routing.
define flow_mode
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	MODE_NAME=$(1) MODE_IN=$(2) MODE_OUT=$(3) $(OPENROAD) -exit -no_init flow/modes.tcl > $(FLOW_DIR)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/logs/$(3).log; exit $$status; fi
endef

$(FLOW_DIR)/4_3_shift.odb: $(call stamp,flow/modes.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_2_balance.odb
	$(call flow_mode,shift,4_2_balance,4_3_shift)

$(FLOW_DIR)/4_4_capture.odb: $(call stamp,flow/modes.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_3_shift.odb
	$(call flow_mode,capture,4_3_shift,4_4_capture)

$(FLOW_DIR)/4_5_func.odb: $(call stamp,flow/modes.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_4_capture.odb
	$(call flow_mode,func,4_4_capture,4_5_func)

# ROUTING
# The congestion picture is drawn without a display.
$(FLOW_DIR)/5_1_grt.odb: export QT_QPA_PLATFORM := offscreen
$(FLOW_DIR)/5_1_grt.odb: $(call stamp,flow/grt.tcl flow/diodes.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_5_func.odb
	$(call flow_stage,grt)

# Detailed routing starts only once the trees pass skew and insertion on the global routes.
$(FLOW_DIR)/5_2_fill.odb: $(call stamp,flow/fill.tcl) $(FLOW_COMMON) $(FLOW_DIR)/5_1_grt.odb | $(REPORT_DIR)/clocks_grt.rpt
	$(call flow_stage,fill)

$(FLOW_DIR)/5_3_route.odb: $(call stamp,flow/route.tcl) $(FLOW_COMMON) $(FLOW_DIR)/5_2_fill.odb
	$(call flow_stage,route)

# ECO ON THE ROUTED DATABASE
# One round under the functional constraints, one under the shift constraints, one under the capture
# constraints, and a last functional round.
$(FLOW_DIR)/5_4_eco_func.odb: $(call stamp,flow/eco.tcl flow/diodes.tcl) $(call stamp,flow/extract.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_3_route.odb
	$(call flow_eco,func,5_3_route,5_4_eco_func)

$(FLOW_DIR)/5_5_eco_shift.odb: $(call stamp,flow/eco.tcl flow/diodes.tcl) $(call stamp,flow/extract.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_4_eco_func.odb
	$(call flow_eco,shift,5_4_eco_func,5_5_eco_shift)

$(FLOW_DIR)/5_6_eco_capture.odb: $(call stamp,flow/eco.tcl flow/diodes.tcl) $(call stamp,flow/extract.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_5_eco_shift.odb
	$(call flow_eco,capture,5_5_eco_shift,5_6_eco_capture)

$(FLOW_DIR)/5_7_eco_last.odb: $(call stamp,flow/eco.tcl flow/diodes.tcl) $(call stamp,flow/extract.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_6_eco_capture.odb
	$(call flow_eco,func,5_6_eco_capture,5_7_eco_last)

# FINAL DATABASE, NETLIST AND GDS
$(FINAL_ODB): $(call stamp,flow/final.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_7_eco_last.odb
	$(call flow_stage,final)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/fornacite_ce_final.v: $(FINAL_ODB)

$(FINAL_GDS): $(call stamp,flow/stream.py) $(FINAL_ODB)
	@start=$$(date +%s); \
	$(KLAYOUT) -zz \
	  -rd def_file=$(FLOW_DIR)/6_final.def \
	  -rd top=fornacite_ce \
	  -rd tech=$(call flow_setting,klayout_tech) \
	  -rd layer_map=$(call flow_setting,layer_map) \
	  -rd lefs="$(call flow_setting,tech_lef cell_lef macro_lefs)" \
	  -rd gds_files="$(call flow_setting,cell_gds macro_gds)" \
	  -rd out=$@ \
	  -r flow/stream.py > $(FLOW_DIR)/logs/stream.log 2>&1; status=$$?; \
	echo "stream $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/logs/stream.log; rm -f $@; exit $$status; fi

# CLOCK REPORTS
# Skew and insertion per fast domain and mode, at the tree stage, after global route and on the final database.
# The stage aims are the specification's skew budget and the release 3.1 insertion aims.
# A drift miss stands only while the pending list names it.
clocks: $(REPORT_DIR)/clocks_cts.rpt $(REPORT_DIR)/clocks_grt.rpt $(REPORT_DIR)/clocks_final.rpt
	python3 scripts/check_clock_stages.py $^ --tree-skew 0.30 --tree-insertion 2.80 --route-insertion 2.92 --drift 0.08 \
	  --pending signoff/pending \
	  | tee $(REPORT_DIR)/clock_stages.rpt; exit $${PIPESTATUS[0]}

# The stage check must fail on a final report without one row and on one whose final skews are 0.5 ns higher.
.PHONY: clocks-demo
clocks-demo: $(REPORT_DIR)/clocks_cts.rpt $(REPORT_DIR)/clocks_grt.rpt $(REPORT_DIR)/clocks_final.rpt
	grep -v '^func  *clk_est ' $(word 3,$^) > $(REPORT_DIR)/clocks_demo_missing.rpt
	awk 'NF == 9 && $$1 ~ /^(func|shift|capture)$$/ {$$7 = sprintf("%.3f", $$7 + 0.5)} {print}' $(word 3,$^) \
	  > $(REPORT_DIR)/clocks_demo_drift.rpt
	@for bad in missing drift; do \
	  if python3 scripts/check_clock_stages.py $(word 1,$^) $(word 2,$^) $(REPORT_DIR)/clocks_demo_$$bad.rpt \
	    --tree-skew 0.30 --tree-insertion 2.80 --route-insertion 2.92 --drift 0.08; then \
	    echo "the clock stage check passed the $$bad report"; exit 1; \
	  fi; \
	done; echo "the clock stage check failed both bad reports"

$(REPORT_DIR)/clocks_cts.rpt: $(call stamp,scripts/clock_report.tcl) $(FLOW_COMMON) $(FLOW_DIR)/4_2_balance.odb
	CHECK_DB=$(FLOW_DIR)/4_2_balance.odb CHECK_REPORT=$@.part $(OPENROAD) -exit -no_init scripts/clock_report.tcl
	mv $@.part $@

$(REPORT_DIR)/clocks_grt.rpt: $(call stamp,scripts/clock_report.tcl) $(FLOW_COMMON) $(FLOW_DIR)/5_1_grt.odb
	CHECK_DB=$(FLOW_DIR)/5_1_grt.odb CHECK_REPORT=$@.part $(OPENROAD) -exit -no_init scripts/clock_report.tcl
	mv $@.part $@

$(REPORT_DIR)/clocks_final.rpt: $(call stamp,scripts/clock_report.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) CHECK_REPORT=$@.part $(OPENROAD) -exit -no_init scripts/clock_report.tcl
	mv $@.part $@

# RESET PATHS
# Recovery and removal through each reset's distribution, in a session for each mode, at global route and on
# the final database, with the reset buffers by net.
.PHONY: reset-paths reset-picture reset-buffers reset-changes
RESET_MODES := func shift capture
reset-paths: $(foreach stage,grt final,$(foreach mode,$(RESET_MODES),$(REPORT_DIR)/reset_paths_$(stage)_$(mode).log))

$(REPORT_DIR)/reset_paths_grt_%.log: $(call stamp,scripts/reset_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_1_grt.odb
	CHECK_DB=$(FLOW_DIR)/5_1_grt.odb RESET_STAGE=grt RESET_MODE=$* PARASITICS=global_route \
	  $(OPENROAD) -exit -no_init scripts/reset_report.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "reset paths, worst\|reset distribution\|RESET PATHS" $@

$(REPORT_DIR)/reset_paths_final_%.log: $(call stamp,scripts/reset_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) RESET_STAGE=final RESET_MODE=$* PARASITICS=final \
	  $(OPENROAD) -exit -no_init scripts/reset_report.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "reset paths, worst\|reset distribution\|RESET PATHS" $@

# CONFIGURATION COPY RESET RACE
# presetn must stop the next frame's copy within one clk_smp period of the first change that it makes at the shadow's
# inputs. The demo shortens the period to 0.6 ns, where the check must fail.
.PHONY: copy-race copy-race-demo
copy-race: $(foreach corner,slow fast,$(REPORT_DIR)/copy_race_$(corner).log)

$(REPORT_DIR)/copy_race_%.log: $(call stamp,scripts/copy_reset_race.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) RACE_CORNER=$* PARASITICS=final \
	  $(OPENROAD) -exit -no_init scripts/copy_reset_race.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "copy reset race\|COPY RACE" $@

copy-race-demo: $(call stamp,scripts/copy_reset_race.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FINAL_ODB)
	if CHECK_DB=$(FINAL_ODB) RACE_CORNER=slow PARASITICS=final RACE_PERIOD=0.6 \
	  $(OPENROAD) -exit -no_init scripts/copy_reset_race.tcl > $(FLOW_DIR)/logs/copy_race_demo.log 2>&1; then \
	  echo "copy-race-demo: FAIL, the check passed at a 0.6 ns period"; exit 1; fi
	@grep "copy reset race\|COPY RACE FAIL" $(FLOW_DIR)/logs/copy_race_demo.log
	@grep -q "COPY RACE FAIL" $(FLOW_DIR)/logs/copy_race_demo.log || { tail -20 $(FLOW_DIR)/logs/copy_race_demo.log; exit 1; }
	@echo "copy-race-demo: PASS, the check failed at a 0.6 ns period"

# POWER SPLIT
# The sign-off power check's instance table, split by unit and kind. It exists once make signoff's recorded run
# has ended.
.PHONY: power-split
power-split: $(FINAL_NETLIST)
	python3 scripts/power_split.py --instances build/signoff/full/power/instances.tsv --netlist $(FINAL_NETLIST) \
	  --report build/signoff/full/report.json --output $(REPORT_DIR)/power_split.txt --tsv $(REPORT_DIR)/power_split.tsv
	@sed -n '/^REGISTERS AND SRAMS/,/^$$/p' $(REPORT_DIR)/power_split.txt

# RAISED GATES
.PHONY: raised-gates
raised-gates: $(foreach stage,cts grt,$(foreach mode,func capture,$(REPORT_DIR)/raised_gates_$(stage)_$(mode).log))

$(REPORT_DIR)/raised_gates_cts_%.log: $(call stamp,scripts/raised_gate_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_1_cts.odb
	CHECK_DB=$(FLOW_DIR)/4_1_cts.odb GATE_STAGE=cts GATE_MODE=$* PARASITICS=placement \
	  $(OPENROAD) -exit -no_init scripts/raised_gate_report.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "RAISED GATES" $@

$(REPORT_DIR)/raised_gates_grt_%.log: $(call stamp,scripts/raised_gate_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_1_grt.odb
	CHECK_DB=$(FLOW_DIR)/5_1_grt.odb GATE_STAGE=grt GATE_MODE=$* PARASITICS=global_routing \
	  $(OPENROAD) -exit -no_init scripts/raised_gate_report.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "RAISED GATES" $@

# The raised gate check seen to fail on a bad input: the globally routed database with one raised gate's enable
# pin unconnected. The target passes only when the check fails there.
.PHONY: raised-gates-demo
raised-gates-demo: $(call stamp,scripts/raised_gate_break.tcl scripts/raised_gate_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_1_grt.odb
	CHECK_DB=$(FLOW_DIR)/5_1_grt.odb OUT_DB=$(FLOW_DIR)/demo_raised_gate.odb $(OPENROAD) -exit -no_init scripts/raised_gate_break.tcl
	if CHECK_DB=$(FLOW_DIR)/demo_raised_gate.odb GATE_STAGE=demo GATE_MODE=func PARASITICS=global_routing \
	  $(OPENROAD) -exit -no_init scripts/raised_gate_report.tcl > $(REPORT_DIR)/raised_gates_demo.log 2>&1; then \
	  echo "raised gate check passed on a broken enable"; exit 1; fi
	@grep -h "FAIL" $(REPORT_DIR)/raised_gates_demo.log

# The reset path check seen to fail on a bad input: the globally routed database with every reset tree buffer
# swapped to sg13g2_buf_1. The target passes only when the check fails there in capture mode.
.PHONY: reset-paths-demo
reset-paths-demo: $(call stamp,scripts/reset_tree_downsize.tcl scripts/reset_report.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_1_grt.odb
	OUT_DB=$(FLOW_DIR)/demo_reset_buf1.odb $(OPENROAD) -exit -no_init scripts/reset_tree_downsize.tcl \
	  > $(FLOW_DIR)/logs/reset_paths_demo.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/reset_paths_demo.log; exit 1; }
	if CHECK_DB=$(FLOW_DIR)/demo_reset_buf1.odb RESET_STAGE=demo_buf1 RESET_MODE=capture PARASITICS=global_route \
	  $(OPENROAD) -exit -no_init scripts/reset_report.tcl >> $(FLOW_DIR)/logs/reset_paths_demo.log 2>&1; then \
	  echo "the reset path check passed on the downsized trees"; exit 1; fi
	@grep -q "^FAIL .* recovery slow" $(FLOW_DIR)/logs/reset_paths_demo.log || \
	  { tail -20 $(FLOW_DIR)/logs/reset_paths_demo.log; echo "the reset path check stopped without a slack failure"; exit 1; }
	@grep -h "swapped\|reset paths, worst\|^FAIL\|RESET PATHS" $(FLOW_DIR)/logs/reset_paths_demo.log

# Reset distribution buffers added, resized and removed from global route through the routed rounds to the
# final database, each step against the one before (eco.tcl counts the same in each round).
.PHONY: reset-changes
reset-changes: $(call stamp,scripts/reset_distribution_list.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	scripts/reset_changes.sh $(REPORT_DIR)/reset_changes.rpt $(addprefix $(FLOW_DIR)/,5_1_grt.odb 5_3_route.odb \
	  5_4_eco_func.odb 5_5_eco_shift.odb 5_6_eco_capture.odb 5_7_eco_last.odb 6_final.odb)

# Buffers of each reset net in the final netlist, by cell
reset-buffers: $(REPORT_DIR)/reset_buffers_final.rpt

$(REPORT_DIR)/reset_buffers_final.rpt: $(call stamp,scripts/reset_buffers.py) $(FINAL_ODB)
	python3 scripts/reset_buffers.py $(FINAL_NETLIST) $@.part > /dev/null || { tail -5 $@.part; exit 1; }
	mv $@.part $@
	@cat $@

# CLOCK POWER
# Each clock gate's enabled share on the workload run, then the clock network power by part at the tree stage,
# after global route and on the final database (estimates at typical, scaled by the shares), and the sign-off
# figure by part from the power check's instance table.
GATE_ACTIVITY := build/gate_activity/gate_activity.tsv
SIGNOFF_POWER_TABLE ?= build/signoff/full/power/instances.tsv
CLOCK_POWER_STAGES := cts:4_2_balance:placement grt:5_1_grt:global_route final:6_final:$(FLOW_DIR)/final.spef

.PHONY: gate-activity clock-power
gate-activity: $(GATE_ACTIVITY)

$(GATE_ACTIVITY): $(call stamp,scripts/gate_activity.py) $(FLOW_NETLIST) $(FLOW_RTL) scripts/gate_activity.sh tb/gate_activity_probe.sv tb/fornacite_ce_tb.sv
	scripts/gate_activity.sh build/gate_activity

clock-power: $(GATE_ACTIVITY) $(FINAL_ODB)
	@for item in $(CLOCK_POWER_STAGES); do \
	  IFS=: read -r stage database parasitics <<< "$$item"; \
	  CHECK_DB=$(FLOW_DIR)/$$database.odb PARASITICS=$$parasitics GATE_ACTIVITY=$(GATE_ACTIVITY) \
	    ESTIMATE_REPORT=$(REPORT_DIR)/clock_power_$$stage $(OPENROAD) -exit -no_init scripts/clock_power_estimate.tcl \
	    > $(FLOW_DIR)/logs/clock_power_$$stage.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_power_$$stage.log; exit 1; }; \
	  echo "== estimate, $$stage"; \
	  python3 scripts/clock_power_estimate.py $(REPORT_DIR)/clock_power_$$stage | tee $(REPORT_DIR)/clock_power_$$stage.rpt || exit 1; \
	done
	@echo "== sign-off, $(SIGNOFF_POWER_TABLE)"
	python3 scripts/clock_power.py $(SIGNOFF_POWER_TABLE) $(REPORT_DIR)/clock_power_final.cells | tee $(REPORT_DIR)/clock_power_signoff.rpt

# WIRE CAPACITANCE
# The extraction's capacitance per um of each layer on the final database, against the estimates' setting, and
# the clock nets' estimate at global route against their extraction.
.PHONY: wire-capacitance
wire-capacitance: $(REPORT_DIR)/wire_capacitance.rpt

$(REPORT_DIR)/wire_capacitance.rpt: $(call stamp,scripts/wire_capacitance.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) GRT_DB=$(FLOW_DIR)/5_1_grt.odb REPORT=$@.part $(OPENROAD) -exit -no_init scripts/wire_capacitance.tcl \
	  > $(FLOW_DIR)/logs/wire_capacitance.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/wire_capacitance.log; exit 1; }
	mv $@.part $@
	@cat $@

# LAYOUT PICTURES
pictures: $(REPORT_DIR)/layout_placed.png $(REPORT_DIR)/layout_final.png $(REPORT_DIR)/clock_trees.png $(REPORT_DIR)/reset_trees.png

PICTURE_ARGS = -rd lefs="$(call flow_setting,tech_lef cell_lef macro_lefs)" -rd macro_masters="$(call flow_setting,macro_masters)"

$(REPORT_DIR)/layout_placed.png: $(call stamp,scripts/layout_picture.py) $(PLACED_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(FLOW_DIR)/3_4_repair.def -rd out=$@ -r scripts/layout_picture.py

$(REPORT_DIR)/layout_final.png: $(call stamp,scripts/layout_picture.py) $(FINAL_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$@ -r scripts/layout_picture.py

$(REPORT_DIR)/clock_trees.png: $(call stamp,scripts/clock_tree_picture.py) $(FINAL_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$@ -r scripts/clock_tree_picture.py

reset-picture: $(REPORT_DIR)/reset_trees.png

$(REPORT_DIR)/reset_trees.png: $(call stamp,scripts/reset_tree_picture.py) $(FINAL_ODB)
	$(KLAYOUT) -zz $(PICTURE_ARGS) -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$@ -r scripts/reset_tree_picture.py > $(REPORT_DIR)/reset_trees.txt
	@cat $(REPORT_DIR)/reset_trees.txt

# HAND-OFF VIEWS
# Each corner and each mode is written in a session of its own, since a session with several corners mixes
# their clock-to-output times in the timing model. The views are read back at the end.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_EXTRACTION := $(VIEWS_DIR)/extraction/fornacite_ce.spef
VIEW_FILES := $(VIEWS_DIR)/fornacite_ce.gds $(VIEWS_DIR)/fornacite_ce.lef $(VIEWS_DIR)/fornacite_ce.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fornacite_ce_$(corner).lib $(VIEWS_DIR)/fornacite_ce_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/fornacite_ce_$(mode).sdc)

define view_session
	@mkdir -p $(VIEW_LOGS)
	VIEW=$(1) VIEW_DB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR) $(OPENROAD) -exit -no_init flow/views.tcl > $(VIEW_LOGS)/$(1).log 2>&1 || (tail -20 $(VIEW_LOGS)/$(1).log; exit 1)
endef

.PHONY: check-views
views: $(VIEW_FILES)
	$(MAKE) --no-print-directory check-views

$(VIEWS_DIR)/fornacite_ce.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fornacite_ce.v: $(FINAL_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

$(VIEWS_DIR)/fornacite_ce.lef: $(call stamp,flow/views.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	$(call view_session,abstract)

$(VIEW_EXTRACTION): $(call stamp,flow/views.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	$(call view_session,extraction)

$(VIEWS_DIR)/extraction/fornacite_ce_slow.spef $(VIEWS_DIR)/extraction/fornacite_ce_fast.spef: $(VIEW_EXTRACTION)
	@test -f $@

$(VIEWS_DIR)/fornacite_ce_%.lib: $(call stamp,flow/views.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(VIEW_EXTRACTION)
	$(call view_session,$*)

$(VIEWS_DIR)/fornacite_ce_typical.spef: $(VIEW_EXTRACTION)
	cp $< $@

$(VIEWS_DIR)/fornacite_ce_%.spef: $(VIEWS_DIR)/extraction/fornacite_ce_%.spef
	cp $< $@

$(VIEWS_DIR)/fornacite_ce_%.sdc: $(call stamp,flow/views.tcl) $(FLOW_COMMON) $(FLOW_SDC) $(VIEW_EXTRACTION)
	$(call view_session,$*)

# READ-BACK OF THE VIEWS
# VIEWS_CHECKED names another folder of views to check, with the same file names, and VIEWS_CHECKED_DB and
# VIEWS_CHECKED_DEF the final database and DEF that they were written from.
VIEWS_CHECKED ?= $(VIEWS_DIR)
VIEWS_CHECKED_DB ?= $(FINAL_ODB)
VIEWS_CHECKED_DEF ?= $(FINAL_DEF)
check-views:
	bash scripts/check_views.sh $(VIEWS_CHECKED) $(VIEWS_CHECKED_DB) $(VIEWS_CHECKED_DEF)

# ANTENNAS AT THE SRAMS
# sram-diodes: every SRAM input and every gate that an SRAM output drives has a diode beside it in the final
# database. antenna-gds: the kit's antenna rules on the final GDS, SRAMs included, with each diffusion counted
# from the layer that joins it (scripts/antenna_gds.sh); over half an hour. Each demo passes only when its
# check fails on a bad input: the placed database, which has no diodes yet, and a GDS drawn with one gate
# whose input carries a ratio of about 249.
ANTENNA_THREADS ?= 4
ANTENNA_DIR := build/antenna
.PHONY: sram-diodes sram-diodes-demo antenna-gds antenna-gds-demo
sram-diodes: $(REPORT_DIR)/sram_diodes.log

$(REPORT_DIR)/sram_diodes.log: $(call stamp,scripts/check_macro_diodes.tcl flow/diodes.tcl) $(FLOW_COMMON) $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) $(OPENROAD) -exit -no_init scripts/check_macro_diodes.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	@grep -h "sram diodes:\|SRAM DIODES" $@

sram-diodes-demo: $(call stamp,scripts/check_macro_diodes.tcl flow/diodes.tcl) $(FLOW_COMMON) $(PLACED_ODB)
	if CHECK_DB=$(PLACED_ODB) $(OPENROAD) -exit -no_init scripts/check_macro_diodes.tcl > $(FLOW_DIR)/logs/sram_diodes_demo.log 2>&1; then \
	  echo "the SRAM diode check passed on the placed database"; exit 1; fi
	@grep -q "^FAIL: .* SRAM pins without" $(FLOW_DIR)/logs/sram_diodes_demo.log || \
	  { tail -20 $(FLOW_DIR)/logs/sram_diodes_demo.log; echo "the SRAM diode check stopped without judging the pins"; exit 1; }
	@grep -h "sram diodes:\|^FAIL" $(FLOW_DIR)/logs/sram_diodes_demo.log

antenna-gds: $(ANTENNA_DIR)/final.pass

# The report and log stay in ANTENNA_DIR whatever the result; the pass mark only when the check passed.
$(ANTENNA_DIR)/final.pass: scripts/antenna_gds.sh $(call stamp,scripts/antenna_report.py) $(FINAL_GDS) $(FINAL_DEF)
	@mkdir -p $(ANTENNA_DIR)
	rm -f $@
	bash scripts/antenna_gds.sh $(FINAL_GDS) fornacite_ce $(ANTENNA_DIR)/final $(ANTENNA_THREADS) $(FINAL_DEF) \
	  > $(ANTENNA_DIR)/final.log 2>&1 || { tail -45 $(ANTENNA_DIR)/final.log; exit 1; }
	@tail -3 $(ANTENNA_DIR)/final.log
	touch $@

antenna-gds-demo: scripts/antenna_gds.sh $(call stamp,scripts/antenna_report.py scripts/antenna_demo_gds.py)
	@mkdir -p $(ANTENNA_DIR)/demo
	$(KLAYOUT) -zz -rd cell_gds=$(call flow_setting,cell_gds) -rd out=$(ANTENNA_DIR)/demo/demo.gds -r scripts/antenna_demo_gds.py
	if bash scripts/antenna_gds.sh $(ANTENNA_DIR)/demo/demo.gds antenna_demo $(ANTENNA_DIR)/demo 2 > $(ANTENNA_DIR)/demo.log 2>&1; then \
	  echo "the GDS antenna check passed on the demo GDS"; exit 1; fi
	@grep -q "^FAIL 2[0-9][0-9]\.[0-9] on Metal1" $(ANTENNA_DIR)/demo.log || { tail -20 $(ANTENNA_DIR)/demo.log; \
	  echo "the GDS antenna check stopped without judging the gate"; exit 1; }
	@grep -h "^FAIL\|^antenna on\|ANTENNA" $(ANTENNA_DIR)/demo.log

# SRAM PATHS
# The worst read, write and hold path of each SRAM on the final database.
.PHONY: sram-paths
sram-paths: $(FINAL_ODB)
	$(OPENROAD) -exit -no_init scripts/sram_paths.tcl > $(FLOW_DIR)/logs/sram_paths.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/sram_paths.log; exit 1)
	@cat $(REPORT_DIR)/sram_paths.rpt

# CHECKS
check-floorplan: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# IR FEED POINTS
# The sign-off configuration's feed points follow the TopMetal1 straps of the routed layout.
.PHONY: feed-points
feed-points: $(FINAL_ODB)
	python3 scripts/feed_points.py $(FLOW_DIR)/6_final.def signoff/fornacite_ce.power.toml
