# ============================================================================
# activity.mk -- toggle rates of the tile bench against engine tiles
# ============================================================================

ACTIVITY_BUILD      := $(BUILD)/activity
ACTIVITY_WRAPPER    := tb/gemm_activity_dump.sv
ACTIVITY_SOURCES    := $(wildcard rtl/*.sv sim/*.sv tb/*.sv)
ACTIVITY_TILE_RUN   ?= +test=workload
ACTIVITY_ENGINE_RUN ?= +test=workload
ACTIVITY_OPTIONS     = --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style \
                       --timescale $(BENCH_TIMESCALE) -j $(THREADS) --top-module gemm_activity_dump

.PHONY: tile-activity

# ----------------------------------------------------------------------------
# Dump builds, one around each bench
# ----------------------------------------------------------------------------

# The bench file lists come from bench.mk, which is read after this file, so
# they serve in recipes only

$(ACTIVITY_BUILD)/tile/dump: $(ACTIVITY_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(ACTIVITY_OPTIONS) --Mdir $(@D)/obj -o $(abspath $@) \
		$(BENCH_TILE) $(ACTIVITY_WRAPPER) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(ACTIVITY_BUILD)/engine/dump: $(ACTIVITY_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(ACTIVITY_OPTIONS) -DACTIVITY_ENGINE --Mdir $(@D)/obj -o $(abspath $@) \
		$(BENCH_TOP) $(ACTIVITY_WRAPPER) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Runs and comparison
# ----------------------------------------------------------------------------

# A dump counts only from a run that passed. The tile's workload dump also
# prices power in the tile's synthesis and layout.
ACTIVITY_TILE_VCD   := $(ACTIVITY_BUILD)/tile/run.vcd
ACTIVITY_ENGINE_VCD := $(ACTIVITY_BUILD)/engine/run.vcd

$(ACTIVITY_TILE_VCD): $(ACTIVITY_BUILD)/tile/dump
	$< $(ACTIVITY_TILE_RUN) +period_ns=$(BENCH_PERIOD) +dump=$@.part > $(@D)/run.log 2>&1
	grep -qx 'BENCH PASS' $(@D)/run.log
	mv $@.part $@

$(ACTIVITY_ENGINE_VCD): $(ACTIVITY_BUILD)/engine/dump
	$< $(ACTIVITY_ENGINE_RUN) +period_ns=$(BENCH_PERIOD) +dump=$@.part > $(@D)/run.log 2>&1
	grep -qx 'BENCH PASS' $(@D)/run.log
	mv $@.part $@

tile-activity: $(ACTIVITY_TILE_VCD) $(ACTIVITY_ENGINE_VCD)
	$(PYTHON) scripts/tile_activity.py --tile-dump $(ACTIVITY_TILE_VCD) --engine-dump $(ACTIVITY_ENGINE_VCD)
