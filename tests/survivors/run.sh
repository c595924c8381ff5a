#!/usr/bin/env bash
# =============================================================================
# run.sh : simulations behind the mutant survivor arguments
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/survivors
jobs=3
start=$(date +%s)
failures=0
rm -rf "$out"
mkdir -p "$out/seq" "$out/tile" "$out/probe" "$out/probe_bad"

# One line per item: copy, what was compared, result, expected result
item() {
    local copy=$1 compared=$2 result=$3 expected=$4 verdict=ok
    if [ "$result" != "$expected" ]; then
        verdict=FAIL
        failures=$((failures + 1))
    fi
    printf '%-12s %-52s %-8s %s\n' "$copy" "$compared" "$result" "$verdict"
}

# Value after KEY on the RESULT line of a log, empty if absent
field() {
    awk -v key="$2" '/^RESULT / { for (i = 2; i < NF; i++) if ($i == key) print $(i + 1) }' "$1"
}

# same for a count of 0, differs for a positive count, missing otherwise
verdict() {
    case "$1" in
        0)         echo same ;;
        [1-9]*)    echo differs ;;
        *)         echo missing ;;
    esac
}

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
src=$out/src
if ! python3 tests/survivors/mutants.py "$src" \
        seq_m93 seq_m102 seq_m95 seq_m27 seq_bad317 seq_bad102 seq_bad_angle \
        hazard_stall hazard_single writeback_bad tile_m27 sched_bad load_bad > "$out/copies.log"; then
    cat "$out/copies.log"
    echo "SURVIVORS FAIL: a copy could not be made"
    exit 1
fi

# -----------------------------------------------------------------------------
# Sequencer beside a copy (Icarus)
# -----------------------------------------------------------------------------
tile=rtl/tile
seq_common="$tile/bfe_pair_seq.v $tile/bfe_program_rom.v $tile/bfe_role_map.v $tile/bfe_write_mask.v $tile/bfe_round.v"

# seq_build NAME COPY_MODULE FILES...
seq_build() {
    local name=$1 copy=$2
    shift 2
    iverilog -g2012 -DCOPY="$copy" -s seq_tb -o "$out/seq/$name.vvp" $seq_common "$@" \
        tests/survivors/seq_tb.sv > "$out/seq/$name.build.log" 2>&1 || echo "seq_tb build of $name failed"
}

seq_build m93        seq_m93       $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_m93.v"
seq_build m102       seq_m102      $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_m102.v"
seq_build m95        seq_m95       $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_m95.v"
seq_build m27        seq_m27       $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_m27.v"
seq_build bad317     seq_bad317    $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_bad317.v"
seq_build bad102     seq_bad102    $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_bad102.v"
seq_build bad_angle  seq_bad_angle $tile/bfe_hazard.v $tile/bfe_writeback.v "$src/seq_bad_angle.v"
seq_build stall      bfe_pair_seq  "$src/hazard_stall/bfe_hazard.v" $tile/bfe_writeback.v
seq_build single     bfe_pair_seq  "$src/hazard_single/bfe_hazard.v" $tile/bfe_writeback.v
seq_build writeback  bfe_pair_seq  $tile/bfe_hazard.v "$src/writeback_bad/bfe_writeback.v"

for vvp in "$out"/seq/*.vvp; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    vvp -n "$vvp" > "${vvp%.vvp}.log" 2>&1 &
done
wait

# Every run must cover the whole stimulus
for log in "$out"/seq/{m93,m102,m95,m27,bad317,bad102,bad_angle,stall,single,writeback}.log; do
    if [ "$(field "$log" tones)" != 484 ] || [ "$(field "$log" timeouts)" != 0 ]; then
        echo "$log: incomplete run"
        failures=$((failures + 1))
    fi
done

seq=$out/seq
outputs="bfe_pair_seq outputs in every cycle"
echo "== bfe_pair_seq, $(field "$seq/m93.log" cycles) cycles, $(field "$seq/m93.log" tones) tones a run"
echo "   bad 317: sweep not counted at line 317, bad 102: w1_round advanced on a single issue,"
echo "   bad angle: no angle write from unit 1, bad stall and bad single: hazard check changed,"
echo "   bad port 3: real-half enable ignored in the writeback decode"
item "mutant 93"  "$outputs"                                   "$(verdict "$(field "$seq/m93.log" differ)")"  same
item "mutant 102" "$outputs"                                   "$(verdict "$(field "$seq/m102.log" differ)")" same
item "mutant 102" "w1_round in RUN"                            "$(verdict "$(field "$seq/m102.log" w1_round_in_run)")" same
item "mutant 95"  "$outputs"                                   "$(verdict "$(field "$seq/m95.log" differ)")"  same
item "mutant 27"  "$outputs"                                   "$(verdict "$(field "$seq/m27.log" differ)")"  differs
item "mutant 27"  "angles read before their first write after reset"  "$(verdict "$(field "$seq/m27.log" stale_angle_reads)")" same
item "bad 317"    "$outputs"                                   "$(verdict "$(field "$seq/bad317.log" differ)")" differs
item "bad 102"    "$outputs"                                   "$(verdict "$(field "$seq/bad102.log" differ)")" differs
item "bad 102"    "w1_round in RUN"                            "$(verdict "$(field "$seq/bad102.log" w1_round_in_run)")" differs
item "bad angle"  "angles read before their first write after reset"  "$(verdict "$(field "$seq/bad_angle.log" stale_angle_reads)")" differs
item "rtl"        "single-issue entries against section 5.4"   "$(verdict "$(field "$seq/m93.log" single_other)")" same
item "bad single" "single-issue entries against section 5.4"   "$(verdict "$(field "$seq/single.log" single_other)")" differs
item "rtl"        "stall entries against section 5.4"          "$(verdict "$(field "$seq/m93.log" stall_other)")" same
item "bad stall"  "stall entries against section 5.4"          "$(verdict "$(field "$seq/stall.log" stall_other)")" differs
item "rtl"        "port-3 real writes to entry 24 or 26"       "$(verdict "$(field "$seq/m93.log" port3_24_26)")" same
item "bad port 3" "port-3 real writes to entry 24 or 26"       "$(verdict "$(field "$seq/writeback.log" port3_24_26)")" differs

# -----------------------------------------------------------------------------
# Tile beside its copy with mutant 27 (Verilator)
# -----------------------------------------------------------------------------
vflags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $jobs"
tile_files="rtl/lib/bfe_clock_gate.v tests/xcheck/icgx1_model.v $tile/*.v"

for copy in bfe_tile tile_m27; do
    verilator $vflags --Mdir "$out/tile/$copy" -o tile_tb --top-module tile_tb -DCOPY=$copy \
        $tile_files "$src/seq_m27.v" "$src/tile_m27.v" tests/survivors/tile_tb.sv \
        > "$out/tile/$copy.build.log" 2>&1 || echo "tile_tb build with $copy failed"
    "$out/tile/$copy/tile_tb" > "$out/tile/$copy.log" 2>&1
done

unchanged=$out/tile/bfe_tile.log
mutant=$out/tile/tile_m27.log
echo "== bfe_tile, $(field "$mutant" trials) trials of a one-cycle reset between two tones"
item "rtl"       "bfe_tile ports against an unchanged bfe_tile"  "$(verdict "$(field "$unchanged" differ)")" same
item "mutant 27" "bfe_tile ports (dr_*, busy)"                   "$(verdict "$(field "$mutant" differ)")"    differs
case "$(field "$mutant" gaps)" in
    1) gaps="one idle cycle" ;;
    2) gaps="two idle cycles" ;;
    3) gaps="one or two idle cycles" ;;
    *) gaps="none" ;;
esac
echo "             differing trials $(field "$mutant" differ) of $(field "$mutant" trials), after $gaps, cuts $(field "$mutant" first_cut) to $(field "$mutant" last_cut)"

# -----------------------------------------------------------------------------
# Probe in every tile of the top testbench (Verilator)
# -----------------------------------------------------------------------------
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/bfe_top.json'))['files']))")
plusargs=$(python3 -c "import json; print('\n'.join(json.load(open('designs/bfe_top.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('designs/bfe_top.json'))['clocks'][0]['period_ns'])")
models="tests/xcheck/fakeram_256x128.v tb/models/fakeram7_128x64.v tests/xcheck/icgx1_model.v"

verilator $vflags --Mdir "$out/probe/obj" -o bench --top-module bfe_top_tb -Itb \
    $models $files tb/bfe_top_tb.sv tests/survivors/tile_probe.sv > "$out/probe/build.log" 2>&1 \
    || echo "probe build failed"

runs=0
passed=0
while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    "$out/probe/obj/bench" $args +period_ns="$period" > "$out/probe/$name.log" 2>&1
    runs=$((runs + 1))
    if grep -q '^BENCH PASS' "$out/probe/$name.log" && ! grep -q 'BENCH FAIL' "$out/probe/$name.log"; then
        passed=$((passed + 1))
    else
        echo "$out/probe/$name.log: no BENCH PASS"
    fi
done <<< "$plusargs"

# Sums over all tiles of all runs, empty if no probe printed
probe_sum() {
    cat "$@" | awk -v key="$probe_key" '/^PROBE / { for (i = 3; i < NF; i++) if ($i == key) { sum += $(i + 1); seen = 1 } }
        END { if (seen) print sum }'
}

probe_min() {
    cat "$@" | awk '/^PROBE / { for (i = 3; i < NF; i++) if ($i == "first_beat_gap" && (min == "" || $(i + 1) < min)) min = $(i + 1) }
        END { print min }'
}

probe_tiles=$(cat "$out"/probe/*.log | grep -c '^PROBE ')
echo "== bfe_top testbench with a probe in every tile, $passed of $runs runs BENCH PASS, $probe_tiles tile reports"
echo "   bad busy: bfe_sched never marks a tile busy and bfe_tile_load never waits for release"
if [ "$passed" -ne 12 ] || [ "$runs" -ne 12 ] || [ "$probe_tiles" -ne 144 ]; then
    echo "expected 12 passing runs and 144 tile reports"
    failures=$((failures + 1))
fi
probe_key=beats_outside_accept
item "rtl" "load unit state at each beat against ACCEPT (103)" "$(verdict "$(probe_sum "$out"/probe/*.log)")" same
probe_key=starts_outside_idle
item "rtl" "sequencer state at each start against IDLE (95)"   "$(verdict "$(probe_sum "$out"/probe/*.log)")" same
echo "             fewest cycles from a tile's reset release to its next beat: $(probe_min "$out"/probe/*.log)"

# Faulty scheduler that never marks a tile busy, and a load unit that never
# waits for its release
bad_files=$(echo "$files" | sed "s#rtl/top/bfe_sched.v#$src/probe_bad/bfe_sched.v#; s#rtl/tile/bfe_tile_load.v#$src/probe_bad/bfe_tile_load.v#")
verilator $vflags --Mdir "$out/probe_bad/obj" -o bench --top-module bfe_top_tb -Itb \
    $models $bad_files tb/bfe_top_tb.sv tests/survivors/tile_probe.sv > "$out/probe_bad/build.log" 2>&1 \
    || echo "faulty probe build failed"
"$out/probe_bad/obj/bench" +test=workload +period_ns="$period" > "$out/probe_bad/workload.log" 2>&1

probe_key=beats_outside_accept
item "bad busy"   "load unit state at each beat against ACCEPT (103)" "$(verdict "$(probe_sum "$out/probe_bad/workload.log")")" differs
probe_key=starts_outside_idle
item "bad busy"   "sequencer state at each start against IDLE (95)"   "$(verdict "$(probe_sum "$out/probe_bad/workload.log")")" differs

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
echo "run time $(( $(date +%s) - start )) s"
if [ "$failures" -eq 0 ]; then
    echo "SURVIVORS PASS"
else
    echo "SURVIVORS FAIL: $failures failed"
    exit 1
fi
