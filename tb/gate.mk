# GATE-LEVEL CHECKS
GATE_NETLIST ?= build/flow/fornacite_ce_final.v
GATE_CHAIN_REPORT ?= build/flow/reports/scan_chains.rpt

# The flow's own netlist is built on demand, and any other netlist must already exist.
GATE_PREREQUISITE := $(filter build/flow/fornacite_ce_final.v,$(GATE_NETLIST))

.PHONY: check-scan-shift check-reset-x check-exit-hold

check-scan-shift: $(GATE_PREREQUISITE)
	scripts/scan_shift_sim.sh $(GATE_NETLIST) $(GATE_CHAIN_REPORT)

check-reset-x: $(GATE_PREREQUISITE)
	scripts/reset_x_sim.sh $(GATE_NETLIST)

check-exit-hold: $(GATE_PREREQUISITE)
	python3 scripts/check_exit_hold.py $(GATE_NETLIST)
