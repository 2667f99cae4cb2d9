# ============================================================================
# flow_tile.mk -- tile synthesis, placement and CI checks
# ============================================================================

TILE_DIR      := $(BUILD)/tile
TILE_SYNTH    := $(TILE_DIR)/synth
TILE_FLOW     := $(TILE_DIR)/flow
TILE_JSON     := designs/gemm_tile.json
TILE_SOURCES      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
TILE_SDC      := constraints/gemm_tile.sdc
TILE_VT       ?= RVT LVT
# The outline is frozen with the RTL at 71.28 um. The power-priced
# synthesis maps to 58.6% of that core, and the rule of 58% would round
# the side up one step, to 73.44 um.
TILE_SIDE     ?= 71.28

TILE_KIT       := $(FLOW_HOME)/platforms/asap7
TILE_TRACKS    := $(TILE_KIT)/openRoad/make_tracks.tcl
TILE_TAG_RVT    := R
TILE_TAG_LVT    := L
TILE_TAG_SLVT   := SL
TILE_LEFS     := $(foreach vt,$(TILE_VT),$(TILE_KIT)/lef/asap7sc7p5t_28_$(TILE_TAG_$(vt))_1x_220121a.lef)

# The router's hook names the messages that may pass and prices the
# workload's power from the tile's dump
TILE_PNR_HOOK ?= tools/hooks/tile_layout.tcl
TILE_ACTIVITY := $(ACTIVITY_TILE_VCD)

TILE_COMMON   := flow/common/setup.tcl flow/common/spares.tcl flow/tile/settings.tcl $(TILE_SDC) $(TILE_PNR_HOOK)
TILE_ENV      := FLOW_VT="$(TILE_VT)" FLOW_SDC=$(TILE_SDC) THREADS=$(THREADS) \
                 TILE_OUT=$(TILE_FLOW) TILE_NETLIST=$(TILE_SYNTH)/gemm_tile.v \
                 PNR_REPORT_HOOK=$(PNR_REPORT_HOOK) PNR_TILE_HOOK=$(TILE_PNR_HOOK) \
                 TILE_ACTIVITY=$(TILE_ACTIVITY)

.PHONY: tile-power FORCE ci-tile tile-synth tile-place tile-report tile-check tile-equiv tile-early tile-classes \
        tile-vt tile-k-sweep tile-figures tile-cts tile-route tile-final tile-gds tile-views \
        tile-signoff

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages are redone on content and never on dates.
define tile_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define tile_logged
	@echo "$(1)"
	@$(1) > $(2) 2>&1 || { tail -25 $(2); echo "failed, see $(2)"; exit 1; }
endef

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis prices the power of the tile's workload run, so its dump is
# one of the inputs
$(TILE_SYNTH)/inputs.sha: $(TILE_ACTIVITY) FORCE
	$(call tile_stamp,$(TILE_SOURCES) $(TILE_SDC) tools/synth_tile.tcl $(TILE_ACTIVITY),$(TILE_VT))

$(TILE_SYNTH)/gemm_tile.v: $(TILE_SYNTH)/inputs.sha
	@rm -rf $(TILE_SYNTH)/stages
	$(call tile_logged,THREADS=$(THREADS) TILE_ACTIVITY=$(TILE_ACTIVITY) $(SYNTH_TILE) $(TILE_SYNTH) "$(TILE_VT)" \
	  $(TILE_SDC) $(TILE_SOURCES),$(TILE_SYNTH)/synth.log)

tile-synth: $(TILE_SYNTH)/gemm_tile.v
	@$(PYTHON) scripts/vt_share.py $<

# ============================================================================
# Floorplan and pin plan
# ============================================================================

$(TILE_FLOW)/floorplan.sha: $(TILE_SYNTH)/gemm_tile.v FORCE
	$(call tile_stamp,$(TILE_SYNTH)/inputs.sha flow/tile/settings.tcl scripts/tile_floorplan.py \
	  scripts/tile_pins.py scripts/flowlib.py,$(TILE_SIDE))

$(TILE_FLOW)/floorplan.json: $(TILE_FLOW)/floorplan.sha
	$(PYTHON) scripts/tile_floorplan.py --netlist $(TILE_SYNTH)/gemm_tile.v --settings flow/tile/settings.tcl \
	  $(addprefix --lef ,$(TILE_LEFS)) $(if $(TILE_SIDE),--side $(TILE_SIDE)) \
	  --json $@ --tcl $(TILE_FLOW)/floorplan_size.tcl
	$(PYTHON) scripts/tile_pins.py --netlist $(TILE_SYNTH)/gemm_tile.v --settings flow/tile/settings.tcl \
	  --tracks $(TILE_TRACKS) --floorplan $@ --out $(TILE_FLOW)/pin_places.tcl

# ============================================================================
# Layout stages
# ============================================================================

# $(call tile_stage,STAGE,SCRIPT,STAGE BEFORE). A stage's stamp is taken
# once the stage before is up to date, and holds that stage's stamp.
define tile_stage
$(TILE_FLOW)/$(1).sha: $(TILE_FLOW)/$(3) FORCE
	$$(call tile_stamp,flow/tile/$(2).tcl $(TILE_COMMON) $(TILE_FLOW)/$(basename $(3)).sha)

$(TILE_FLOW)/$(1).odb: $(TILE_FLOW)/$(1).sha
	$$(call tile_logged,$(TILE_ENV) $(PNR_RUN) flow/tile/$(2).tcl,$(TILE_FLOW)/$(1).log)
endef

$(eval $(call tile_stage,1_floorplan,floorplan,floorplan.json))
$(eval $(call tile_stage,2_pins,pins,1_floorplan.odb))
$(eval $(call tile_stage,3_pdn,pdn,2_pins.odb))
$(eval $(call tile_stage,4_scan_swap,scan_swap,3_pdn.odb))
$(eval $(call tile_stage,5_global_place,global_place,4_scan_swap.odb))
$(eval $(call tile_stage,6_scan_stitch,scan_stitch,5_global_place.odb))
$(eval $(call tile_stage,7_place,place,6_scan_stitch.odb))

tile-place: $(TILE_FLOW)/7_place.odb

# ============================================================================
# Clock tree and routing
# ============================================================================

# Stages behind placement time SS and FF in one session
TILE_LATE       := flow/tile/corners.tcl flow/tile/settings.tcl flow/common/scan_reorder.tcl flow/common/recover_power.tcl $(TILE_SDC) $(TILE_PNR_HOOK)
TILE_LATE_ENV   := $(TILE_ENV)

# $(call tile_late_stage,STAGE,SCRIPT,STAGE BEFORE,DATABASE)
define tile_late_stage
$(TILE_FLOW)/$(1).sha: $(TILE_FLOW)/$(3).odb FORCE
	$$(call tile_stamp,flow/tile/$(2).tcl $(TILE_LATE) $(TILE_FLOW)/$(3).sha)

$(TILE_FLOW)/$(4).odb: $(TILE_FLOW)/$(1).sha
	$$(call tile_logged,$(TILE_LATE_ENV) $(PNR_RUN) flow/tile/$(2).tcl,$(TILE_FLOW)/$(1).log)
endef

$(eval $(call tile_late_stage,8_cts,cts,7_place,8_cts))
$(eval $(call tile_late_stage,9_route,route,8_cts,9_route))
$(eval $(call tile_late_stage,10_final,finish,9_route,final))

tile-cts: $(TILE_FLOW)/8_cts.odb
	@cat $(TILE_FLOW)/8_cts.txt

tile-route: $(TILE_FLOW)/9_route.odb
	@cat $(TILE_FLOW)/9_global_route.txt

tile-final: $(TILE_FLOW)/final.odb
	@cat $(TILE_FLOW)/10_routed.txt

# ============================================================================
# GDS
# ============================================================================

# The cells' GDS is merged under the routed DEF. KLayout reads the LEF
# paths of its technology file from the DEF's folder, so the file is made
# there; from elsewhere the vias would be lost with only a warning.
TILE_GDS_CELLS := $(foreach vt,$(TILE_VT),$(TILE_KIT)/gds/asap7sc7p5t_28_$(TILE_TAG_$(vt))_220121a.gds)

$(TILE_FLOW)/klayout.lyt: $(TILE_KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KIT)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(TILE_LEFS) \
	  --reference-dir $(TILE_FLOW)

$(TILE_FLOW)/final.gds: $(TILE_FLOW)/final.odb $(TILE_FLOW)/klayout.lyt
	$(call tile_logged,klayout -zz -rd design_name=gemm_tile -rd in_def=$(TILE_FLOW)/final.def \
	  -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(TILE_FLOW)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(TILE_FLOW)/gds.log)

tile-gds: $(TILE_FLOW)/final.gds

# ============================================================================
# Views for the top
# ============================================================================

# Liberty at SS and FF, each written in a session of its own, from a copy
# of the constraints without drivers, with the abstract, netlist,
# parasitics, constraints and GDS beside them
TILE_VIEWS := $(TILE_DIR)/views

$(TILE_VIEWS)/gemm_tile_ss.lib: $(TILE_FLOW)/final.odb $(TILE_FLOW)/final.gds flow/tile/views.tcl $(TILE_SDC)
	@mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_VIEWS)/gemm_tile_views.sdc
	$(call tile_logged,$(TILE_LATE_ENV) TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=FF $(PNR_RUN) flow/tile/views.tcl,$(TILE_VIEWS)/ff.log)
	$(call tile_logged,$(TILE_LATE_ENV) TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=SS $(PNR_RUN) flow/tile/views.tcl,$(TILE_VIEWS)/ss.log)
	cp $(TILE_FLOW)/final.v    $(TILE_VIEWS)/gemm_tile.v
	cp $(TILE_FLOW)/final.spef $(TILE_VIEWS)/gemm_tile.spef
	cp $(TILE_FLOW)/final.gds  $(TILE_VIEWS)/gemm_tile.gds
	cp $(TILE_SDC)             $(TILE_VIEWS)/gemm_tile.sdc

tile-views: $(TILE_VIEWS)/gemm_tile_ss.lib
	@ls $(TILE_VIEWS)

# ============================================================================
# Sign-off of the routed tile
# ============================================================================

tile-signoff: $(TILE_FLOW)/final.gds
	signoff run signoff/gemm_tile.toml -j $(THREADS) --out $(TILE_DIR)/signoff $(SIGNOFF_FLAGS)

# Sign-off's power of the routed tile by unit and kind
TILE_POWER_RUN ?= $(TILE_DIR)/signoff
tile-power:
	$(PYTHON) scripts/power_breakdown.py --level tile --instances $(TILE_POWER_RUN)/power/instances.tsv \
	  --def $(TILE_FLOW)/final.def $(addprefix --lef ,$(TILE_LEFS)) --out $(TILE_DIR)/power_breakdown.txt

# ============================================================================
# Checks of the placed tile
# ============================================================================

tile-report: $(TILE_FLOW)/7_place.odb
	$(call tile_logged,$(TILE_ENV) $(PNR_RUN) flow/tile/report.tcl,$(TILE_FLOW)/report.log)
	@cat $(TILE_FLOW)/summary.txt

# The tile's cells by class at each stage, spare cells apart
tile-classes: $(TILE_FLOW)/final.odb
	$(PYTHON) scripts/cell_classes.py --stage placement=$(TILE_FLOW)/7_place.def --stage clock_tree=$(TILE_FLOW)/8_cts.def \
	  --stage routing=$(TILE_FLOW)/final.def --out $(TILE_FLOW)/cell_classes.txt

tile-check: $(TILE_FLOW)/7_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_FLOW)/7_place.def --netlist $(TILE_SYNTH)/gemm_tile.v \
	  --settings flow/tile/settings.tcl --tracks $(TILE_TRACKS) $(addprefix --lef ,$(TILE_LEFS))

tile-vt: $(TILE_FLOW)/7_place.odb
	$(PYTHON) scripts/vt_share.py $(TILE_FLOW)/7_place.v

tile-equiv: $(TILE_FLOW)/7_place.odb
	$(call tile_logged,SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) $(EQUIV_TILE) $(TILE_DIR)/equiv \
	  $(TILE_FLOW)/7_place.v $(TILE_SYNTH)/stages "$(TILE_VT)" $(TILE_SOURCES),$(TILE_DIR)/equiv.log)
	@tail -1 $(TILE_DIR)/equiv.log

tile-early: $(TILE_FLOW)/7_place.odb
	signoff run signoff/gemm_tile.toml --early $(TILE_FLOW)/7_place.def --out $(TILE_DIR)/signoff_early \
	  -j $(THREADS)

ci-tile: tile-report tile-check tile-spares-placed tile-vt tile-equiv tile-early

# ============================================================================
# Size at each K
# ============================================================================

# Synthesis of scratch copies of the RTL at K = 2, 4 and 8, for the choice
# of K; the package in rtl/ is never edited.
tile-k-sweep:
	@for k in 2 4 8; do \
	  dir=$(TILE_DIR)/k$$k; rm -rf $$dir; mkdir -p $$dir/rtl $$dir/synth; \
	  cp $(TILE_SOURCES) $$dir/rtl/; \
	  sed -i -E "s/(localparam int K +=) [0-9]+;/\1 $$k;/" $$dir/rtl/gemm_pkg.sv; \
	  THREADS=$(THREADS) TILE_ACTIVITY= $(SYNTH_TILE) $$dir/synth "$(TILE_VT)" $(TILE_SDC) \
	    $(addprefix $$dir/rtl/,$(notdir $(TILE_SOURCES))) > $$dir/synth.log 2>&1 || { tail $$dir/synth.log; exit 1; }; \
	  echo "K = $$k: $$($(PYTHON) scripts/vt_share.py $$dir/synth/gemm_tile.v | head -1)"; \
	done

# ============================================================================
# Pictures
# ============================================================================

tile-figures: $(TILE_FLOW)/7_place.odb
	@mkdir -p doc/figures
	$(call tile_logged,QT_QPA_PLATFORM=offscreen TILE_OUT=$(TILE_FLOW) FLOW_VT="$(TILE_VT)" FIGURES_DIR=doc/figures \
	  openroad -exit -no_splash flow/tile/figures.tcl,$(TILE_FLOW)/figures.log)
