# ============================================================================
# flat.mk -- flat timing and clock checks across both levels
# ============================================================================

FLAT_DIR        := $(BUILD)/flat
FLAT_PNR_HOOK   ?= tools/hooks/flat_timing.tcl
FLAT_MIN_SLACK  ?= 0

# Clock targets of the specification, in ps
FLAT_MAX_INSERTION ?= 595
FLAT_MAX_SKEW      ?= 100
FLAT_MAX_NEIGHBOUR ?= 20

FLAT_PREP_INPUTS = flow/common/setup.tcl flow/engine/setup.tcl $(ENGINE_PNR_HOOK) \
                   $(BUILD)/engine/views/gemm_tile.lef $(BUILD)/engine/views/gemm_tile_ss.lib

# Recursive, since the engine's hook and threshold flavours are set in a
# later include
FLAT_RUN = $(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(FLAT_DIR) --pnr "$(PNR_RUN)" \
           --hook $(FLAT_PNR_HOOK) --engine-hook $(ENGINE_PNR_HOOK) --tile-views $(BUILD)/engine/views \
           --prep-inputs $(FLAT_PREP_INPUTS) --sdc constraints/gemm_engine.sdc \
           --tile-sdc constraints/gemm_tile.sdc --vt "$(ENGINE_VT)" --threads $(THREADS)

.PHONY: flat-timing clock-check

# Sessions are rerun only when an input has changed
flat-timing:
	$(FLAT_RUN) --min-slack $(FLAT_MIN_SLACK)

clock-check:
	$(FLAT_RUN) --sessions-only
	$(PYTHON) scripts/clock_tree_check.py --out $(FLAT_DIR) --max-insertion $(FLAT_MAX_INSERTION) \
	  --max-skew $(FLAT_MAX_SKEW) --max-neighbour $(FLAT_MAX_NEIGHBOUR)
