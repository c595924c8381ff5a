# ============================================================================
# pictures.mk : unit pictures of the routed levels
# ============================================================================

PICTURE_PYTHON ?= $(PYTHON_EXE)
PICTURE_LEF    := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELLS  := $(foreach vt,L SL R,--lef $(PICTURE_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_MACROS := --lef $(PICTURE_LEF)/fakeram_256x128.lef \
                  --lef $(PICTURE_LEF)/fakeram7_128x64.lef \
                  --lef build/bfe_tile/views/bfe_tile.lef

.PHONY: pictures

# The script needs the klayout module, which $(PYTHON_EXE) has.
pictures: tile-final tile-views top-final
	@test -n "$(PICTURE_PYTHON)" || { echo "pictures: PYTHON_EXE is not set"; exit 1; }
	$(PICTURE_PYTHON) scripts/unit_picture.py bfe_tile build/bfe_tile/8_final.def runs/bfe_tile_units.png $(PICTURE_CELLS)
	$(PICTURE_PYTHON) scripts/unit_picture.py bfe_top build/bfe_top/8_final.def runs/bfe_top_units.png \
	    $(PICTURE_CELLS) $(PICTURE_MACROS)
