#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state reset simulation of bfe_top in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${XCHECK_RTL:-rtl}
out=build/xcheck
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s bfe_top_xcheck \
    "$rtl"/lib/*.v "$rtl"/tile/*.v "$rtl"/top/*.v \
    tb/models/fakeram7_128x64.v tests/xcheck/fakeram_256x128.v \
    tests/xcheck/icgx1_model.v tests/xcheck/bfe_top_xcheck.v

vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
