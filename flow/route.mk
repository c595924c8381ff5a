# ============================================================================
# route.mk : clock tree, routing, final files and views of each level
# ============================================================================

CORNERS = flow/scripts/corners.tcl
HOLD    = flow/scripts/hold_recovery.tcl
SCAN_ORDER = flow/scripts/scan_stitch.tcl flow/scripts/scan_reorder.tcl

.PHONY: tile-cts tile-grt tile-drt tile-eco tile-touchup tile-final tile-gds tile-views
.PHONY: top-cts top-grt top-drt top-eco top-touchup top-final top-gds top-views

tile-cts: tile-place
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/5_cts.stamp $(TILE)/5_cts.odb \
	    $(TILE)/4_place.odb $(TILE_SDC) $(SETUP) $(CORNERS) $(SCAN_ORDER) flow/bfe_tile/settings.tcl flow/scripts/enable_lead.tcl flow/scripts/tile_cts.tcl flow/scripts/tile_cts_mirror.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/5_cts.log flow/scripts/tile_cts.tcl && \
	        env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/5_mirror.log flow/scripts/tile_cts_mirror.tcl'

tile-grt: tile-cts
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/6_grt.stamp $(TILE)/6_grt.odb \
	    $(TILE)/5_cts.odb $(TILE_SDC) $(SETUP) $(CORNERS) $(HOLD) flow/bfe_tile/settings.tcl flow/scripts/tile_grt.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/6_grt.log flow/scripts/tile_grt.tcl

tile-drt: tile-grt
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/7_drt.stamp $(TILE)/7_drt.odb \
	    $(TILE)/6_grt.odb $(TILE_SDC) $(SETUP) flow/bfe_tile/settings.tcl flow/scripts/drt.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/7_drt.log flow/scripts/drt.tcl

tile-eco: tile-drt
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/7_eco.stamp $(TILE)/7_eco.odb \
	    $(TILE)/7_drt.odb $(TILE_SDC) $(SETUP) $(CORNERS) $(HOLD) flow/bfe_tile/settings.tcl flow/scripts/extract.tcl flow/scripts/eco.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_tile FLOW_STAGE=7_drt $(OPENROAD) -log $(TILE)/7_extract.log flow/scripts/extract.tcl && \
	        env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/7_eco.log flow/scripts/eco.tcl'

# The touch-up routes its changes and, while pins over the slew limit remain
# (7_touchup.slew), runs up to two slew passes, each in a session of its own
# on the database that the last session wrote. In build M2 the top's second
# slew round, run in the session that had routed, placed fillers and
# extracted, had not returned after 2 h 40 min (remove_fillers or the
# incremental global route after it); in a new session on the database that
# the hung session had written, the same commands took 63 s and 23 s.
tile-touchup: tile-eco
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/7_touchup.stamp $(TILE)/7_touchup.odb \
	    $(TILE)/7_eco.odb $(TILE)/7_eco.spef $(TILE_SDC) $(SETUP) $(CORNERS) flow/bfe_tile/settings.tcl flow/scripts/port_hold.tcl flow/scripts/touchup.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/7_touchup.log flow/scripts/touchup.tcl && \
	        for pass in 1 2; do \
	            test -f $(TILE)/7_touchup.slew || exit 0; \
	            env FLOW_LEVEL=bfe_tile FLOW_TOUCHUP_PASS=$$pass $(OPENROAD) -log $(TILE)/7_touchup_pass$$pass.log flow/scripts/touchup.tcl || exit 1; \
	        done'

tile-final: tile-touchup
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/8_final.stamp $(TILE)/8_final.spef \
	    $(TILE)/7_touchup.odb $(TILE_SDC) $(SETUP) $(CORNERS) flow/bfe_tile/settings.tcl flow/scripts/final.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/8_final.log flow/scripts/final.tcl

tile-gds: tile-final
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/8_gds.stamp $(TILE)/8_final.gds \
	    $(TILE)/8_final.def flow/scripts/gds.sh flow/scripts/gds_dates.py -- \
	    flow/scripts/gds.sh bfe_tile

# Hand-off views, each corner in a session of its own
TILE_VIEWS_DIR = $(TILE)/views
tile-views: tile-final
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE_VIEWS_DIR)/views.stamp $(TILE_VIEWS_DIR)/bfe_tile_ff.lib \
	    $(TILE)/8_final.odb $(TILE)/8_final.spef constraints/bfe_tile.views.sdc $(SETUP) flow/scripts/tile_views.tcl -- \
	    sh -c 'mkdir -p $(TILE_VIEWS_DIR) && for corner in SS TT FF; do \
	        env FLOW_LEVEL=bfe_tile FLOW_CORNER=$$corner $(OPENROAD) -log $(TILE_VIEWS_DIR)/$$corner.log flow/scripts/tile_views.tcl || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_CLOCK = flow/scripts/top_clock.tcl flow/scripts/port_regions.tcl

top-cts: top-place
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/5_cts.stamp $(TOP)/5_cts.odb \
	    $(TOP)/4_place.odb $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(CORNERS) $(SCAN_ORDER) flow/bfe_top/settings.tcl $(TOP_CLOCK) flow/scripts/top_cts.tcl flow/scripts/top_cts_mirror.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/5_cts.log flow/scripts/top_cts.tcl && \
	        env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/5_mirror.log flow/scripts/top_cts_mirror.tcl'

top-grt: top-cts
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/6_grt.stamp $(TOP)/6_grt.odb \
	    $(TOP)/5_cts.odb $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(CORNERS) $(HOLD) flow/bfe_top/settings.tcl $(TOP_CLOCK) flow/scripts/top_grt.tcl -- \
	    env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/6_grt.log flow/scripts/top_grt.tcl

top-drt: top-grt
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/7_drt.stamp $(TOP)/7_drt.odb \
	    $(TOP)/6_grt.odb $(TILE_VIEWS) $(TOP_SDC) $(SETUP) flow/bfe_top/settings.tcl flow/scripts/drt.tcl -- \
	    env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/7_drt.log flow/scripts/drt.tcl

top-eco: top-drt
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/7_eco.stamp $(TOP)/7_eco.odb \
	    $(TOP)/7_drt.odb $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(CORNERS) $(HOLD) flow/bfe_top/settings.tcl flow/scripts/extract.tcl flow/scripts/eco.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_top FLOW_STAGE=7_drt $(TOP_OPENROAD) -log $(TOP)/7_extract.log flow/scripts/extract.tcl && \
	        env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/7_eco.log flow/scripts/eco.tcl'

top-touchup: top-eco
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/7_touchup.stamp $(TOP)/7_touchup.odb \
	    $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(CORNERS) flow/bfe_top/settings.tcl flow/scripts/port_hold.tcl flow/scripts/touchup.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/7_touchup.log flow/scripts/touchup.tcl && \
	        for pass in 1 2; do \
	            test -f $(TOP)/7_touchup.slew || exit 0; \
	            env FLOW_LEVEL=bfe_top FLOW_TOUCHUP_PASS=$$pass $(TOP_OPENROAD) -log $(TOP)/7_touchup_pass$$pass.log flow/scripts/touchup.tcl || exit 1; \
	        done'

top-final: top-touchup
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP)/8_final.stamp $(TOP)/8_final.spef \
	    $(TOP)/7_touchup.odb $(TOP)/7_touchup.spef $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(CORNERS) flow/bfe_top/settings.tcl flow/scripts/final.tcl \
	    flow/scripts/top_fill.tcl flow/scripts/top_window.tcl flow/scripts/port_window.tcl flow/scripts/port_regions.tcl flow/scripts/top_clock.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/7_window.log flow/scripts/top_window.tcl && \
	        env FLOW_LEVEL=bfe_top FLOW_FINAL_FROM=7_window $(TOP_OPENROAD) -log $(TOP)/8_final.log flow/scripts/final.tcl && \
	        env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/8_fill.log flow/scripts/top_fill.tcl'

top-gds: top-final tile-gds
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP)/8_gds.stamp $(TOP)/8_final.gds \
	    $(TOP)/8_final.def $(TILE)/8_final.gds $(TILE_VIEWS) flow/scripts/gds.sh flow/scripts/gds_dates.py -- \
	    flow/scripts/gds.sh bfe_top

# Hand-off views, each corner in a session of its own
TOP_VIEWS_DIR = $(TOP)/views
top-views: top-final
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP_VIEWS_DIR)/views.stamp $(TOP_VIEWS_DIR)/bfe_top_ff.lib \
	    $(TOP)/8_final.odb $(TOP)/8_final.spef $(TILE_VIEWS) constraints/bfe_top.views.sdc $(SETUP) flow/scripts/top_views.tcl -- \
	    sh -c 'mkdir -p $(TOP_VIEWS_DIR) && for corner in SS TT FF; do \
	        env FLOW_LEVEL=bfe_top FLOW_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_VIEWS_DIR)/$$corner.log flow/scripts/top_views.tcl || exit 1; \
	    done'
