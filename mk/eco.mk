# ============================================================================
# eco.mk -- metal-only ECOs on the routed top of release 1.3
# ============================================================================

# Each ECO keeps its RTL, model and bench changes as patches under eco/NAME.
# They are applied to a copy of the sources in the build folder, and the
# frozen sources are never touched.
ECO_NAME    ?= nop
ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_TREE    := $(ECO_DIR)/tree
ECO_SOURCES := rtl tb model tests sim
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN  := $(ECO_DIR)/design.json

.PHONY: eco-tree eco-synth

# ============================================================================
# Patched sources
# ============================================================================

$(ECO_DIR)/tree.sha: FORCE
	$(call engine_stamp,$(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort) design.json scripts/eco_design.py)

# A patch must apply exactly, without fuzz or offsets beyond its context,
# or the copy is not made
$(ECO_DESIGN): $(ECO_DIR)/tree.sha
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp -r $(ECO_SOURCES) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(ECO_TREE) < $$patch \
	    || { echo "eco: $$patch no longer applies"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py --design design.json --tree $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The release's synthesis script on the patched sources. Its netlist is the
# reference of the ECO's equivalence check, register by register.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL    = $(shell $(PYTHON) -c 'import json; \
  tile = set(json.load(open("designs/gemm_tile.json"))["files"]) - {"rtl/gemm_pkg.sv", "rtl/gemm_clock_gate.sv"}; \
  print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["files"] if f not in tile))')

$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_DESIGN) $(BUILD)/engine/views/gemm_tile_ss.lib
	$(call engine_stamp,$(ECO_RTL) $(ENGINE_SDC) tools/synth_engine.tcl $(BUILD)/engine/views/gemm_tile_ss.lib,$(ENGINE_VT))

$(ECO_SYNTH)/gemm_engine.v: $(ECO_SYNTH)/inputs.sha
	@rm -rf $(ECO_SYNTH)/stages
	$(call engine_logged,THREADS=$(THREADS) $(SYNTH_ENGINE) $(ECO_SYNTH) "$(ENGINE_VT)" $(ENGINE_SDC) \
	  $(BUILD)/engine/views/gemm_tile_ss.lib $(ECO_RTL),$(ECO_SYNTH)/synth.log)

eco-synth: $(ECO_SYNTH)/gemm_engine.v
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/results.rpt
