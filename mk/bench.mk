# ============================================================================
# bench.mk -- testbench runs in the simulator and in Verilator
# ============================================================================

BENCH_BUILD     := $(BUILD)/bench
VERILATOR       ?= verilator
BENCH_PERIOD    ?= 1.25
BENCH_TIMESCALE := 1ns/1ps
BENCH_K         := $(shell sed -n "s/^ *localparam int K *= *\([0-9]*\);.*/\1/p" rtl/gemm_pkg.sv)

# Sources. The clock gate check is bound into the kit's cell and the context
# check reads the design's job and amax units, which the sign-off command's
# bench may not do, so only these runs carry them. The context check stays
# out of the workload dump, whose every signal the engine's layout hashes.
BENCH_GATES   := tb/gemm_tb_gate_check.sv
BENCH_CONTEXT := tb/gemm_tb_context_check.sv
BENCH_RTL   := rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv
BENCH_REF   := tb/gemm_tb_ref_pkg.sv
BENCH_TOP   := $(BENCH_RTL) $(BENCH_REF) tb/gemm_tb_model_pkg.sv tb/gemm_engine_tb.sv \
               $(BENCH_GATES)
BENCH_TILE  := $(BENCH_RTL) $(BENCH_REF) tb/gemm_tb_model_pkg.sv tb/gemm_tile_tb.sv \
               $(BENCH_GATES)
BENCH_LANE  := rtl/gemm_pkg.sv $(BENCH_REF) tb/gemm_tb_lane_check.sv

# Runs, as the sign-off configuration lists them; randomN is +test=random +seed=N
BENCH_RUNS  := workload arith short_pairs commands bank_stall rsp_stall back_to_back \
               history reset random1 random2 test_mode
bench_args   = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1)) \
               +period_ns=$(BENCH_PERIOD)

# A run passes when its last line, Verilator's own lines aside, is BENCH PASS
# and nothing reports an error
define bench_summary
@status=0; for log in $(1); do \
  last=$$(grep -v -e '^- ' -e '^run time' $$log | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $$log; then \
    echo "PASS  $$(basename $$log .log)  $$(grep -h '^run time' $$log)"; \
  else \
    echo "FAIL  $$(basename $$log .log)  $$(grep -h -m1 -e 'BENCH FAIL' -e '^ERROR' $$log || echo $$last)"; \
    status=1; \
  fi; \
done; exit $$status
endef

.PHONY: bench bench-verilator bench-tile bench-tile-verilator bench-lane bench-one mutant-proofs

# ----------------------------------------------------------------------------
# Simulator, four-state
# ----------------------------------------------------------------------------

bench: $(addprefix $(BENCH_BUILD)/sim/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_summary,$^)

$(BENCH_BUILD)/sim/%.log: $(BENCH_TOP) $(BENCH_CONTEXT)
	@mkdir -p $(@D)
	$(SIM_RUN) -t gemm_engine_tb -T $(BENCH_TIMESCALE) -c $(BENCH_BUILD)/sim/cache \
		$(BENCH_TOP) $(BENCH_CONTEXT) $(call bench_args,$*) > $@ 2>&1 || true

# ----------------------------------------------------------------------------
# Verilator, two-state, as the sign-off command builds the bench
# ----------------------------------------------------------------------------

BENCH_EXE := $(BENCH_BUILD)/verilator/gemm_engine_tb

$(BENCH_EXE): $(BENCH_TOP) $(BENCH_CONTEXT)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
		-j $(THREADS) --top-module gemm_engine_tb --Mdir $(@D)/obj -o $(abspath $@) \
		$(BENCH_TOP) $(BENCH_CONTEXT) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench-verilator: $(addprefix $(BENCH_BUILD)/verilator/,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_summary,$^)

$(BENCH_BUILD)/verilator/%.log: $(BENCH_EXE)
	@( /usr/bin/time -f "run time %e s" $(BENCH_EXE) $(call bench_args,$*) ) > $@ 2>&1 || true

# One run by name, for example make bench-one RUN=arith
bench-one: $(BENCH_EXE)
	$(BENCH_EXE) $(call bench_args,$(RUN))

# ----------------------------------------------------------------------------
# Tile bench and lane reference
# ----------------------------------------------------------------------------

# Runs, as the tile's sign-off configuration lists them; a number is a seed
# of +test=tile
TILE_RUNS  := workload 1 2 3 test_mode
tile_args   = $$(case $$run in workload|test_mode) echo +test=$$run ;; *) echo +test=tile +seed=$$run ;; esac) \
              +period_ns=$(BENCH_PERIOD)

bench-tile:
	@mkdir -p $(BENCH_BUILD)/tile
	@for run in $(TILE_RUNS); do \
	  $(SIM_RUN) -t gemm_tile_tb -T $(BENCH_TIMESCALE) $(BENCH_TILE) $(tile_args) \
	    > $(BENCH_BUILD)/tile/tile_sim_$$run.log 2>&1 || true; \
	done
	$(call bench_summary,$(addprefix $(BENCH_BUILD)/tile/tile_sim_,$(addsuffix .log,$(TILE_RUNS))))

bench-tile-verilator:
	@mkdir -p $(BENCH_BUILD)/tile
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
		-j $(THREADS) --top-module gemm_tile_tb --Mdir $(BENCH_BUILD)/tile/obj \
		-o $(abspath $(BENCH_BUILD))/tile/gemm_tile_tb $(BENCH_TILE) > $(BENCH_BUILD)/tile/build.log 2>&1
	@for run in $(TILE_RUNS); do \
	  ( /usr/bin/time -f "run time %e s" $(BENCH_BUILD)/tile/gemm_tile_tb $(tile_args) ) \
	    > $(BENCH_BUILD)/tile/tile_verilator_$$run.log 2>&1 || true; \
	done
	$(call bench_summary,$(addprefix $(BENCH_BUILD)/tile/tile_verilator_,$(addsuffix .log,$(TILE_RUNS))))

bench-lane:
	@mkdir -p $(BENCH_BUILD)/lane
	$(SIM_RUN) -t gemm_tb_lane_check $(BENCH_LANE) +vectors=$(ROOT)/tests/cases/lane_k$(BENCH_K).hex \
		> $(BENCH_BUILD)/lane/lane.log 2>&1 || true
	$(call bench_summary,$(BENCH_BUILD)/lane/lane.log)

# ----------------------------------------------------------------------------
# Proofs of the mutants that sign-off's draws left
# ----------------------------------------------------------------------------

# The equivalence checker proves the loop-stage gate and job table mutants
# with test_mode held at 0. It gives no answer on the product-stage gate,
# whose registers differ only while nothing reads them, so the open tools
# prove that one from a start of zeros. Neither decides the amax mutant.
MUTANT_BUILD  := $(BUILD)/mutants
MUTANTS_EQUIV := lane_r1_test issue_table_select
MUTANTS_MITER := lane_p1_test

mutant-proofs:
	@status=0; \
	for mutant in $(MUTANTS_EQUIV); do \
	  SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
	    $(EQUIV_MUTANTS) $(MUTANT_BUILD)/equiv/$$mutant $$mutant || status=1; \
	done; \
	for mutant in $(MUTANTS_MITER); do \
	  $(PYTHON) scripts/prove_mutant.py $(MUTANT_BUILD)/miter/$$mutant $$mutant || status=1; \
	done; \
	exit $$status
