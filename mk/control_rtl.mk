# ============================================================================
# control_rtl.mk -- control unit testbench
# ============================================================================

CONTROL_BUILD := $(BUILD)/control_rtl

CONTROL_RTL := rtl/gemm_pkg.sv \
               rtl/gemm_clock_gate.sv \
               rtl/gemm_hist_ram.sv \
               rtl/gemm_reset.sv \
               rtl/gemm_history.sv \
               rtl/gemm_jobs.sv \
               rtl/gemm_command.sv \
               rtl/gemm_control.sv

CONTROL_MODELS := sim/ICGx1_ASAP7_75t_R.sv \
                  sim/fakeram7_256x32.sv

CONTROL_TB := tb/gemm_control_tb.sv

CONTROL_SEEDS ?= 1 2 3

.PHONY: control-rtl-test control-rtl-lint control-rtl-verilate

# Lint, then one run for each seed
control-rtl-test: control-rtl-lint
	@mkdir -p $(CONTROL_BUILD)
	@for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BUILD)/seed_$$seed.log; \
	  $(SIM_RUN) -t gemm_control_tb -s $$seed -T 1ns/1ps \
	    $(CONTROL_MODELS) $(CONTROL_RTL) $(CONTROL_TB) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    grep -m 20 -E 'BENCH FAIL|rror' $$log; \
	    echo "control unit: seed $$seed failed, see $$log"; \
	    exit 1; \
	  fi; \
	  echo "control unit: seed $$seed passed"; \
	done

control-rtl-lint:
	@mkdir -p $(CONTROL_BUILD)
	$(SIM_LINT) -w -t gemm_control -T 1ns/1ps $(CONTROL_MODELS) $(CONTROL_RTL) \
	  > $(CONTROL_BUILD)/lint.log 2>&1 || { cat $(CONTROL_BUILD)/lint.log; exit 1; }

# The same bench built the way sign-off builds benches
control-rtl-verilate:
	@mkdir -p $(CONTROL_BUILD)/verilate
	$(SIM_COMPILE) -t gemm_control_tb -T 1ns/1ps -o $(CONTROL_BUILD)/verilate/obj \
	  -x $(CONTROL_BUILD)/verilate/gemm_control_tb \
	  $(CONTROL_MODELS) $(CONTROL_RTL) $(CONTROL_TB) > $(CONTROL_BUILD)/verilate/build.log 2>&1 \
	  || { tail -n 20 $(CONTROL_BUILD)/verilate/build.log; exit 1; }
	$(CONTROL_BUILD)/verilate/gemm_control_tb +seed=1 > $(CONTROL_BUILD)/verilate/run.log 2>&1; \
	  grep -v '^- ' $(CONTROL_BUILD)/verilate/run.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep -m 20 -E 'BENCH FAIL|rror' $(CONTROL_BUILD)/verilate/run.log; exit 1; }
	@echo "control unit: Verilator build passed"
