# PHYSICAL FLOW THROUGH PLACEMENT REPAIR
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_DIR := build/flow
SYNTH_DIR := build/synth
export THREADS

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_RTL := $(wildcard rtl/*.sv)
FLOW_NETLIST := $(SYNTH_DIR)/fornacite_ce.v
PLACED_ODB := $(FLOW_DIR)/6_repair.odb

# Each stage logs to FLOW_DIR/logs, adds its run time to runtime.txt and shows the end of its log on failure.
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(OPENROAD) -exit -no_init flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

.PHONY: synth floorplan scan pdn place repair placed check-floorplan

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
repair: $(FLOW_DIR)/6_repair.odb
placed: $(PLACED_ODB)

$(FLOW_NETLIST): flow/synth.tcl flow/settings.tcl $(FLOW_RTL)
	@mkdir -p $(SYNTH_DIR) $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_DIR)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(SYNTH_DIR)/synth.log; exit $$status; fi

$(FLOW_DIR)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/3_scan.odb: flow/scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb
	$(call flow_stage,scan)

$(FLOW_DIR)/4_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_scan.odb
	$(call flow_stage,pdn)

$(FLOW_DIR)/5_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/4_pdn.odb
	$(call flow_stage,place)

$(FLOW_DIR)/6_repair.odb: flow/repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_place.odb
	$(call flow_stage,repair)

check-floorplan: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
