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

.PHONY: figure-tile-placement

figure-tile-placement: $(BUILD)/tile/flow/7_place.def
	$(PICTURE) $< doc/figures/tile_placement.png $(PICTURE_CELLS) $(TILE_GROUPS) --size 600
