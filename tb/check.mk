# SIGN-OFF BENCH AT THE WINDOW LIMITS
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

# one word per run, plusargs joined by commas; Verilator's own lines start with a dash
TB_RUNS := test=workload test=passes test=window test=reset_smp test=reset_est test=reset_apb \
  test=reset_all,seed=7 test=reset_all,seed=11 test=first_access test=errors test=apb

.PHONY: check-bench-sizes check-first-pass

check-bench-sizes: check-bench-k24 check-bench-k48

check-bench-k%:
	mkdir -p build/tb/bench_k$*
	$(TB_VERILATOR) +define+FCE_WINDOW_TAPS=$* --top-module fornacite_ce_tb -Mdir build/tb/bench_k$* \
	  $(TB_SOURCES) > build/tb/bench_k$*/build.log 2>&1 || { tail -20 build/tb/bench_k$*/build.log; exit 1; }
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=build/tb/bench_k$*/$$run.log; \
	  build/tb/bench_k$*/Vfornacite_ce_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=8.0128 > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "WINDOW_TAPS $* $$run: $$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	exit $$failed

# FIRST-PASS LATENCY
check-first-pass:
	tb/run_first_pass_latency.sh
	tb/run_first_pass_latency.sh 24
	tb/run_first_pass_latency.sh 48
