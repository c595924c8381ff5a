# ============================================================================
# flow.mk : implementation stages of bfe_tile and bfe_top
# ============================================================================
#
# Every stage target asks flow/scripts/stage.sh whether the content of its
# inputs has changed since its database was written, and runs only then.
# Recipes run from the repository root.

FLOW_THREADS  ?= 8
# The top's stages run at 12 threads. A run repeats exactly only at the same
# thread count, and the top of the three reset mends (build N) was made at 12.
TOP_THREADS   ?= 12
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export FLOW_THREADS FLOW_DONT_USE

# Pictures are drawn without a display
export QT_QPA_PLATFORM ?= offscreen

STAGE    = flow/scripts/stage.sh
OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
VERSIONS = $(shell yosys -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | head -1)

TILE = build/bfe_tile
TOP  = build/bfe_top

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
TILE_RTL = $(wildcard rtl/tile/*.v) $(wildcard rtl/lib/*.v)
TOP_RTL  = $(wildcard rtl/top/*.v) $(TILE_RTL)

TILE_SDC = constraints/bfe_tile.flow.sdc constraints/bfe_tile.common.sdc
TOP_SDC  = constraints/bfe_top.flow.sdc constraints/bfe_top.common.sdc

SETUP    = flow/scripts/setup.tcl
PLACE    = flow/scripts/place.tcl flow/scripts/place_mirror.tcl flow/scripts/scan_stitch.tcl flow/scripts/port_regions.tcl flow/scripts/report.tcl

# The top is built on the tile's hand-off views from its routed database.
TILE_VIEWS = $(TILE)/views/bfe_tile.lef $(TILE)/views/bfe_tile_ss.lib $(TILE)/views/bfe_tile_tt.lib $(TILE)/views/bfe_tile_ff.lib

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-abstract

tile-synth:
	@mkdir -p $(TILE)
	@STAGE_SETTINGS="$(FLOW_THREADS) $(FLOW_DONT_USE) $(VERSIONS)" \
	$(STAGE) $(TILE)/1_synth.stamp $(TILE)/1_synth.v \
	    $(TILE_RTL) $(TILE_SDC) flow/bfe_tile/config.mk flow/scripts/synth.sh -- \
	    flow/scripts/synth.sh bfe_tile synth

tile-floorplan: tile-synth
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/2_floorplan.stamp $(TILE)/2_floorplan.odb \
	    $(TILE)/1_synth.v $(TILE_SDC) $(SETUP) flow/bfe_tile/settings.tcl flow/scripts/tile_floorplan.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/2_floorplan.log flow/scripts/tile_floorplan.tcl

tile-pdn: tile-floorplan
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/3_pdn.stamp $(TILE)/3_pdn.odb \
	    $(TILE)/2_floorplan.odb $(SETUP) flow/bfe_tile/settings.tcl flow/scripts/tile_pdn.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/3_pdn.log flow/scripts/tile_pdn.tcl

tile-scan: tile-pdn
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/3_scan.stamp $(TILE)/3_scan.odb \
	    $(TILE)/3_pdn.odb $(SETUP) flow/bfe_tile/settings.tcl flow/scripts/scan.tcl -- \
	    env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/3_scan.log flow/scripts/scan.tcl

tile-place: tile-scan
	@STAGE_SETTINGS="$(FLOW_THREADS) $(VERSIONS)" \
	$(STAGE) $(TILE)/4_place.stamp $(TILE)/4_place.odb \
	    $(TILE)/3_scan.odb $(TILE_SDC) $(SETUP) $(PLACE) flow/bfe_tile/settings.tcl flow/scripts/bfe_tile_chains.tcl flow/scripts/bfe_tile_regions.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/4_place.log flow/scripts/place.tcl && \
	        env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/4_mirror.log flow/scripts/place_mirror.tcl'

# A placed estimate of the tile's views, for the early sign-off of the top's
# netlist before the tile is routed. Figures that rest on it are estimates.
tile-abstract: tile-place
	@mkdir -p $(TILE)/abstract
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TILE)/abstract/abstract.stamp $(TILE)/abstract/bfe_tile_ff.lib \
	    $(TILE)/4_place.odb $(TILE_SDC) $(SETUP) flow/scripts/tile_abstract.tcl -- \
	    sh -c 'for corner in SS TT FF; do \
	        env FLOW_LEVEL=bfe_tile FLOW_CORNER=$$corner $(OPENROAD) -log $(TILE)/abstract/$$corner.log flow/scripts/tile_abstract.tcl || exit 1; \
	    done'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-pdn top-scan top-place

# The netlist target stops before ORFS links the design, which needs the
# tile's abstract.
top-synth:
	@mkdir -p $(TOP)
	@STAGE_SETTINGS="$(TOP_THREADS) $(FLOW_DONT_USE) $(VERSIONS)" \
	$(STAGE) $(TOP)/1_synth.stamp $(TOP)/1_synth.v \
	    $(TOP_RTL) $(TOP_SDC) flow/bfe_top/config.mk flow/bfe_top/canonicalize.tcl flow/scripts/synth.sh -- \
	    env FLOW_THREADS=$(TOP_THREADS) flow/scripts/synth.sh bfe_top RESULTS/1_2_yosys.v

top-floorplan: top-synth tile-views
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP)/2_floorplan.stamp $(TOP)/2_floorplan.odb \
	    $(TOP)/1_synth.v $(TILE_VIEWS) $(TOP_SDC) $(SETUP) flow/bfe_top/settings.tcl flow/scripts/top_floorplan.tcl -- \
	    env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/scripts/top_floorplan.tcl

top-pdn: top-floorplan
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP)/3_pdn.stamp $(TOP)/3_pdn.odb \
	    $(TOP)/2_floorplan.odb $(SETUP) flow/bfe_top/settings.tcl flow/scripts/top_pdn.tcl -- \
	    env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/3_pdn.log flow/scripts/top_pdn.tcl

top-scan: top-pdn
	@STAGE_SETTINGS="$(VERSIONS)" \
	$(STAGE) $(TOP)/3_scan.stamp $(TOP)/3_scan.odb \
	    $(TOP)/3_pdn.odb $(SETUP) flow/bfe_top/settings.tcl flow/scripts/scan.tcl -- \
	    env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/3_scan.log flow/scripts/scan.tcl

top-place: top-scan
	@STAGE_SETTINGS="$(TOP_THREADS) $(VERSIONS)" \
	$(STAGE) $(TOP)/4_place.stamp $(TOP)/4_place.odb \
	    $(TOP)/3_scan.odb $(TILE_VIEWS) $(TOP_SDC) $(SETUP) $(PLACE) flow/bfe_top/settings.tcl flow/scripts/bfe_top_chains.tcl flow/scripts/bfe_top_regions.tcl flow/scripts/bfe_top_latency.tcl -- \
	    sh -c 'env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/4_place.log flow/scripts/place.tcl && \
	        env FLOW_LEVEL=bfe_top $(TOP_OPENROAD) -log $(TOP)/4_mirror.log flow/scripts/place_mirror.tcl'

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-top place-images

check-floorplan: tile-place
	env CHECK_LEVEL=bfe_tile CHECK_DB=$(TILE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: top-place
	env CHECK_LEVEL=bfe_top CHECK_DB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

place-images: tile-place top-place
	env FLOW_LEVEL=bfe_tile $(OPENROAD) -log $(TILE)/image.log flow/scripts/image.tcl
	env FLOW_LEVEL=bfe_top $(OPENROAD) -log $(TOP)/image.log flow/scripts/image.tcl
