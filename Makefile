# =============================================================================
# Makefile : build, test and sign-off targets of Luverne-BFE
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all cases check-model xcheck scan-shift scan-shift-top test bench-top bench-tile mutants early ci signoff handoff clean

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

test: check-model xcheck bench-top bench-tile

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

# Every level is rebuilt to GDS first. Every check runs even after one has
# failed, and the target fails if any did.
signoff: tile-gds tile-views top-gds
	@status=0; \
	signoff run signoff/bfe_tile.toml --out build/signoff/bfe_tile || status=1; \
	signoff run signoff/bfe_top.toml --out build/signoff/bfe_top || status=1; \
	for target in scan-shift-top xcheck report-layout report-regfile flat-timing; do \
	    $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Files for chip integration
handoff: tile-gds tile-views top-gds
	mkdir -p build/handoff
	cp build/bfe_top/8_final.gds build/bfe_top/8_final.v build/bfe_top/8_final.def build/handoff/
	cp build/bfe_tile/8_final.gds build/handoff/bfe_tile.gds
	cp build/bfe_tile/8_final.v build/handoff/bfe_tile.v
	cp build/bfe_tile/8_final.spef build/handoff/bfe_tile.spef
	cp build/bfe_tile/views/bfe_tile.lef build/bfe_tile/views/bfe_tile_*.lib build/handoff/

clean:
	rm -rf build/bfe_tile build/bfe_top build/signoff

include flow/route.mk
-include scripts/reports.mk
