#!/usr/bin/env bash
# ============================================================================
# budget_probe.sh : report budget check seen failing on a lowered budget
# ============================================================================
#
# Builds the top testbench from a scratch copy whose report budget is cut to
# BUDGET_PROBE cycles (8,000, below the 8,094 that the workload takes) and
# runs test=workload. The probe passes only if the bench fails on the budget.
# Reads the models and probe module of an earlier bench run of sign-off.

set -eu

BUDGET_PROBE=${BUDGET_PROBE:-8000}
BENCH=${BENCH:-build/signoff/bfe_top/bench}
WORK=build/budget_probe
root=$(pwd)

for file in "$BENCH/models.sv" build/signoff/bfe_top/design/probe.sv; do
    [ -f "$file" ] || { echo "FAIL  budget probe: $file is missing (run a bench of sign-off first)"; exit 1; }
done

rm -rf "$WORK" && mkdir -p "$WORK/tb"
cp tb/*.sv tb/*.svh "$WORK/tb/"
cp -r tb/models "$WORK/tb/" 2>/dev/null || true
sed -i "s/localparam int BUDGET *= *14000;/localparam int BUDGET         = $BUDGET_PROBE;/" "$WORK/tb/bfe_top_tb.sv"
grep -q "BUDGET *= *$BUDGET_PROBE;" "$WORK/tb/bfe_top_tb.sv" || { echo "FAIL  budget probe: BUDGET not found in the testbench"; exit 1; }

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$WORK/obj" --cc --main --exe \
    --prefix Vbench --top-module bfe_top_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 \
    -I"$root/$WORK/tb" -I"$root/rtl/lib" -I"$root/rtl/tile" -I"$root/rtl/top" -I"$root" \
    "$BENCH/models.sv" rtl/lib/*.v rtl/tile/*.v rtl/top/*.v "$WORK/tb/bfe_top_tb.sv" \
    build/signoff/bfe_top/design/probe.sv > "$WORK/compile.log" 2>&1
make -s -C "$WORK/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$WORK/build.log" 2>&1

set +e
"$WORK/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 > "$WORK/run.log" 2>&1
status=$?
set -e
grep -E "FIGURE report_cycles|budget|BENCH" "$WORK/run.log"
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$WORK/run.log"; then
    if grep -q "budget $BUDGET_PROBE" "$WORK/run.log"; then
        echo "PASS  budget probe: the workload fails on a budget of $BUDGET_PROBE cycles"
        exit 0
    fi
fi
echo "FAIL  budget probe: the workload did not fail on the budget of $BUDGET_PROBE cycles"
exit 1
