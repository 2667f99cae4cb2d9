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
signoff-own: flat-timing clock-check engine-drop-offsets tile-activity tile-power engine-power spare-check
	$(MAKE) scan-sim-tile scan-sim-engine xcheck-tile xcheck-engine $(ROUTED_NETLISTS)
	@echo "signoff-own: flat timing, clock tree, bump rows, tile activity, power breakdown, spare cells, scan shift and reset checks passed"

# ============================================================================
# Spare cells
# ============================================================================

SPARE_KIT   := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CHECK := $(PYTHON) scripts/spare_check.py --lef $(SPARE_KIT)/asap7sc7p5t_28_R_1x_220121a.lef \
               --lef $(SPARE_KIT)/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: spare-check tile-spares engine-spares tile-spares-placed engine-spares-placed

# Placed against routed database, with the list of every spare cell
spare-check: tile-spares engine-spares

tile-spares: $(BUILD)/tile/flow/final.odb
	$(SPARE_CHECK) --plan $(BUILD)/tile/flow/spares.json --placed $(BUILD)/tile/flow/7_place.def \
	  --routed $(BUILD)/tile/flow/final.def --list $(BUILD)/tile/flow/spares.txt

engine-spares: $(BUILD)/engine/flow/final.odb
	$(SPARE_CHECK) --plan $(BUILD)/engine/flow/spares.json --placed $(BUILD)/engine/flow/7_place.def \
	  --routed $(BUILD)/engine/flow/final.def --list $(BUILD)/engine/flow/spares.txt

# Placed database alone, for continuous integration
tile-spares-placed: $(BUILD)/tile/flow/7_place.odb
	$(SPARE_CHECK) --plan $(BUILD)/tile/flow/spares.json --placed $(BUILD)/tile/flow/7_place.def

engine-spares-placed: $(BUILD)/engine/flow/7_place.odb
	$(SPARE_CHECK) --plan $(BUILD)/engine/flow/spares.json --placed $(BUILD)/engine/flow/7_place.def
