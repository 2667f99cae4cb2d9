# ============================================================================
# eco_tests.mk -- model and bench runs of an ECO's patched sources
# ============================================================================

# The patched copy comes from eco.mk and the bench lists from bench.mk, both
# read before this file
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_TB        = $(addprefix $(ECO_TREE)/,$(BENCH_REF) tb/gemm_tb_model_pkg.sv tb/gemm_engine_tb.sv \
                  $(BENCH_GATES) $(BENCH_CONTEXT))

# Directed cases of the NOP, as run:case. Each prints CASE NAME PASS, or
# CASE NAME FAIL with its first error line.
ECO_CASES := commands:nop_between_packets commands:nop_burst_tail commands:nop_held_behind_sync \
             commands:nop_held_behind_run commands:nop_length_error \
             rsp_stall:nop_rsp_ready_low rsp_stall:nop_queue_full \
             reset:nop_first_cycle_after_reset reset:nop_around_reset \
             random1:nop_random_fill random2:nop_random_fill
ECO_CASE_RUNS = $(sort $(foreach entry,$(ECO_CASES),$(firstword $(subst :, ,$(entry)))))

.PHONY: eco-model-test eco-bench eco-bench-verilator eco-bench-base eco-bench-netlist eco-control-test

# ============================================================================
# Model
# ============================================================================

# In the copy, so that the tests import the patched model and find their
# cases below tests/
eco-model-test: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/model
	cd $(ECO_TREE) && PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider \
		--junitxml=$(abspath $(ECO_DIR))/model/model-test.xml $(MODEL_TESTS)

# ============================================================================
# Engine bench, four-state
# ============================================================================

# Patched bench on the patched RTL: every run passes, and so does every case
eco-bench: $(addprefix $(ECO_BENCH_DIR)/rtl/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_summary,$^)
	@status=0; for entry in $(ECO_CASES); do \
	  run=$${entry%%:*}; name=$${entry#*:}; \
	  grep -qx "CASE $$name PASS" $(ECO_BENCH_DIR)/rtl/$$run.log \
	    || { echo "FAIL  case $$name did not pass in run $$run"; status=1; }; \
	done; exit $$status

$(ECO_BENCH_DIR)/rtl/%.log: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(SIM_RUN) -t gemm_engine_tb -T $(BENCH_TIMESCALE) -c $(ECO_BENCH_DIR)/rtl/cache \
	  $(addprefix $(ECO_TREE)/,$(BENCH_RTL)) $(ECO_TB) $(call bench_args,$*) > $@ 2>&1; \
	awk "BEGIN { printf \"run time %.1f s\n\", $$(date +%s.%N) - $$start }" >> $@

# The same in Verilator, two-state, as the sign-off command builds the bench
$(ECO_BENCH_DIR)/verilator/gemm_engine_tb: $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
		-j $(THREADS) --top-module gemm_engine_tb --Mdir $(@D)/obj -o $(abspath $@) \
		$(addprefix $(ECO_TREE)/,$(BENCH_RTL)) $(ECO_TB) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

eco-bench-verilator: $(addprefix $(ECO_BENCH_DIR)/verilator/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_summary,$^)

$(ECO_BENCH_DIR)/verilator/%.log: $(ECO_BENCH_DIR)/verilator/gemm_engine_tb
	@( /usr/bin/time -f "run time %e s" $< $(call bench_args,$*) ) > $@ 2>&1 || true

# Patched bench on release 1.3's RTL. Each case must fail there, every run
# must reach its verdict, and a run without a case must still pass, because
# the ECO changes nothing else.
eco-bench-base: $(addprefix $(ECO_BENCH_DIR)/base/,$(addsuffix .log,$(BENCH_RUNS)))
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/base/$$run.log; \
	  verdict=$$(grep -o -m1 -e '^BENCH PASS' -e '^BENCH FAIL' $$log); \
	  case " $(ECO_CASE_RUNS) " in \
	    *" $$run "*) [ -n "$$verdict" ] || { echo "FAIL  run $$run gave no verdict, see $$log"; status=1; } ;; \
	    *) [ "$$verdict" = "BENCH PASS" ] || { echo "FAIL  run $$run has no NOP case and failed, see $$log"; status=1; } ;; \
	  esac; \
	done; \
	printf '%-28s %-10s %s\n' case run "first failing line"; \
	for entry in $(ECO_CASES); do \
	  run=$${entry%%:*}; name=$${entry#*:}; log=$(ECO_BENCH_DIR)/base/$$run.log; \
	  line=$$(grep -m1 "^CASE $$name FAIL" $$log | sed 's/^[^,]*, [0-9]* errors, first //'); \
	  if [ -z "$$line" ]; then \
	    line=$$(grep -q -x "CASE $$name PASS" $$log && echo "passed" || echo "not reached"); status=1; \
	  fi; \
	  printf '%-28s %-10s %s\n' $$name $$run "$$line"; \
	done; \
	[ $$status = 0 ] && echo "eco-bench-base: every case fails on release 1.3" || echo "eco-bench-base: failed"; \
	exit $$status

$(ECO_BENCH_DIR)/base/%.log: $(ECO_DESIGN) $(BENCH_RTL)
	@mkdir -p $(@D)
	@$(SIM_RUN) -t gemm_engine_tb -T $(BENCH_TIMESCALE) -c $(ECO_BENCH_DIR)/base/cache \
	  $(BENCH_RTL) $(ECO_TB) $(call bench_args,$*) > $@ 2>&1 || true

# ============================================================================
# Engine bench on a netlist
# ============================================================================

# The ECO's routed top by default, with the release's tile. The bench files
# are those of the design description, as the sign-off command runs them.
ECO_NETLIST      ?= $(ECO_DIR)/flow/final.v
ECO_TILE_NETLIST ?= $(BUILD)/tile/flow/final.v
ECO_NETLIST_RUNS ?= $(BENCH_RUNS)

eco-bench-netlist: $(ECO_DESIGN)
	@rm -rf $(ECO_BENCH_DIR)/netlist
	@mkdir -p $(ECO_BENCH_DIR)/netlist
	@sha256sum $(ECO_NETLIST) $(ECO_TILE_NETLIST) > $(ECO_BENCH_DIR)/netlist/inputs.sha \
	  || { echo "FAIL  eco-bench-netlist  no netlist"; exit 1; }
	@for run in $(ECO_NETLIST_RUNS); do \
	  case $$run in random*) args="+test=random +seed=$${run#random}" ;; *) args="+test=$$run" ;; esac; \
	  start=$$(date +%s.%N); \
	  THREADS=$(THREADS) $(SIM_NETLIST) -o $(ECO_BENCH_DIR)/netlist -t gemm_engine_tb \
	    -n $(ECO_NETLIST) -n $(ECO_TILE_NETLIST) rtl/gemm_pkg.sv sim/fakeram7_256x32.sv \
	    $(addprefix $(ECO_TREE)/,$(BENCH_REF) tb/gemm_tb_model_pkg.sv tb/gemm_engine_tb.sv) \
	    $$args +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_DIR)/netlist/$$run.log 2>&1; \
	  awk "BEGIN { printf \"run time %.1f s\n\", $$(date +%s.%N) - $$start }" >> $(ECO_BENCH_DIR)/netlist/$$run.log; \
	done
	$(call bench_summary,$(addprefix $(ECO_BENCH_DIR)/netlist/,$(addsuffix .log,$(ECO_NETLIST_RUNS))))
	@status=0; for entry in $(ECO_CASES); do \
	  run=$${entry%%:*}; name=$${entry#*:}; \
	  grep -qx "CASE $$name PASS" $(ECO_BENCH_DIR)/netlist/$$run.log \
	    || { echo "FAIL  case $$name did not pass in run $$run on the netlist"; status=1; }; \
	done; exit $$status

# ============================================================================
# Control unit bench
# ============================================================================

# Patched bench on the patched RTL, one run for each seed of the release's
# own control unit test
eco-control-test: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/control
	@for seed in $(CONTROL_SEEDS); do \
	  log=$(ECO_DIR)/control/seed_$$seed.log; \
	  $(SIM_RUN) -t gemm_control_tb -s $$seed -T 1ns/1ps \
	    $(addprefix $(ECO_TREE)/,$(CONTROL_MODELS) $(CONTROL_RTL) $(CONTROL_TB)) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    grep -m 20 -E 'BENCH FAIL|rror' $$log; \
	    echo "control unit: seed $$seed failed, see $$log"; \
	    exit 1; \
	  fi; \
	  echo "control unit: seed $$seed passed"; \
	done
