# ============================================================================
# flow_engine.mk -- engine top from synthesis to GDS, and its checks
# ============================================================================

ENGINE_DIR        := $(BUILD)/engine
ENGINE_VIEWS      := $(ENGINE_DIR)/views
ENGINE_SYNTH      := $(ENGINE_DIR)/synth
ENGINE_FLOW       := $(ENGINE_DIR)/flow
ENGINE_SDC        := constraints/gemm_engine.sdc
ENGINE_VT         ?= RVT LVT
ENGINE_KIT        := $(FLOW_HOME)/platforms/asap7
ENGINE_TRACKS     := $(ENGINE_KIT)/openRoad/make_tracks.tcl
ENGINE_SRAM_NAME  := fakeram7_256x32
ENGINE_SRAM       := $(ENGINE_KIT)/lef/$(ENGINE_SRAM_NAME).lef
ENGINE_TILE_VIEWS := $(BUILD)/tile/views
ENGINE_TILE_DB    := $(BUILD)/tile/flow/final.odb
ENGINE_TILE_SPEF  := $(BUILD)/tile/flow/final.spef
ENGINE_TILE_SDC   := constraints/gemm_tile.sdc

# Synthesis, stage settings and checks of the router named by tools/
SYNTH_ENGINE    ?= $(SYNTH_RUN) tools/synth_engine.tcl
ENGINE_PNR_HOOK ?= tools/engine_hooks.tcl

# The top's own sources: the tile stands as its timing view, so its lanes
# are left out, and only the package and the clock gate wrapper are shared
ENGINE_SOURCES := $(shell $(PYTHON) -c 'import json; \
  tile = set(json.load(open("designs/gemm_tile.json"))["files"]) - {"rtl/gemm_pkg.sv", "rtl/gemm_clock_gate.sv"}; \
  print(" ".join(f for f in json.load(open("design.json"))["files"] if f not in tile))')

ENGINE_COMMON  := flow/common/setup.tcl flow/common/spares.tcl flow/engine/setup.tcl flow/engine/settings.tcl \
                  flow/engine/hop_nets.tcl \
                  $(ENGINE_SDC) $(ENGINE_PNR_HOOK)
ENGINE_ENV     := FLOW_VT="$(ENGINE_VT)" FLOW_SDC=$(ENGINE_SDC) THREADS=$(THREADS) \
                  ENGINE_OUT=$(ENGINE_FLOW) ENGINE_NETLIST=$(ENGINE_SYNTH)/gemm_engine.v \
                  TILE_VIEWS=$(ENGINE_VIEWS) ENGINE_HOOK=$(ENGINE_PNR_HOOK) \
                  PNR_REPORT_HOOK=$(PNR_REPORT_HOOK)

.PHONY: engine-power engine-views synth-engine floorplan-engine place-engine engine-report engine-check early-engine \
        engine-vt engine-figures ci-engine engine-check-routed cts-engine route-engine final-engine \
        gds-engine engine-signoff engine-classes engine-causes engine-hold-compare engine-drop engine-drop-offsets

# ============================================================================
# Content stamps
# ============================================================================

# Same rule as the tile's: a stamp holds the hashes of a stage's inputs and
# is rewritten only when they change.
define engine_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define engine_logged
	@echo "$(1)"
	@$(1) > $(2) 2>&1 || { tail -25 $(2); echo "failed, see $(2)"; exit 1; }
endef

# ============================================================================
# Tile views
# ============================================================================

# The routed tile's hand-off views: its abstract and its SS and FF Liberty
# are copied, and the typical view, which the tile does not hand off, is
# written here from the routed database, in a session of its own. The
# tile's views must exist before the stamp hashes them: a stamp of missing
# files changes once they appear, and would rebuild the top a second time.
$(ENGINE_VIEWS)/inputs.sha: FORCE | $(ENGINE_TILE_VIEWS)/gemm_tile_ss.lib $(ENGINE_TILE_DB)
	$(call engine_stamp,$(ENGINE_TILE_VIEWS)/gemm_tile_ss.lib $(ENGINE_TILE_VIEWS)/gemm_tile_ff.lib \
	  $(ENGINE_TILE_VIEWS)/gemm_tile.lef $(ENGINE_TILE_DB) $(ENGINE_TILE_SDC) flow/engine/tile_views.tcl,$(ENGINE_VT))

$(ENGINE_VIEWS)/gemm_tile_ss.lib: $(ENGINE_VIEWS)/inputs.sha $(ENGINE_TILE_VIEWS)/gemm_tile_ss.lib
	cp $(ENGINE_TILE_VIEWS)/gemm_tile_ff.lib $(ENGINE_TILE_VIEWS)/gemm_tile.lef $(ENGINE_VIEWS)/
	grep -v set_driving_cell $(ENGINE_TILE_SDC) > $(ENGINE_VIEWS)/gemm_tile_views.sdc
	$(call engine_logged,VIEW_CORNER=TT TILE_VIEWS=$(ENGINE_VIEWS) TILE_DATABASE=$(ENGINE_TILE_DB) \
	  TILE_PARASITICS=$(ENGINE_TILE_SPEF) FLOW_VT="$(ENGINE_VT)" THREADS=$(THREADS) \
	  $(PNR_RUN) flow/engine/tile_views.tcl,$(ENGINE_VIEWS)/TT.log)
	cp $(ENGINE_TILE_VIEWS)/gemm_tile_ss.lib $@

engine-views: $(ENGINE_VIEWS)/gemm_tile_ss.lib
	@grep -H -A3 max_clock_tree_path $(ENGINE_VIEWS)/gemm_tile_*.lib | grep values

# ============================================================================
# Synthesis
# ============================================================================

$(ENGINE_SYNTH)/inputs.sha: FORCE $(ENGINE_VIEWS)/gemm_tile_ss.lib
	$(call engine_stamp,$(ENGINE_SOURCES) $(ENGINE_SDC) tools/synth_engine.tcl $(ENGINE_VIEWS)/gemm_tile_ss.lib,$(ENGINE_VT))

$(ENGINE_SYNTH)/gemm_engine.v: $(ENGINE_SYNTH)/inputs.sha $(ENGINE_VIEWS)/gemm_tile_ss.lib
	@rm -rf $(ENGINE_SYNTH)/stages
	$(call engine_logged,THREADS=$(THREADS) $(SYNTH_ENGINE) $(ENGINE_SYNTH) "$(ENGINE_VT)" $(ENGINE_SDC) \
	  $(ENGINE_VIEWS)/gemm_tile_ss.lib $(ENGINE_SOURCES),$(ENGINE_SYNTH)/synth.log)

synth-engine: $(ENGINE_SYNTH)/gemm_engine.v
	@grep -E '^(cells|registers|area|worst slack)' $(ENGINE_SYNTH)/results.rpt

# ============================================================================
# Floorplan and pin plan
# ============================================================================

$(ENGINE_FLOW)/plan.sha: FORCE $(ENGINE_SYNTH)/gemm_engine.v
	$(call engine_stamp,$(ENGINE_SYNTH)/inputs.sha flow/engine/settings.tcl scripts/engine_floorplan.py \
	  scripts/engine_pins.py scripts/flowlib.py)

$(ENGINE_FLOW)/floorplan.json: $(ENGINE_FLOW)/plan.sha $(ENGINE_SYNTH)/gemm_engine.v
	$(PYTHON) scripts/engine_floorplan.py --netlist $(ENGINE_SYNTH)/gemm_engine.v \
	  --settings flow/engine/settings.tcl --lef $(ENGINE_VIEWS)/gemm_tile.lef --lef $(ENGINE_SRAM) \
	  --json $@ --tcl $(ENGINE_FLOW)/floorplan_places.tcl
	$(PYTHON) scripts/engine_pins.py --netlist $(ENGINE_SYNTH)/gemm_engine.v \
	  --settings flow/engine/settings.tcl --tracks $(ENGINE_TRACKS) --floorplan $@ \
	  --tile-lef $(ENGINE_VIEWS)/gemm_tile.lef --out $(ENGINE_FLOW)/pin_places.tcl

# ============================================================================
# Layout stages
# ============================================================================

# $(call engine_stage,STAGE,SCRIPT,INPUT STAMP,INPUT). A stamp is written
# only once its input stage is up to date, so that one run settles it.
define engine_stage
$(ENGINE_FLOW)/$(1).sha: FORCE $(4)
	$$(call engine_stamp,flow/engine/$(2).tcl $(ENGINE_COMMON) $(3))

$(ENGINE_FLOW)/$(1).odb: $(ENGINE_FLOW)/$(1).sha $(ENGINE_FLOW)/floorplan.json
	$$(call engine_logged,$(ENGINE_ENV) $(PNR_RUN) flow/engine/$(2).tcl,$(ENGINE_FLOW)/$(1).log)
endef

$(eval $(call engine_stage,1_floorplan,floorplan,$(ENGINE_FLOW)/plan.sha,$(ENGINE_FLOW)/floorplan.json))
$(eval $(call engine_stage,2_pins,pins,$(ENGINE_FLOW)/1_floorplan.sha,$(ENGINE_FLOW)/1_floorplan.odb))
$(eval $(call engine_stage,3_pdn,pdn,$(ENGINE_FLOW)/2_pins.sha,$(ENGINE_FLOW)/2_pins.odb))
$(eval $(call engine_stage,4_scan_swap,scan_swap,$(ENGINE_FLOW)/3_pdn.sha,$(ENGINE_FLOW)/3_pdn.odb))
$(eval $(call engine_stage,5_global_place,global_place,$(ENGINE_FLOW)/4_scan_swap.sha,$(ENGINE_FLOW)/4_scan_swap.odb))
$(eval $(call engine_stage,6_scan_stitch,scan_stitch,$(ENGINE_FLOW)/5_global_place.sha,$(ENGINE_FLOW)/5_global_place.odb))
$(eval $(call engine_stage,7_place,place,$(ENGINE_FLOW)/6_scan_stitch.sha,$(ENGINE_FLOW)/6_scan_stitch.odb))

$(ENGINE_FLOW)/1_floorplan.odb: $(ENGINE_SYNTH)/gemm_engine.v
$(ENGINE_FLOW)/2_pins.odb: $(ENGINE_FLOW)/1_floorplan.odb
$(ENGINE_FLOW)/3_pdn.odb: $(ENGINE_FLOW)/2_pins.odb
$(ENGINE_FLOW)/4_scan_swap.odb: $(ENGINE_FLOW)/3_pdn.odb
$(ENGINE_FLOW)/5_global_place.odb: $(ENGINE_FLOW)/4_scan_swap.odb
$(ENGINE_FLOW)/6_scan_stitch.odb: $(ENGINE_FLOW)/5_global_place.odb
$(ENGINE_FLOW)/7_place.odb: $(ENGINE_FLOW)/6_scan_stitch.odb

floorplan-engine: $(ENGINE_FLOW)/3_pdn.odb

place-engine: $(ENGINE_FLOW)/7_place.odb

# ============================================================================
# Clock tree and routing
# ============================================================================

# Stages behind placement time SS and FF in one session; their hook names
# the router's messages that may pass. Detailed routing of the top takes
# more threads where the machine's memory allows.
ENGINE_LAYOUT_HOOK   ?= tools/hooks/engine_layout.tcl
ENGINE_ROUTE_THREADS ?= 8
# Repair there prices the power of the engine's workload run, so its dump
# is one of their inputs.
ENGINE_ACTIVITY      := $(ACTIVITY_ENGINE_VCD)
ENGINE_LATE          := flow/engine/corners.tcl flow/engine/clock_lib.tcl flow/engine/settings.tcl flow/common/scan_reorder.tcl \
                        flow/engine/port_delays.tcl \
                        flow/common/recover_power.tcl flow/engine/hop_nets.tcl \
                        $(ENGINE_SDC) $(ENGINE_PNR_HOOK) $(ENGINE_LAYOUT_HOOK) $(ENGINE_ACTIVITY)
ENGINE_LATE_ENV      := $(ENGINE_ENV) ENGINE_LAYOUT_HOOK=$(ENGINE_LAYOUT_HOOK) \
                        ROUTE_THREADS=$(ENGINE_ROUTE_THREADS) ENGINE_ACTIVITY=$(ENGINE_ACTIVITY)

# $(call engine_late_stage,STAGE,SCRIPT,STAGE BEFORE,DATABASE)
define engine_late_stage
$(ENGINE_FLOW)/$(1).sha: FORCE $(ENGINE_FLOW)/$(3).odb $(ENGINE_ACTIVITY)
	$$(call engine_stamp,flow/engine/$(2).tcl $(ENGINE_LATE) $(ENGINE_FLOW)/$(3).sha)

$(ENGINE_FLOW)/$(4).odb: $(ENGINE_FLOW)/$(1).sha
	$$(call engine_logged,$(ENGINE_LATE_ENV) $(PNR_RUN) flow/engine/$(2).tcl,$(ENGINE_FLOW)/$(1).log)
endef

$(eval $(call engine_late_stage,8_cts,cts,7_place,8_cts))
$(eval $(call engine_late_stage,9_route,route,8_cts,9_route))
$(eval $(call engine_late_stage,10_final,finish,9_route,final))

cts-engine: $(ENGINE_FLOW)/8_cts.odb
	@cat $(ENGINE_FLOW)/8_cts.txt $(ENGINE_FLOW)/8_cts.clock.txt

route-engine: $(ENGINE_FLOW)/9_route.odb
	@cat $(ENGINE_FLOW)/9_global_route.txt

final-engine: $(ENGINE_FLOW)/final.odb
	@cat $(ENGINE_FLOW)/10_routed.txt $(ENGINE_FLOW)/10_routed.clock.txt

# ============================================================================
# GDS
# ============================================================================

# The cells' GDS and the routed tile's are merged under the routed DEF,
# which KLayout reads with the LEF paths of its technology file counted
# from the DEF's folder. The kit's SRAM has no layout and stays an empty
# cell, which sign-off takes as a black box.
ENGINE_TAG_RVT   := R
ENGINE_TAG_LVT   := L
ENGINE_TAG_SLVT  := SL
ENGINE_GDS_CELLS := $(foreach vt,$(ENGINE_VT),$(ENGINE_KIT)/gds/asap7sc7p5t_28_$(ENGINE_TAG_$(vt))_220121a.gds) \
                    $(ENGINE_TILE_VIEWS)/gemm_tile.gds
ENGINE_LEFS      := $(ENGINE_KIT)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,$(ENGINE_VT),$(ENGINE_KIT)/lef/asap7sc7p5t_28_$(ENGINE_TAG_$(vt))_1x_220121a.lef) \
                    $(ENGINE_VIEWS)/gemm_tile.lef $(ENGINE_SRAM)

$(ENGINE_FLOW)/klayout.lyt: $(ENGINE_KIT)/KLayout/asap7.lyt $(ENGINE_VIEWS)/gemm_tile_ss.lib
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_KIT)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_FLOW)

$(ENGINE_FLOW)/final.gds: $(ENGINE_FLOW)/final.odb $(ENGINE_FLOW)/klayout.lyt
	$(call engine_logged,env GDS_ALLOW_EMPTY=$(ENGINE_SRAM_NAME) klayout -zz -rd design_name=gemm_engine \
	  -rd in_def=$(ENGINE_FLOW)/final.def -rd in_files="$(ENGINE_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(ENGINE_FLOW)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(ENGINE_FLOW)/gds.log)

gds-engine: $(ENGINE_FLOW)/final.gds

# ============================================================================
# Sign-off of the routed top
# ============================================================================

engine-signoff: $(ENGINE_FLOW)/final.gds
	signoff run signoff/gemm_engine.toml -j $(THREADS) --out $(ENGINE_DIR)/signoff $(SIGNOFF_FLAGS)

# Sign-off's power of the routed top by unit and kind
ENGINE_POWER_RUN ?= $(ENGINE_DIR)/signoff
engine-power:
	$(PYTHON) scripts/power_breakdown.py --level engine --instances $(ENGINE_POWER_RUN)/power/instances.tsv \
	  --def $(ENGINE_FLOW)/final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ENGINE_LEFS))) \
	  --out $(ENGINE_DIR)/power_breakdown.txt

# ============================================================================
# Static drop estimate
# ============================================================================

# A stage's drop at the bump points of the sign-off configuration, with each
# tile at its own sign-off power and the cells at those of the last engine
# sign-off where it exists. Judges a grid before routing.
DROP_STAGE  ?= $(ENGINE_FLOW)/7_place.odb
DROP_POWERS ?= $(wildcard $(ENGINE_DIR)/signoff/power/instances.tsv)
DROP_OUT    ?= $(ENGINE_DIR)/drop
DROP_TILE   ?= $(BUILD)/tile/signoff/report.json
DROP_CONFIG ?= signoff/gemm_engine.toml

engine-drop: $(DROP_STAGE)
	$(PYTHON) scripts/bump_sources.py $(DROP_CONFIG) --supply 0.7 --out $(DROP_OUT)
	$(call engine_logged,$(ENGINE_ENV) DROP_STAGE=$(DROP_STAGE) DROP_POWERS=$(DROP_POWERS) DROP_OUT=$(DROP_OUT) \
	  DROP_TILE_MW=$$($(PYTHON) -c 'import json; print(json.load(open("$(DROP_TILE)"))["figures"]["power_mw"])') \
	  $(PNR_RUN) flow/engine/drop.tcl,$(DROP_OUT)/drop.log)
	@grep -e '^drop:' -e 'Worstcase IR' -e 'Percentage' $(DROP_OUT)/drop.log

# The same at ten offsets of the bump rows along the M9 straps, over one
# pitch, against the top's drop limit
DROP_OFFSETS ?= 0 5 10 15 20 25 30 35 40 45

engine-drop-offsets: $(ENGINE_FLOW)/final.odb
	$(PYTHON) scripts/drop_offsets.py --config $(DROP_CONFIG) --limits signoff/gemm_engine.limits.toml \
	  --supply 0.7 --offsets $(DROP_OFFSETS) --out $(ENGINE_DIR)/drop_offsets \
	  --command '$(ENGINE_ENV) DROP_STAGE=$(ENGINE_FLOW)/final.odb DROP_POWERS=$(DROP_POWERS) \
	    DROP_TILE_MW=$$($(PYTHON) -c "import json; print(json.load(open(\"$(DROP_TILE)\"))[\"figures\"][\"power_mw\"])") \
	    $(PNR_RUN) flow/engine/drop.tcl'

# ============================================================================
# Cells of the top by class
# ============================================================================

# Cells that each stage adds, by class, and the hold buffers of the routed
# top by the path that they stand on
engine-classes: $(ENGINE_FLOW)/final.def
	$(PYTHON) scripts/cell_classes.py --lef $(ENGINE_VIEWS)/gemm_tile.lef --lef $(ENGINE_SRAM) \
	  --stage placement=$(ENGINE_FLOW)/7_place.def --stage clock_tree=$(ENGINE_FLOW)/8_cts.def \
	  --stage routing=$(ENGINE_FLOW)/final.def --paths $(ENGINE_FLOW)/final.def --out $(ENGINE_FLOW)/cell_classes.txt

# The layout's hold slack at FF against sign-off's, endpoint by endpoint,
# grouped by where the worst path starts. Reads the tables of the last whole
# sign-off run unless HOLD_SIGNOFF names another run's folder.
HOLD_SIGNOFF ?= $(ENGINE_DIR)/signoff
engine-hold-compare: $(ENGINE_FLOW)/final.odb
	$(call engine_logged,$(ENGINE_LATE_ENV) HOLD_ENDS=$(ENGINE_FLOW)/hold_ends_ff.txt \
	  $(PNR_RUN) flow/engine/hold_ends.tcl,$(ENGINE_FLOW)/hold_ends.log)
	$(PYTHON) scripts/hold_compare.py --layout $(ENGINE_FLOW)/hold_ends_ff.txt \
	  --signoff $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv $(HOLD_SIGNOFF)/timing/shift/FF/sta.tsv \
	  --out $(ENGINE_DIR)/hold_compare.txt

# ============================================================================
# Checks of the placed top
# ============================================================================

engine-report: $(ENGINE_FLOW)/7_place.odb
	$(call engine_logged,$(ENGINE_ENV) $(PNR_RUN) flow/engine/report.tcl,$(ENGINE_FLOW)/report.log)
	@cat $(ENGINE_FLOW)/summary.txt

engine-check: $(ENGINE_FLOW)/7_place.odb
	$(PYTHON) scripts/engine_check.py --def $(ENGINE_FLOW)/7_place.def --floorplan $(ENGINE_FLOW)/floorplan.json \
	  --settings flow/engine/settings.tcl --tracks $(ENGINE_TRACKS) --tile-lef $(ENGINE_VIEWS)/gemm_tile.lef \
	  --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(ENGINE_SRAM)

# The same checks on the routed top, with its hop wires
engine-check-routed: $(ENGINE_FLOW)/final.odb
	$(PYTHON) scripts/engine_check.py --def $(ENGINE_FLOW)/final.def --floorplan $(ENGINE_FLOW)/floorplan.json \
	  --settings flow/engine/settings.tcl --tracks $(ENGINE_TRACKS) --tile-lef $(ENGINE_VIEWS)/gemm_tile.lef \
	  --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(ENGINE_SRAM)

engine-vt: $(ENGINE_FLOW)/7_place.odb
	$(PYTHON) scripts/vt_share.py $(ENGINE_FLOW)/7_place.v --exclude "TAPCELL_.*|gemm_tile|fakeram7_256x32"

early-engine: $(ENGINE_FLOW)/7_place.odb
	signoff run signoff/gemm_engine.toml --early $(ENGINE_FLOW)/7_place.def --out $(ENGINE_DIR)/signoff_early \
	  -j $(THREADS)

ci-engine: engine-report engine-check engine-spares-placed engine-vt early-engine

# ============================================================================
# Pictures
# ============================================================================

engine-figures: $(ENGINE_FLOW)/7_place.odb
	@for figure in 3_pdn:floorplan:1 7_place:placement:0; do \
	  IFS=: read -r stage name straps <<< "$$figure"; \
	  QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(ENGINE_VIEWS) FIGURE_DEF=$(ENGINE_FLOW)/$$stage.def \
	    FIGURE_PNG=doc/figures/engine_$$name.png FIGURE_STRAPS=$$straps \
	    openroad -exit -no_splash flow/engine/figures.tcl > $(ENGINE_FLOW)/figures.log 2>&1 \
	    || { tail $(ENGINE_FLOW)/figures.log; exit 1; }; \
	done

# ============================================================================
# Layout-added cells by cause
# ============================================================================

# Electrical repair by the net that each buffer serves and the limit that
# the net breaks without it, and setup repair by path group with the slack
# that its paths had in the databases saved ahead of each repair
ENGINE_CAUSES     := $(ENGINE_DIR)/causes
ENGINE_CAUSES_ENV := $(ENGINE_LATE_ENV) FLOW_HOME=$(FLOW_HOME) PNR_ANALYSIS_HOOK=$(PNR_ANALYSIS_HOOK)

engine-causes: $(ENGINE_FLOW)/final.odb
	@rm -rf $(ENGINE_CAUSES)
	@mkdir -p $(ENGINE_CAUSES)/repair $(ENGINE_CAUSES)/setup $(ENGINE_CAUSES)/clock_tree $(ENGINE_CAUSES)/global_route
	$(call engine_logged,$(ENGINE_CAUSES_ENV) CAUSES_DATABASE=$(ENGINE_FLOW)/final.odb \
	  CAUSES_OUT=$(ENGINE_CAUSES)/repair $(PNR_RUN) flow/engine/repair_causes.tcl,$(ENGINE_CAUSES)/repair.log)
	$(call engine_logged,$(ENGINE_CAUSES_ENV) CAUSES_DATABASE=$(ENGINE_FLOW)/final.odb CAUSES_STEP=cells \
	  CAUSES_OUT=$(ENGINE_CAUSES)/setup $(PNR_RUN) flow/engine/setup_causes.tcl,$(ENGINE_CAUSES)/setup.log)
	cp $(ENGINE_CAUSES)/setup/setup_cells.tsv $(ENGINE_CAUSES)/clock_tree/
	cp $(ENGINE_CAUSES)/setup/setup_cells.tsv $(ENGINE_CAUSES)/global_route/
	cp $(ENGINE_FLOW)/8_cts.def $(ENGINE_CAUSES)/clock_tree/stage.def
	cp $(ENGINE_FLOW)/final.def $(ENGINE_CAUSES)/global_route/stage.def
	$(call engine_logged,$(ENGINE_CAUSES_ENV) CAUSES_DATABASE=$(ENGINE_FLOW)/8_cts_tree.odb CAUSES_STEP=slack \
	  CAUSES_OUT=$(ENGINE_CAUSES)/clock_tree $(PNR_RUN) flow/engine/setup_causes.tcl,$(ENGINE_CAUSES)/clock_tree.log)
	$(call engine_logged,$(ENGINE_CAUSES_ENV) CAUSES_DATABASE=$(ENGINE_FLOW)/9_global_route_before.odb \
	  CAUSES_STEP=slack CAUSES_OUT=$(ENGINE_CAUSES)/global_route $(PNR_RUN) flow/engine/setup_causes.tcl,$(ENGINE_CAUSES)/global_route.log)
	$(PYTHON) scripts/cell_classes.py --lef $(ENGINE_VIEWS)/gemm_tile.lef --lef $(ENGINE_SRAM) \
	  --stage placement=$(ENGINE_FLOW)/7_place.def --stage clock_tree=$(ENGINE_FLOW)/8_cts.def \
	  --stage routing=$(ENGINE_FLOW)/final.def --paths $(ENGINE_FLOW)/final.def \
	  --repair $(ENGINE_FLOW)/final.def=$(ENGINE_CAUSES)/repair \
	  --setup $(ENGINE_CAUSES)/setup --setup-stage clock_tree=$(ENGINE_CAUSES)/clock_tree \
	  --setup-stage global_route=$(ENGINE_CAUSES)/global_route --out $(ENGINE_DIR)/causes.txt
