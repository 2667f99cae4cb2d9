# ============================================================================
# tile_rtl.mk -- lane arithmetic bench and tile lint
# ============================================================================

TILE_RTL_BUILD := $(BUILD)/tile_rtl
LANE_CASES     ?= tests/cases/lane_k8.hex
LANE_SEED      ?= 1

LANE_RTL := rtl/gemm_pkg.sv rtl/gemm_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
            $(sort $(wildcard rtl/gemm_lane*.sv))
TILE_RTL := $(LANE_RTL) $(sort $(wildcard rtl/gemm_tile*.sv))

.PHONY: lane-test tile-lint

# Hand cases, then the model's vectors, one step a cycle with idle gaps
lane-test:
	@mkdir -p $(TILE_RTL_BUILD)
	$(SIM_RUN) -t gemm_lane_core_tb -s $(LANE_SEED) \
		$(LANE_RTL) tb/gemm_lane_core_tb.sv +vectors=$(LANE_CASES) \
		2>&1 | tee $(TILE_RTL_BUILD)/lane-test.log; exit $${PIPESTATUS[0]}

tile-lint:
	@mkdir -p $(TILE_RTL_BUILD)
	$(SIM_LINT) -w -e -t gemm_tile $(TILE_RTL) \
		2>&1 | tee $(TILE_RTL_BUILD)/tile-lint.log; exit $${PIPESTATUS[0]}
