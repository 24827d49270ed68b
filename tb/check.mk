# SIGN-OFF BENCH AT OTHER WINDOW SIZES
TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS := $(TB_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/fornacite_ce_tb.sv $(TB_MODELS)
TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL

# the runs of design.json, one word each with the plusargs joined by commas
TB_RUNS := $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
TB_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: check-bench-sizes check-first-pass rtl-compare rtl-compare-demo

# WINDOW_TAPS 24 is the default build, which the sign-off bench covers
check-bench-sizes: check-bench-k32 check-bench-k48

# Verilator adds its own lines, which start with a dash
check-bench-k%:
	@test -n "$(TB_RUNS)" || { echo "no bench runs read from design.json"; exit 1; }
	mkdir -p build/tb/bench_k$*
	$(TB_VERILATOR) +define+FCE_WINDOW_TAPS=$* --top-module fornacite_ce_tb -Mdir build/tb/bench_k$* \
	  $(TB_SOURCES) > build/tb/bench_k$*/build.log 2>&1 || { tail -20 build/tb/bench_k$*/build.log; exit 1; }
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=build/tb/bench_k$*/$$run.log; \
	  build/tb/bench_k$*/Vfornacite_ce_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "WINDOW_TAPS $* $$run: $$last"; \
	  grep '^FIGURE' $$log | sed "s/^/WINDOW_TAPS $* $$run: /" || true; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	exit $$failed

# FIRST-PASS LATENCY
check-first-pass:
	tb/run_first_pass_latency.sh
	tb/run_first_pass_latency.sh 32
	tb/run_first_pass_latency.sh 48

# LOCKSTEP COMPARISON WITH RELEASE 3.0
RTL_COMPARE_REFERENCE ?= 471e943

rtl-compare:
	REFERENCE=$(RTL_COMPARE_REFERENCE) scripts/rtl_compare.sh

rtl-compare-demo:
	REFERENCE=$(RTL_COMPARE_REFERENCE) scripts/rtl_compare.sh --demo

# MUTANT 109 IN THE DESIGN
# Unbounded proofs that the front end and its mutant give equal outputs under segment control, and that the
# sequencer's frame done toggle keeps the relation that the first proof assumes.
.PHONY: formal-take formal-take-demo
formal-take:
	tb/formal/run.sh

# Each of the four broken copies must end in a failed proof, not in an error.
formal-take-demo:
	@mkdir -p build/formal
	tb/formal/run.sh --demo | tee build/formal/demo.log; \
	caught=$$(grep -c '^FORMAL FAIL .* DONE (FAIL' build/formal/demo.log); \
	test "$$caught" -eq 4 || { echo "$$caught of 4 broken copies failed their proofs"; exit 1; }
