# =============================================================================
# Makefile : build, test and sign-off targets of Luverne-BFE
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CMD_JOBS ?= 4

.PHONY: all cases check-model xcheck cmd-check survivors scan-shift scan-shift-top test bench-top bench-tile mutants early ci signoff signoff-tile signoff-top signoff-reports handoff clean

all: test

# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/bfe_model.py --cases tests/cases

check-model:
	$(PYTHON) model/bfe_model.py --check

# -----------------------------------------------------------------------------
# Function (the CI test command)
# -----------------------------------------------------------------------------

bench-top:
	signoff run signoff/bfe_top.toml --only lock,design,bench,coverage --out build/signoff/bench_top

bench-tile:
	signoff run signoff/bfe_tile.toml --only lock,design,bench --out build/signoff/bench_tile

mutants:
	signoff run signoff/bfe_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants_top
	signoff run signoff/bfe_tile.toml --only mutants -j $(THREADS) --out build/signoff/mutants_tile

xcheck:
	./scripts/xcheck.sh

survivors:
	./tests/survivors/run.sh

# Ignored commands at the ports of bfe_top, on the RTL and on faulty copies
cmd-check:
	CMD_JOBS=$(CMD_JOBS) ./tests/cmd/run.sh

test: check-model xcheck cmd-check bench-top bench-tile

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

include flow/flow.mk

early: tile-abstract top-synth
	signoff run signoff/bfe_tile.toml --early build/bfe_tile/4_place.odb --out build/signoff/early_tile
	signoff run signoff/bfe_top.toml --early build/bfe_top/1_synth.v -D tile_views=build/bfe_tile/abstract --out build/signoff/early_top

scan-shift: tile-place
	./scripts/scan_shift.sh

# Both levels' chains on the final databases
scan-shift-top: tile-final top-final
	SCAN_TILE_ODB=build/bfe_tile/8_final.odb SCAN_TOP_ODB=build/bfe_top/8_final.odb ./scripts/scan_shift_top.sh

ci: test mutants early check-floorplan scan-shift

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

# Every level is rebuilt to GDS first. The tile's sign-off starts as soon as
# the tile is built, beside the top's flow; the top's sign-off and the
# project's own reports run side by side once the top is built. Every check
# runs even after one has failed, and the target fails if any did. Thread
# counts are pinned: 8 for the tile's flow (FLOW_THREADS), 12 for the top's
# (TOP_THREADS), 6 for the tile's sign-off beside the top's flow, 8 for the
# top's sign-off beside the reports. SIGNOFF_FLAGS=--release applies the
# release bars to both levels' runs.
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_TOP_JOBS  ?= 8
SIGNOFF_FLAGS     ?=

signoff:
	$(MAKE) -k -j 3 signoff-tile signoff-top signoff-reports

signoff-tile: tile-gds tile-views
	@echo "signoff-tile: start $$(date -u +%FT%TZ)"
	signoff run signoff/bfe_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) --out build/signoff/bfe_tile
	@echo "signoff-tile: end $$(date -u +%FT%TZ)"

# The top's sign-off waits for the tile's, whose run its levels check reads.
# When the flow is already built, the three runs started together and the
# top's sign-off was killed for memory (run C2).
signoff-top: tile-gds tile-views top-gds top-views | signoff-tile
	@echo "signoff-top: start $$(date -u +%FT%TZ)"
	signoff run signoff/bfe_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) --out build/signoff/bfe_top
	@echo "signoff-top: end $$(date -u +%FT%TZ)"

signoff-reports: tile-gds tile-views top-gds
	@status=0; \
	for target in scan-shift-top xcheck report-layout report-regfile flat-timing; do \
	    echo "signoff-reports: $$target start $$(date -u +%FT%TZ)"; \
	    $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	    echo "signoff-reports: $$target end $$(date -u +%FT%TZ)"; \
	done; \
	exit $$status

# Files for chip integration
handoff: tile-gds tile-views top-gds top-views
	./scripts/handoff.sh

clean:
	rm -rf build/bfe_tile build/bfe_top build/signoff

include flow/route.mk
-include scripts/reports.mk
-include scripts/pictures.mk
