#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : gate-level scan flush through every chain of bfe_tile
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${SCAN_ODB:-build/bfe_tile/4_place.odb}
out=${SCAN_BUILD:-build/scan}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
chains=4
start=$(date +%s)
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/bfe_tile.v" "$out/scan_shift.log"

# Chains and netlist from the placed database
SCAN_ODB=$odb SCAN_OUT=$out SCAN_CHAINS=$chains \
    openroad -no_init -no_splash -exit tests/scan/trace_chains.tcl >"$out/trace.log" 2>&1
trace=$?
grep -E "^(chain|scan flop|clock gate|not on|port|SCAN)" "$out/trace.log"
if [ ! -s "$out/bfe_tile.v" ] || [ ! -s "$out/chains.txt" ] \
        || [ "$(wc -l <"$out/chains.txt")" -ne $chains ]; then
    tail -20 "$out/trace.log"
    echo "SCAN FAIL: no chain table or netlist from $odb"
    exit 1
fi

# A netlist named on the command line is simulated in place of the one
# written above, against the chains of the database.
netlist=${1:-$out/bfe_tile.v}
echo "netlist: $netlist"
if [ ! -s "$netlist" ]; then
    echo "SCAN FAIL: no netlist $netlist"
    exit 1
fi

# Combinational cells of every Vt map to the kit's RVT models, which have the
# same function. Sequential cells keep their names and get the wrappers.
sed -E '/^ (SDFH|DLL|ICG)/!s/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
    "$netlist" >"$out/bfe_tile_sim.v"

if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s bfe_tile_scan_tb \
        "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        "$kit"/empty.v \
        tests/scan/asap7_scan_cells.v \
        "$out/bfe_tile_sim.v" \
        tests/scan/bfe_tile_scan_tb.v >"$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -20
    echo "SCAN FAIL: netlist does not compile"
    exit 1
fi

plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3 }' "$out/chains.txt")
vvp -n "$out/scan_shift.vvp" $plusargs | tee "$out/scan_shift.log"
echo "run time: $(( $(date +%s) - start )) s"

if [ $trace -ne 0 ] || ! grep -q "^SCAN PASS" "$out/scan_shift.log"; then
    echo "scan_shift: FAIL"
    exit 1
fi
echo "scan_shift: PASS"
