#!/usr/bin/env bash
# =============================================================================
# probe28.sh : build and run the crossing probe over pclk phases
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=/var/cache/luverne-bfe/probe28
here=runs/probes_s17/issue28
mkdir -p "$out"

verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module probe28_tb -Mdir "$out/obj" -o probe28 \
    rtl/lib/*.v rtl/tile/*.v rtl/top/*.v \
    tb/models/fakeram7_128x64.v tests/xcheck/fakeram_256x128.v tests/xcheck/icgx1_model.v \
    "$here/probe28_tb.sv" > "$out/build.log" 2>&1

# pclk phase 0.01 to 0.99 ns within the clk period, two runs at a time
for test in all owned dropabort; do
    seq 0.01 0.02 0.99 | xargs -P 2 -I{} sh -c "'$out/obj/probe28' +phase={} +test=$test > '$out/${test}_{}.log'"
done

cat "$out"/all_*.log "$out"/owned_*.log "$out"/dropabort_*.log | grep '^PROBE' > "$out/probe28.log"
python3 "$here/probe28_summary.py" "$out/probe28.log" | tee "$here/probe28_summary.txt"
