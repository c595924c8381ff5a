#!/usr/bin/env bash
# =============================================================================
# probe32.sh : build and run the presetn event-loss probe
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=/var/cache/luverne-bfe/probe32
here=runs/probes_s19/issue32
logs=()

# d6ea9a6 is the RTL under study, d48c087 the change that followed it
for commit in d6ea9a6 d48c087; do
    tree="$out/$commit"
    rm -rf "$tree"
    mkdir -p "$tree/src"
    git archive "$commit" rtl tb/models tests/xcheck | tar -x -C "$tree/src"

    case "$commit" in
        d48c087) define=+define+PRESETN_ON_CLK; phases="$(seq 0.01 0.08 0.97)" ;;
        *)       define=;                       phases="$(seq 0.01 0.02 0.99)" ;;
    esac

    verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module probe32_tb -Mdir "$tree/obj" -o probe32 $define \
        "$tree"/src/rtl/lib/*.v "$tree"/src/rtl/tile/*.v "$tree"/src/rtl/top/*.v \
        "$tree/src/tb/models/fakeram7_128x64.v" "$tree/src/tests/xcheck/fakeram_256x128.v" \
        "$tree/src/tests/xcheck/icgx1_model.v" \
        "$here/probe32_tb.sv" > "$tree/build.log" 2>&1

    # Two runs at a time, to leave the other cores to layout runs
    echo $phases | tr ' ' '\n' | xargs -P 2 -I{} sh -c "'$tree/obj/probe32' +phase={} +test=all > '$tree/all_{}.log'"

    cat "$tree"/all_*.log | grep '^PROBE' > "$tree/probe32.log"
    logs+=("$commit=$tree/probe32.log")
done

python3 "$here/probe32_summary.py" "${logs[@]}" > "$here/probe32_summary.txt"
cat "$here/probe32_summary.txt"
