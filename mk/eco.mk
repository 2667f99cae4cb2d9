# ============================================================================
# eco.mk -- metal-only ECOs on the routed top
# ============================================================================

# Each ECO keeps its RTL, model and bench changes as patches under eco/NAME,
# with its patch plan beside them. They are applied to a copy of the sources
# in the build folder, and the frozen sources are never touched.
ECO_TARGETS := eco-tree eco-synth eco-connect eco-route eco-final eco-gds eco-masks eco-picture \
               eco-signoff eco-own eco-check-routed eco-spares eco-flat eco-drop-offsets eco-power eco-dft \
               eco-model-test eco-bench eco-bench-verilator eco-bench-netlist eco-control-test

.PHONY: $(ECO_TARGETS)

# Nothing builds an ECO unless it is named on the command line, for
# example make eco-final ECO_NAME=fix
ifeq ($(strip $(ECO_NAME)),)

$(ECO_TARGETS):
	@echo "eco: name the ECO, for example make $@ ECO_NAME=NAME (sources in eco/NAME)"; exit 1

else

ifeq ($(wildcard eco/$(ECO_NAME)/patch.txt),)
$(error eco: eco/$(ECO_NAME)/patch.txt is missing)
endif

ECO_DIR     := $(BUILD)/eco/$(ECO_NAME)
ECO_TREE    := $(ECO_DIR)/tree
ECO_SOURCES := rtl tb model tests sim
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN  := $(ECO_DIR)/design.json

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

# ============================================================================
# Layout stages
# ============================================================================

# The ECO starts from the top's own routed database as make rebuilds it,
# and each stage writes its own database beside the records of the patch.
ECO_FLOW      := $(ECO_DIR)/flow
ECO_BASE      := $(BUILD)/engine/flow/final.odb
ECO_BASE_SPEF := $(BUILD)/engine/flow/final.spef
ECO_PLAN      := eco/$(ECO_NAME)/patch.txt
ECO_PNR_HOOK  ?= tools/hooks/eco_layout.tcl

ECO_SCRIPTS = flow/eco/patch_plan.tcl flow/eco/settings.tcl flow/eco/path_timing.tcl \
              flow/engine/corners.tcl flow/engine/settings.tcl flow/engine/hop_nets.tcl \
              flow/common/recover_power.tcl $(ENGINE_SDC) $(ENGINE_PNR_HOOK) $(ENGINE_LAYOUT_HOOK) \
              $(ECO_PNR_HOOK) $(ECO_PLAN)
ECO_ENV       = FLOW_VT="$(ENGINE_VT)" FLOW_SDC=$(ENGINE_SDC) THREADS=$(THREADS) ENGINE_OUT=$(ECO_FLOW) \
                TILE_VIEWS=$(ENGINE_VIEWS) ENGINE_HOOK=$(ENGINE_PNR_HOOK) ENGINE_LAYOUT_HOOK=$(ENGINE_LAYOUT_HOOK) \
                ECO_HOOK=$(ECO_PNR_HOOK) ECO_BASE=$(ECO_BASE) ECO_BASE_SPEF=$(ECO_BASE_SPEF) \
                ECO_OUT=$(ECO_FLOW) ECO_PLAN=$(ECO_PLAN)

# $(call eco_stage,STAGE,SCRIPT,INPUTS,DATABASE)
define eco_stage
$(ECO_FLOW)/$(1).sha: FORCE $(4)
	$$(call engine_stamp,flow/eco/$(2).tcl $$(ECO_SCRIPTS) $(3))

$(ECO_FLOW)/$(1).done: $(ECO_FLOW)/$(1).sha
	$$(call engine_logged,$$(ECO_ENV) $$(PNR_RUN) flow/eco/$(2).tcl,$(ECO_FLOW)/$(1).log)
	@touch $$@
endef

$(eval $(call eco_stage,1_connect,connect,$(ECO_BASE),$(ECO_BASE)))
$(eval $(call eco_stage,2_route,route,$(ECO_BASE),$(ECO_BASE)))
$(eval $(call eco_stage,3_final,finish,$(ECO_FLOW)/2_route.sha,$(ECO_FLOW)/2_route.done))

$(ECO_FLOW)/3_final.done: $(ECO_FLOW)/2_route.done

eco-connect: $(ECO_FLOW)/1_connect.done
	@cat $(ECO_FLOW)/spares_used.txt

eco-route: $(ECO_FLOW)/2_route.done

eco-final: $(ECO_FLOW)/3_final.done $(foreach when,before after,$(foreach mode,func shift,$(ECO_FLOW)/paths_$(when)_$(mode).txt))
	@cat $(ECO_FLOW)/3_final.txt
	@for mode in func shift; do echo "mode $$mode: before, after"; \
	  paste $(ECO_FLOW)/paths_before_$$mode.txt $(ECO_FLOW)/paths_after_$$mode.txt; done

# Patched paths in each mode, on the base and on the patched top
ECO_PATHS_before := PATHS_DATABASE=$(ECO_BASE) PATHS_PARASITICS=$(ECO_BASE_SPEF)
ECO_PATHS_after  := PATHS_DATABASE=$(ECO_FLOW)/final.odb PATHS_PARASITICS=$(ECO_FLOW)/final.spef

$(ECO_FLOW)/paths_%.txt: $(ECO_FLOW)/3_final.done $(ECO_FLOW)/1_connect.done flow/eco/paths.tcl
	$(call engine_logged,$(ECO_ENV) $(ECO_PATHS_$(word 1,$(subst _, ,$*))) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) \
	  PATHS_OUT=$@ $(PNR_RUN) flow/eco/paths.tcl,$(ECO_FLOW)/paths_$*.log)

# GDS of the patched top, merged as the release's is
$(ECO_FLOW)/klayout.lyt: $(BUILD)/engine/flow/klayout.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_KIT)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(ENGINE_LEFS) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/3_final.done $(ECO_FLOW)/klayout.lyt
	$(call engine_logged,env GDS_ALLOW_EMPTY=$(ENGINE_SRAM_NAME) klayout -zz -rd design_name=gemm_engine \
	  -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(ENGINE_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(ECO_FLOW)/gds.log)

eco-gds: $(ECO_FLOW)/final.gds

# GDS layers of the patched top that differ from the base's, and a picture
# of the wires and vias that the patch added and removed
ECO_BASE_GDS := $(BUILD)/engine/flow/final.gds

$(ECO_DIR)/masks.txt: $(ECO_BASE_GDS) $(ECO_FLOW)/final.gds scripts/mask_changes.py
	$(PYTHON) scripts/mask_changes.py --base $(ECO_BASE_GDS) --changed $(ECO_FLOW)/final.gds \
	  --layers $(ENGINE_KIT)/KLayout/asap7.lyp --out $@

eco-masks: $(ECO_DIR)/masks.txt
	@cat $<

eco-picture: $(ECO_BASE_GDS) $(ECO_FLOW)/final.gds
	$(PYTHON_EXE) scripts/patch_picture.py --base $(ECO_BASE_GDS) --changed $(ECO_FLOW)/final.gds \
	  --def $(ECO_FLOW)/final.def --used $(ECO_FLOW)/spares_used.list --out $(ECO_DIR)/patch.png

# ============================================================================
# Sign-off and the project's own checks on the patched top
# ============================================================================

ECO_SIGNOFF := signoff/gemm_engine_$(ECO_NAME).toml
ECO_LEVELS  := $(ECO_DIR)/levels

eco-signoff: $(ECO_FLOW)/final.gds $(ECO_SYNTH)/gemm_engine.v $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --out $(ECO_DIR)/signoff $(SIGNOFF_FLAGS)

eco-own: eco-flat eco-drop-offsets eco-power eco-spares eco-dft eco-check-routed eco-bench-netlist eco-masks
	@echo "eco-own: flat timing, clock tree, bump rows, power breakdown, spare cells, scan shift, reset checks, floorplan and hop wires, the bench on the routed netlist and the changed masks passed"

# Floorplan, pins and hop wires of the patched top, as of the release's
eco-check-routed: $(ECO_FLOW)/3_final.done
	$(PYTHON) scripts/engine_check.py --def $(ECO_FLOW)/final.def --floorplan $(BUILD)/engine/flow/floorplan.json \
	  --settings flow/engine/settings.tcl --tracks $(ENGINE_TRACKS) --tile-lef $(ENGINE_VIEWS)/gemm_tile.lef \
	  --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(ENGINE_SRAM)

# Exactly the spares that the patch took are in use, each at its place
eco-spares: $(ECO_FLOW)/3_final.done
	$(SPARE_CHECK) --plan $(BUILD)/engine/flow/spares.json --placed $(BUILD)/engine/flow/7_place.def \
	  --routed $(ECO_FLOW)/final.def --used $(ECO_FLOW)/spares_used.list --list $(ECO_FLOW)/spares.txt

# Flat timing and the clock check see the patched top beside the routed
# tile, through a build folder of links
eco-flat: $(ECO_FLOW)/3_final.done
	@mkdir -p $(ECO_LEVELS)/engine/flow
	@ln -sfn $(abspath $(BUILD))/tile $(ECO_LEVELS)/tile
	@ln -sfn $(abspath $(BUILD))/engine/views $(ECO_LEVELS)/engine/views
	@ln -sfn $(abspath $(ECO_FLOW))/final.v $(ECO_LEVELS)/engine/flow/final.v
	@ln -sfn $(abspath $(ECO_FLOW))/final.spef $(ECO_LEVELS)/engine/flow/final.spef
	$(MAKE) flat-timing clock-check BUILD=$(ECO_LEVELS)

# Drop at every bump row offset, at the patched top's own sign-off power
eco-drop-offsets: $(ECO_FLOW)/3_final.done
	$(PYTHON) scripts/drop_offsets.py --config $(ECO_SIGNOFF) --limits signoff/gemm_engine.limits.toml \
	  --supply 0.7 --offsets $(DROP_OFFSETS) --out $(ECO_DIR)/drop_offsets \
	  --command '$(ENGINE_ENV) DROP_STAGE=$(ECO_FLOW)/final.odb DROP_POWERS=$(ECO_DIR)/signoff/power/instances.tsv \
	    DROP_TILE_MW=$$($(PYTHON) -c "import json; print(json.load(open(\"$(DROP_TILE)\"))[\"figures\"][\"power_mw\"])") \
	    $(PNR_RUN) flow/engine/drop.tcl'

eco-power: $(ECO_FLOW)/3_final.done
	$(PYTHON) scripts/power_breakdown.py --level engine --instances $(ECO_DIR)/signoff/power/instances.tsv \
	  --def $(ECO_FLOW)/final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ENGINE_LEFS))) \
	  --out $(ECO_DIR)/power_breakdown.txt

# Scan shift through every chain of the patched netlist, and the four-state
# reset check on the patched RTL and netlist
eco-dft: $(ECO_FLOW)/3_final.done $(ECO_DESIGN)
	$(MAKE) scan-sim-engine xcheck-engine DFT_DIR=$(ECO_DIR)/dft DFT_ENGINE_NETLIST=$(ECO_FLOW)/final.v \
	  DFT_TILE_NETLIST=$(BUILD)/tile/flow/final.v \
	  DFT_ENGINE_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')"

endif
