# ============================================================================
# figures.mk -- placement pictures for the documents
# ============================================================================

KIT_LEF       := $(FLOW_HOME)/platforms/asap7/lef
PICTURE       := $(PYTHON_EXE) scripts/layout_picture.py
PICTURE_CELLS := --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# Registers coloured by lane; combinational cells lose their module's name
TILE_GROUPS := --group 'lane 0,0=gen_row\[0\]\.gen_column\[0\]' \
               --group 'lane 0,1=gen_row\[0\]\.gen_column\[1\]' \
               --group 'lane 1,0=gen_row\[1\]\.gen_column\[0\]' \
               --group 'lane 1,1=gen_row\[1\]\.gen_column\[1\]' \
               --group 'drain=drain' \
               --group 'pin registers=^(a_out|b_out|rst)'

.PHONY: figure-tile-units

figure-tile-units: $(BUILD)/tile/flow/7_place.def
	$(PICTURE) $< doc/figures/tile_units.png $(PICTURE_CELLS) $(TILE_GROUPS) --mark 'spare cells=^spare_' --size 600

# Top cells coloured by unit; tiles and the SRAM as grey macros
ENGINE_GROUPS := --group 'control=^u_control' \
                 --group 'A feeder=^u_feed_a' \
                 --group 'B feeder=^u_feed_b' \
                 --group 'issue=^u_issue' \
                 --group 'output path=^u_output\.g_column|^u_output\.u_amax|^u_output\.[a-z_]*(deskew|transpose)' \
                 --group 'bank queues=^u_output\.g_bank' \
                 --group 'output control=^u_output'

.PHONY: figure-engine-units

figure-engine-units: $(BUILD)/engine/flow/final.def
	$(PICTURE) $< doc/figures/engine_units.png $(PICTURE_CELLS) \
	  --lef $(BUILD)/engine/views/gemm_tile.lef --lef $(KIT_LEF)/fakeram7_256x32.lef \
	  $(ENGINE_GROUPS) --mark 'spare cells=^spare_' --size 600
