#!/usr/bin/env bash
# =============================================================================
# probe35.sh : build and run the waiting-beat H_ERROR probe
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=/var/cache/luverne-bfe/probe35
here=runs/probes_s20/issue35
phases="$(seq 0.01 0.12 0.97)"
jobs="$out/jobs.txt"
logs=()

# ad3cbec carries the mend, d48c087 is the RTL before it. Only ad3cbec has
# in_apb_reset and h_error_event, which HAS_MARK lets the monitor read.
rm -f "$jobs"
for commit in ad3cbec d48c087; do
    tree="$out/$commit"
    rm -rf "$tree"
    mkdir -p "$tree/src"
    git archive "$commit" rtl tb/models tests/xcheck | tar -x -C "$tree/src"

    case "$commit" in
        ad3cbec) define=+define+HAS_MARK; tests="drop early late_drop late_early" ;;
        *)       define=;                 tests="drop early" ;;
    esac

    verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module probe35_tb -Mdir "$tree/obj" -o probe35 $define \
        "$tree"/src/rtl/lib/*.v "$tree"/src/rtl/tile/*.v "$tree"/src/rtl/top/*.v \
        "$tree/src/tb/models/fakeram7_128x64.v" "$tree/src/tests/xcheck/fakeram_256x128.v" \
        "$tree/src/tests/xcheck/icgx1_model.v" \
        "$here/probe35_tb.sv" > "$tree/build.log" 2>&1

    for test in $tests; do
        for phase in $phases; do
            echo "$tree $test $phase" >> "$jobs"
        done
    done
    logs+=("$commit=$tree/probe35.log")
done

# Two runs at a time, to leave the other cores to layout runs
xargs -P 2 -L 1 sh -c '"$0/obj/probe35" +phase="$2" +test="$1" > "$0/$1_$2.log" 2>&1' < "$jobs" || echo "probe35.sh: some runs ended with an error"

for commit in ad3cbec d48c087; do
    cat "$out/$commit"/*_0.*.log | grep -E '^(PROBE|TRIAL)' > "$out/$commit/probe35.log"
done

python3 "$here/probe35_summary.py" --seconds="$SECONDS" "${logs[@]}" > "$here/probe35_summary.txt"
cat "$here/probe35_summary.txt"
