#!/usr/bin/env bash
# ============================================================================
# reports.sh : sessions of the project's own layout and timing reports
# ============================================================================
#
# scripts/reports.sh layout bfe_tile|bfe_top, regfile or flat, from the
# repository root. Each session's log goes to $REPORTS. A session that
# exits non-zero fails even when it printed no FAIL line.

set -u

REPORTS=${REPORTS:-build/reports}
THREADS=${REPORT_THREADS:-2}
MEMORY_GB=${REPORT_MEMORY_GB:-15}
OPENROAD="openroad -no_init -no_splash -exit -threads $THREADS"
STA="sta -no_init -no_splash -exit -threads $THREADS"

mkdir -p "$REPORTS"
failed=()
passed=()

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
run_session() {
    local name=$1
    shift
    local log=$REPORTS/$name.log
    local start=$SECONDS
    echo "== $name"
    # A session that outgrows the memory limit ends with an error.
    (ulimit -v $((MEMORY_GB * 1024 * 1024)) && "$@") > "$log" 2>&1
    local status=$?
    grep -E '^(FAIL|  |[a-z_]+ +|Found|[A-Z][a-z].*\(ps\)|Instances|Vt mix|Channels|Cell area|Register file|Worst paths|Clock)' "$log" \
        | grep -v '^Warning'
    if [ $status -ne 0 ]; then
        if ! grep -q '^FAIL' "$log"; then
            echo "FAIL  $name: session ended with status $status (see $log)"
        fi
        failed+=("$name")
    else
        passed+=("$name")
    fi
    echo "   $name: status $status, $((SECONDS - start)) s, log $log"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
case ${1:-} in
    layout)
        level=${2:?level bfe_tile or bfe_top}
        layout=1
        for mode in func shift; do
            for corner in SS TT FF; do
                run_session "layout_${level}_${corner}_${mode}" \
                    env FLOW_LEVEL="$level" REPORT_CORNER=$corner REPORT_MODE=$mode REPORT_LAYOUT=$layout \
                    $OPENROAD scripts/layout_report.tcl
                layout=0
            done
        done
        ;;
    regfile)
        run_session regfile_bfe_tile $OPENROAD scripts/regfile_report.tcl
        ;;
    flat)
        for mode in func shift; do
            for corner in SS FF; do
                run_session "flat_${corner}_${mode}" \
                    env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS="$REPORTS" \
                    $STA scripts/flat_timing.tcl
            done
        done
        ;;
    *)
        echo "usage: $0 layout bfe_tile|bfe_top | regfile | flat" >&2
        exit 2
        ;;
esac

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "reports: ${#passed[@]} sessions passed, ${#failed[@]} failed ${failed[*]:-}"
[ ${#failed[@]} -eq 0 ]
