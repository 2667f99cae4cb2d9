# ============================================================================
# ci.mk -- the checks run on every landing
# ============================================================================

CI_OUT  := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-units ci-function ci-function-tile ci-function-engine ci-dft

# Model, unit benches, sign-off's function checks, the tile through placement
# with equivalence and the early sign-off, the engine through placement with
# the early sign-off, and the scan and reset simulations
ci: model-test ci-units ci-function ci-tile ci-engine ci-dft
	@echo "ci: every check passed"

ci-units: lane-test control-rtl-test feed-rtl output-rtl bench-lane bench-tile bench

ci-function: ci-function-tile ci-function-engine

ci-function-tile:
	$(SIGNOFF) run signoff/gemm_tile.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/tile_function -j $(THREADS)

ci-function-engine:
	$(SIGNOFF) run signoff/gemm_engine.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/engine_function -j $(THREADS)

ci-dft: scan-sim-tile xcheck-tile xcheck-engine-rtl
