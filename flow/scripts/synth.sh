#!/usr/bin/env bash
# ============================================================================
# synth.sh : ORFS synthesis of one level
# ============================================================================
set -euo pipefail

level=$1
target=$2
work=build/$level/orfs
results=$work/results/asap7/$level/base
reports=$work/reports/asap7/$level/base

# The parent make's flags and overrides must not reach the ORFS make.
orfs=(env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL
      make --no-print-directory -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" FLOW_VARIANT=base
      NUM_CORES="$FLOW_THREADS" DONT_USE_CELLS="$FLOW_DONT_USE")

"${orfs[@]}" clean_synth
"${orfs[@]}" "${target/RESULTS/$results}"

cp "$results/1_2_yosys.v" "build/$level/1_synth.v"
cp "$reports/synth_stat.txt" "build/$level/1_synth_stat.txt"
grep -E "Number of cells|Chip area" "build/$level/1_synth_stat.txt" | tail -2
