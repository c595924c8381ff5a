# ============================================================================
# route.mk : clock tree and global route of bfe_tile
# ============================================================================

CORNERS = flow/scripts/corners.tcl

.PHONY: tile-cts tile-grt

tile-cts: tile-place
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/5_cts.stamp $(TILE)/5_cts.odb \
	    $(TILE)/4_place.odb $(TILE_SDC) $(SETUP) $(CORNERS) flow/bfe_tile/settings.tcl flow/scripts/tile_cts.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/5_cts.log flow/scripts/tile_cts.tcl

tile-grt: tile-cts
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/6_grt.stamp $(TILE)/6_grt.odb \
	    $(TILE)/5_cts.odb $(TILE_SDC) $(SETUP) $(CORNERS) flow/bfe_tile/settings.tcl flow/scripts/tile_grt.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/6_grt.log flow/scripts/tile_grt.tcl
