#!/usr/bin/env bash
# =============================================================================
# run.sh : ignored commands at the ports of bfe_top, on the RTL and on copies
# with one-line faults of the command register
# =============================================================================
# The bench (bfe_top_cmd_tb.sv) is built with Verilator once on the RTL,
# where it must end with CMD PASS and print no FAIL line, and once on each
# faulty copy, where it must end with CMD FAIL (a hang ends with the
# watchdog's CMD FAIL). A copy is made at run time from the committed RTL by an
# exact text substitution (tests/survivors/mutants.py), which stops the script
# if the text is not found exactly once. A build that fails, a run that ends
# with neither line, or a copy that passes fails the script.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/cmd
jobs=${CMD_JOBS:-4}
start=$(date +%s)
failures=0
rm -rf "$out"
mkdir -p "$out"

# name: substitution in tests/survivors/mutants.py
copies="cmd_or"

if ! python3 tests/survivors/mutants.py "$out/src" $copies > "$out/copies.log"; then
    cat "$out/copies.log"
    echo "CMD CHECK FAIL: a copy could not be made"
    exit 1
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/bfe_top.json'))['files']))") || {
    echo "CMD CHECK FAIL: designs/bfe_top.json could not be read"
    exit 1
}
models="tests/xcheck/fakeram_256x128.v tb/models/fakeram7_128x64.v tests/xcheck/icgx1_model.v"
vflags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $jobs"

# build NAME FILES: the bench on one set of RTL files, in the background
build() {
    local name=$1
    shift
    verilator $vflags --Mdir "$out/$name" -o bench --top-module bfe_top_cmd_tb \
        $models "$@" tests/cmd/bfe_top_cmd_tb.sv > "$out/$name.build.log" 2>&1
}

build rtl $files &
for copy in $copies; do
    source=$(awk -v name="$copy" '$1 == name { print $2 }' "$out/copies.log")
    copy_files=$(echo "$files" | sed "s#rtl/top/$(basename "$source")#$source#")
    if [ -z "$source" ] || [ "$copy_files" = "$files" ]; then
        echo "$copy: its copy replaces no file of designs/bfe_top.json" > "$out/$copy.build.log"
        continue
    fi
    build "$copy" $copy_files &
done
wait

# run NAME EXPECTED: one line per build, ok when its last CMD line is EXPECTED
run() {
    local name=$1 expected=$2 result verdict=ok
    if [ ! -x "$out/$name/bench" ]; then
        result="no build (see $out/$name.build.log)"
    else
        timeout 300 "$out/$name/bench" > "$out/$name.log" 2>&1
        result=$(grep -E '^CMD (PASS|FAIL)' "$out/$name.log" | tail -n 1 | awk '{ print $1, $2 }')
        [ -n "$result" ] || result="no output"
    fi
    case "$expected:$result" in
        "CMD PASS:CMD PASS") grep -q '^FAIL' "$out/$name.log" && { verdict=FAIL; result="CMD PASS with a FAIL line"; } ;;
        "CMD FAIL:CMD FAIL:") ;;
        *) verdict=FAIL ;;
    esac
    [ "$verdict" = ok ] || failures=$((failures + 1))
    printf '%-10s %-12s %-40s %s\n' "$name" "$expected" "$result" "$verdict"
    if [ "$expected" = "CMD FAIL" ] && [ -f "$out/$name.log" ]; then
        grep '^FAIL' "$out/$name.log" | head -n 3 | sed 's/^/           /'
    fi
}

echo "== bfe_top_cmd_tb: ignored commands at the ports of bfe_top"
printf '%-10s %-12s %-40s %s\n' copy expected result verdict
run rtl "CMD PASS"
for copy in $copies; do
    run "$copy" "CMD FAIL"
done

echo "run time $(( $(date +%s) - start )) s"
if [ "$failures" -eq 0 ]; then
    echo "CMD CHECK PASS"
else
    echo "CMD CHECK FAIL: $failures failed"
    exit 1
fi
