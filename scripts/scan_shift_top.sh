#!/usr/bin/env bash
# =============================================================================
# scan_shift_top.sh : gate-level scan flush of the tile and the top
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

tile_odb=${SCAN_TILE_ODB:-build/bfe_tile/4_place.odb}
top_odb=${SCAN_TOP_ODB:-build/bfe_top/4_place.odb}
out=${SCAN_BUILD:-build/scan_top}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
chains=5
start=$(date +%s)
mkdir -p "$out/top" "$out/sim"

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
# SCAN_TILE_NETLIST and SCAN_TOP_NETLIST name netlists to simulate in place of
# those written from the databases, checked against the chains of the
# databases.
echo "== bfe_tile: $tile_odb"
SCAN_ODB=$tile_odb SCAN_BUILD=$out/tile ./scripts/scan_shift.sh "${SCAN_TILE_NETLIST:-}"
tile_result=$?

# -----------------------------------------------------------------------------
# Top chains and netlist
# -----------------------------------------------------------------------------
echo "== bfe_top: $top_odb"
rm -f "$out/top/chains.txt" "$out/top/bfe_top.v" "$out/sim/scan_shift.log" "$out/sim/obj/Vscan"
top_result=1
if [ -s "$out/tile/chains.txt" ]; then
    SCAN_ODB=$top_odb SCAN_OUT=$out/top SCAN_CHAINS=$chains SCAN_TILE_CHAINS=$out/tile/chains.txt \
        openroad -no_init -no_splash -exit tests/scan/trace_top_chains.tcl >"$out/top/trace.log" 2>&1
    trace=$?
    grep -E "^(tiles|chain|scan flop|tile|clock gate|not on|port|synchronizer|SCAN)" "$out/top/trace.log"
else
    trace=1
    echo "no chain table of the tile"
fi

top_netlist=${SCAN_TOP_NETLIST:-$out/top/bfe_top.v}
tile_netlist=${SCAN_TILE_NETLIST:-$out/tile/bfe_tile.v}
ready=1
for file in "$out/top/chains.txt" "$top_netlist" "$tile_netlist"; do
    if [ ! -s "$file" ]; then
        echo "missing $file"
        ready=0
    fi
done
if [ $ready -eq 1 ] && [ "$(wc -l <"$out/top/chains.txt")" -ne $chains ]; then
    echo "chain table has $(wc -l <"$out/top/chains.txt") rows, not $chains"
    ready=0
fi

# -----------------------------------------------------------------------------
# Top simulation
# -----------------------------------------------------------------------------
# Verilator, two-state. Combinational cells map to the kit's RVT models, and
# sequential cells to tests/scan/asap7_seq_2state.v. A net with two drivers
# would be an X in Icarus, so MULTIDRIVEN fails the check here.
if [ $ready -eq 1 ]; then
    echo "netlists: $top_netlist, $tile_netlist"
    for netlist in "$top_netlist" "$tile_netlist"; do
        sed -E '/^ (SDFH|DLL|ICG)/!s/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" \
            >"$out/sim/$(basename "$netlist" .v)_sim.v"
    done

    build_start=$(date +%s)
    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wwarn-MULTIDRIVEN \
        --top-module bfe_top_scan_tb --Mdir "$out/sim/obj" -CFLAGS -O0 -o Vscan \
        "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        "$kit"/empty.v \
        tests/scan/asap7_seq_2state.v \
        tests/xcheck/fakeram_256x128.v \
        tb/models/fakeram7_128x64.v \
        "$out/sim/$(basename "$tile_netlist" .v)_sim.v" \
        "$out/sim/$(basename "$top_netlist" .v)_sim.v" \
        tests/scan/bfe_top_scan_tb.v >"$out/sim/build.log" 2>&1
    echo "build time: $(( $(date +%s) - build_start )) s"

    if [ ! -x "$out/sim/obj/Vscan" ]; then
        grep -E "^%Error" "$out/sim/build.log" | head -20
        echo "netlist does not build"
    elif grep -q "^%Warning-MULTIDRIVEN" "$out/sim/build.log"; then
        grep "^%Warning-MULTIDRIVEN" "$out/sim/build.log" | head -20
        echo "nets with more than one driver"
    else
        plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d +clock%d=%d ", $1, $2, $1, $3, $1, $4 }' \
            "$out/top/chains.txt")
        simulation_start=$(date +%s)
        "$out/sim/obj/Vscan" $plusargs 2>&1 | grep -v "^- " | tee "$out/sim/scan_shift.log"
        echo "simulation time: $(( $(date +%s) - simulation_start )) s"
        if [ $trace -eq 0 ] && grep -q "^SCAN PASS" "$out/sim/scan_shift.log"; then
            top_result=0
        fi
    fi
fi

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
echo "run time: $(( $(date +%s) - start )) s"
echo "bfe_tile: $([ $tile_result -eq 0 ] && echo PASS || echo FAIL)"
echo "bfe_top: $([ $top_result -eq 0 ] && echo PASS || echo FAIL)"
if [ $tile_result -ne 0 ] || [ $top_result -ne 0 ]; then
    echo "scan_shift_top: FAIL"
    exit 1
fi
echo "scan_shift_top: PASS"
