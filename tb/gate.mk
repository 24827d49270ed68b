# GATE-LEVEL CHECKS
GATE_NETLIST ?= build/flow/fornacite_ce_final.v
GATE_CHAIN_REPORT ?= build/flow/reports/scan_chains.rpt

# The flow's own netlist is built on demand, and any other netlist must already exist.
GATE_PREREQUISITE := $(filter build/flow/fornacite_ce_final.v,$(GATE_NETLIST))

.PHONY: check-scan-shift check-reset-x check-exit-hold check-exit-hold-demo

check-scan-shift: $(GATE_PREREQUISITE)
	scripts/scan_shift_sim.sh $(GATE_NETLIST) $(GATE_CHAIN_REPORT)

check-reset-x: $(GATE_PREREQUISITE)
	scripts/reset_x_sim.sh $(GATE_NETLIST)

check-exit-hold: $(GATE_PREREQUISITE)
	python3 scripts/check_exit_hold.py $(GATE_NETLIST)

# The configuration gate's enable is tied to smp_valid, which no reset holds, and the check must fail on it.
check-exit-hold-demo: $(GATE_PREREQUISITE)
	mkdir -p build/exit_hold_demo
	sed 's/\.GATE(\\u_sample_domain\.u_segment_control\.u_config_gate\.enable )/.GATE(smp_valid)/' \
	  $(GATE_NETLIST) > build/exit_hold_demo/open_gate.v
	test $$(grep -c '\.GATE(smp_valid)' build/exit_hold_demo/open_gate.v) -eq 1
	if python3 scripts/check_exit_hold.py build/exit_hold_demo/open_gate.v > build/exit_hold_demo/check.log; then \
	  echo "check-exit-hold-demo: FAIL, the check passed an enable that no reset holds"; exit 1; fi
	grep 'gate latch enables not held, first u_sample_domain.u_segment_control.u_config_gate.u_cell' \
	  build/exit_hold_demo/check.log
	@echo "check-exit-hold-demo: PASS, the check failed on the open enable"
