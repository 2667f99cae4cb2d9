# ============================================================================
# eco_tests.mk -- model and bench runs of an ECO's patched sources
# ============================================================================

# The patched copy comes from eco.mk and the bench lists from bench.mk, both
# read before this file. Its targets exist only with an ECO named.
ifneq ($(strip $(ECO_NAME)),)

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_TB        = $(addprefix $(ECO_TREE)/,$(BENCH_REF) tb/gemm_tb_model_pkg.sv tb/gemm_engine_tb.sv \
                  $(BENCH_GATES) $(BENCH_CONTEXT))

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

# Patched bench on the patched RTL: every run passes
eco-bench: $(addprefix $(ECO_BENCH_DIR)/rtl/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_summary,$^)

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

endif
