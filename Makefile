# =============================================================================
# Makefile : build, test and sign-off targets of Luverne-BFE
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all cases check-model xcheck scan-shift test bench-top bench-tile mutants early ci signoff handoff clean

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

ci: test mutants early check-floorplan scan-shift

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

signoff: scan-shift xcheck
	signoff run signoff/bfe_tile.toml --out build/signoff/bfe_tile
	signoff run signoff/bfe_top.toml --out build/signoff/bfe_top

clean:
	rm -rf build/bfe_tile build/bfe_top build/signoff

include flow/route.mk
