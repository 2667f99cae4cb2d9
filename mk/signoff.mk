# ============================================================================
# signoff.mk -- every level to GDS, sign-off and the project's own checks
# ============================================================================

.PHONY: signoff signoff-own

ROUTED_NETLISTS := DFT_TILE_NETLIST=$(BUILD)/tile/flow/final.v \
                   DFT_ENGINE_NETLIST=$(BUILD)/engine/flow/final.v \
                   DFT_DIR=$(BUILD)/dft_routed

# The tile first: the engine's levels check reads the tile's passing run.
# Both whole runs write their figures to runs/signoff.csv.
signoff: SIGNOFF_FLAGS = --record
signoff: tile-signoff
	$(MAKE) engine-signoff SIGNOFF_FLAGS=--record
	$(MAKE) signoff-own

# Checks that the sign-off command does not make, on the routed netlists,
# and the tile workload's activity against the engine's tiles
signoff-own: flat-timing clock-check engine-drop-offsets tile-activity tile-power engine-power
	$(MAKE) scan-sim-tile scan-sim-engine xcheck-tile xcheck-engine $(ROUTED_NETLISTS)
	@echo "signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, scan shift and reset checks passed"
