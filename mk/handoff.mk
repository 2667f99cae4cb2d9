# ============================================================================
# handoff.mk -- hand-off views, flat reports, throughput and manifest
# ============================================================================

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_TILE   := $(HANDOFF_DIR)/gemm_tile
HANDOFF_ENGINE := $(HANDOFF_DIR)/gemm_engine
HANDOFF_LOGS   := $(HANDOFF_DIR)/logs
HANDOFF_WORK   := $(HANDOFF_DIR)/work

# Ports at which the engine's timing model is held against flat timing
HANDOFF_INPUTS  := a_data[0] b_data[0] cmd_data[0] wr_ready[0]
HANDOFF_OUTPUTS := rsp_data[0] wr_data[0] a_ready

.PHONY: handoff handoff-flat

# The views come from the routed databases as they stand. Where a stage's
# inputs have changed since it ran, make rebuilds both levels from there;
# to hand off the databases as built, name them with -o (-o
# build/tile/views/gemm_tile_ss.lib -o build/engine/flow/final.odb -o
# build/engine/flow/final.gds), and the manifest lists what has changed.

# The flat sessions and the clock check share build/flat, so the steps
# run one after the other.
.NOTPARALLEL: handoff handoff-flat

define handoff_written
	@test -s $(1) || { echo "missing or empty $(1)"; exit 1; }
endef

define handoff_copy
	$(call handoff_written,$(1))
	@mkdir -p $(dir $(2))
	cp $(1) $(2)
endef

# ============================================================================
# Tile views
# ============================================================================

HANDOFF_TILE_COPIES := gemm_tile.lef gemm_tile_ss.lib gemm_tile_ff.lib gemm_tile.v gemm_tile.spef gemm_tile.gds

$(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_COPIES)): $(HANDOFF_TILE)/%: $(TILE_VIEWS)/gemm_tile_ss.lib
	$(call handoff_copy,$(TILE_VIEWS)/$*,$@)

# Routed database of the tile, the base of a metal-only change
HANDOFF_TILE_DATABASE := gemm_tile.odb gemm_tile.def

$(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_DATABASE)): $(HANDOFF_TILE)/gemm_tile.%: $(TILE_FLOW)/final.odb
	$(call handoff_copy,$(TILE_FLOW)/final.$*,$@)

# Constraints of each mode as read on the routed tile
$(HANDOFF_TILE)/gemm_tile_%.sdc: $(TILE_VIEWS)/gemm_tile_ss.lib flow/handoff/constraints.tcl $(TILE_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call tile_logged,$(TILE_LATE_ENV) HANDOFF_LEVEL=tile SIGNOFF_MODE=$* HANDOFF_OUT=$(@D) \
	  HANDOFF_DATABASE=$(TILE_FLOW)/final.odb HANDOFF_PARASITICS=$(TILE_FLOW)/final.spef \
	  $(PNR_RUN) flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/tile_$*.log)
	$(call handoff_written,$@)

# ============================================================================
# Engine database, abstract and constraints
# ============================================================================

HANDOFF_ENGINE_COPIES := odb def v spef gds

$(addprefix $(HANDOFF_ENGINE)/gemm_engine.,$(HANDOFF_ENGINE_COPIES)): $(HANDOFF_ENGINE)/gemm_engine.%: \
  $(ENGINE_FLOW)/final.odb $(ENGINE_FLOW)/final.gds
	$(call handoff_copy,$(ENGINE_FLOW)/final.$*,$@)

$(HANDOFF_ENGINE)/gemm_engine.lef: $(ENGINE_FLOW)/final.odb $(ENGINE_VIEWS)/gemm_tile_ss.lib flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call engine_logged,$(ENGINE_ENV) HANDOFF_OUT=$(@D) $(PNR_RUN) flow/handoff/abstract.tcl,\
	  $(HANDOFF_LOGS)/engine_abstract.log)
	$(call handoff_written,$@)

$(HANDOFF_ENGINE)/gemm_engine_%.sdc: $(ENGINE_FLOW)/final.odb $(ENGINE_VIEWS)/gemm_tile_ss.lib \
  flow/handoff/constraints.tcl $(ENGINE_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call engine_logged,$(ENGINE_LATE_ENV) HANDOFF_LEVEL=engine SIGNOFF_MODE=$* HANDOFF_OUT=$(@D) \
	  HANDOFF_DATABASE=$(ENGINE_FLOW)/final.odb HANDOFF_PARASITICS=$(ENGINE_FLOW)/final.spef \
	  $(PNR_RUN) flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/engine_$*.log)
	$(call handoff_written,$@)

# ============================================================================
# Engine timing model
# ============================================================================

# The model is written flat, from the top's netlist and parasitics with
# every tile's own, as the flat sessions link them, so that the tiles'
# clock trees and the scan chains through them are timed on their gates
# and wires rather than through the tile's model.
HANDOFF_FLAT_ENV := THREADS=$(THREADS) FLAT_HOOK=$(FLAT_PNR_HOOK) FLAT_TOP_PARASITICS=routed \
                    FLAT_TOP_NETLIST=$(FLAT_DIR)/netlist/gemm_engine.v FLAT_TOP_SPEF=$(ENGINE_FLOW)/final.spef \
                    FLAT_TILE_NETLIST=$(FLAT_DIR)/netlist/gemm_tile.v FLAT_TILE_SPEF=$(TILE_VIEWS)/gemm_tile.spef \
                    HANDOFF_OUT=$(HANDOFF_ENGINE) HANDOFF_WORK=$(HANDOFF_WORK) \
                    HANDOFF_INPUTS="$(HANDOFF_INPUTS)" HANDOFF_OUTPUTS="$(HANDOFF_OUTPUTS)"

$(HANDOFF_WORK)/gemm_engine_views.sdc: $(ENGINE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Each corner in a session of its own, in mode flow, which leaves scan_en
# and test_mode free so that the model has the arcs of both modes. The
# sessions follow the flat timing run, so every hand-off writes them anew.
$(HANDOFF_ENGINE)/gemm_engine_%.lib: flat-timing $(HANDOFF_WORK)/gemm_engine_views.sdc flow/handoff/engine_model.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call engine_logged,$(HANDOFF_FLAT_ENV) FLAT_CORNER=$* HANDOFF_STEP=model SIGNOFF_MODE=flow \
	  HANDOFF_SDC=$(HANDOFF_WORK)/gemm_engine_views.sdc $(PNR_RUN) flow/handoff/engine_model.tcl,\
	  $(HANDOFF_LOGS)/engine_model_$*.log)
	$(call handoff_written,$@)

$(HANDOFF_WORK)/ports_model_%.txt: $(HANDOFF_ENGINE)/gemm_engine_%.lib
	$(call handoff_written,$@)

$(HANDOFF_WORK)/ports_signoff_%.txt: flat-timing flow/handoff/engine_model.tcl $(ENGINE_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call engine_logged,$(HANDOFF_FLAT_ENV) FLAT_CORNER=$* HANDOFF_STEP=signoff SIGNOFF_MODE=func \
	  HANDOFF_SDC=$(ENGINE_SDC) $(PNR_RUN) flow/handoff/engine_model.tcl,$(HANDOFF_LOGS)/engine_ports_$*.log)
	$(call handoff_written,$@)

$(HANDOFF_DIR)/engine_model_check.txt: scripts/handoff.py \
  $(foreach corner,ss ff,$(HANDOFF_ENGINE)/gemm_engine_$(corner).lib $(HANDOFF_WORK)/ports_model_$(corner).txt \
    $(HANDOFF_WORK)/ports_signoff_$(corner).txt)
	$(PYTHON) scripts/handoff.py model-check --views $(HANDOFF_ENGINE) --work $(HANDOFF_WORK) \
	  --sdc $(ENGINE_SDC) --out $@

# ============================================================================
# Flat timing, clock check and throughput
# ============================================================================

HANDOFF_FLAT_FILES := summary.txt clock_summary.txt inputs.txt clock_ss.txt clock_ff.txt \
                      $(foreach mode,func shift,$(foreach corner,ss ff,timing_$(mode)_$(corner).txt \
                        hops_$(mode)_$(corner).txt setup_$(mode)_$(corner).rpt hold_$(mode)_$(corner).rpt))

handoff-flat: flat-timing clock-check
	@mkdir -p $(HANDOFF_DIR)/flat
	@for name in $(HANDOFF_FLAT_FILES); do \
	  test -s $(FLAT_DIR)/$$name || { echo "missing or empty $(FLAT_DIR)/$$name"; exit 1; }; \
	done
	cp $(addprefix $(FLAT_DIR)/,$(HANDOFF_FLAT_FILES)) $(HANDOFF_DIR)/flat/

# Rewritten every time, since it names the commit of the hand-off
$(HANDOFF_DIR)/throughput.txt: $(BENCH_BUILD)/sim/workload.log FORCE
	$(PYTHON) scripts/handoff.py throughput --log $< --sources $(BENCH_TOP) --out $@

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_VIEWS := $(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_DATABASE) gemm_tile_func.sdc gemm_tile_shift.sdc) \
                 $(addprefix $(HANDOFF_ENGINE)/gemm_engine.,$(HANDOFF_ENGINE_COPIES) lef) \
                 $(addprefix $(HANDOFF_ENGINE)/,gemm_engine_func.sdc gemm_engine_shift.sdc \
                   gemm_engine_ss.lib gemm_engine_ff.lib)

handoff: handoff-flat $(HANDOFF_VIEWS) $(HANDOFF_DIR)/engine_model_check.txt $(HANDOFF_DIR)/throughput.txt
	$(PYTHON) scripts/handoff.py manifest --out $(HANDOFF_DIR) --build $(BUILD)
