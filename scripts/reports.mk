# ============================================================================
# reports.mk : the project's own layout and timing reports
# ============================================================================
#
# Each target reads the final databases, netlists and SPEF of the levels and
# fails on a FAIL line or a session that ends non-zero. Logs go to $(REPORTS).

REPORTS          ?= build/reports
REPORT_THREADS   ?= 2
REPORT_MEMORY_GB ?= 15
export REPORTS REPORT_THREADS REPORT_MEMORY_GB

.PHONY: report-layout report-regfile flat-timing hold-account

# Both levels run, and the target fails if either failed.
report-layout:
	./scripts/reports.sh layout bfe_tile; tile=$$?; \
	./scripts/reports.sh layout bfe_top && exit $$tile

report-regfile:
	./scripts/reports.sh regfile

flat-timing:
	./scripts/reports.sh flat

# Hold buffers by repaired path and inserting stage, one level a session
HOLD_THREADS ?= 4
hold-account:
	mkdir -p $(REPORTS)/hold
	env HOLD_LEVEL=bfe_tile HOLD_BUILD=build/bfe_tile HOLD_OUT=$(REPORTS)/hold \
	    openroad -no_init -no_splash -exit -threads $(HOLD_THREADS) -log $(REPORTS)/hold/bfe_tile.log scripts/hold_account.tcl
	env HOLD_LEVEL=bfe_top HOLD_BUILD=build/bfe_top HOLD_OUT=$(REPORTS)/hold \
	    openroad -no_init -no_splash -exit -threads $(HOLD_THREADS) -log $(REPORTS)/hold/bfe_top.log scripts/hold_account.tcl
