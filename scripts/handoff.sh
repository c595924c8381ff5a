#!/usr/bin/env bash
# ============================================================================
# handoff.sh : files for chip integration, with their manifest
# ============================================================================
#
# Run by 'make handoff' once both levels and their views are built. Copies
# the layout, netlist, parasitics and views of each level to build/handoff,
# writes each mode's constraints resolved, refreshes the committed views and
# pin lists, and names every file with its checksum, run and commit.

set -eu

OUT=build/handoff
OPENROAD="openroad -no_init -no_splash -exit -threads ${HANDOFF_THREADS:-2}"
commit=$(git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- 2>/dev/null || commit="$commit+changes"
started=$(date -u +%FT%TZ)

rm -rf "$OUT"
mkdir -p "$OUT/logs" views doc/pins

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and views
# ----------------------------------------------------------------------------
for level in bfe_tile bfe_top; do
    build=build/$level
    mkdir -p "$OUT/$level"
    for file in "$build/8_final.gds" "$build/8_final.v" "$build/8_final.spef" "$build/8_final.def" \
                "$build/views/$level.lef" "$build/views/${level}_ss.lib" "$build/views/${level}_tt.lib" \
                "$build/views/${level}_ff.lib"; do
        [ -s "$file" ] || { echo "handoff: $file is missing or empty" >&2; exit 1; }
    done
    cp "$build/8_final.gds"  "$OUT/$level/$level.gds"
    cp "$build/8_final.v"    "$OUT/$level/$level.v"
    cp "$build/8_final.spef" "$OUT/$level/$level.spef"
    cp "$build/8_final.def"  "$OUT/$level/$level.def"
    cp "$build/views/$level.lef" "$build/views/${level}"_??.lib "$OUT/$level/"
    cp "$build/views/$level.lef" "$build/views/${level}"_??.lib views/

    # Constraints of each mode
    for mode in func shift; do
        env FLOW_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_OUT="$OUT/$level/$level.$mode.sdc" \
            $OPENROAD -log "$OUT/logs/sdc_${level}_$mode.log" scripts/handoff_sdc.tcl > /dev/null
        grep '^handoff_sdc:' "$OUT/logs/sdc_${level}_$mode.log"
    done

    # Pin list
    env PINS_DB="$build/8_final.odb" PINS_OUT="doc/pins/$level.csv" \
        $OPENROAD -log "$OUT/logs/pins_$level.log" scripts/pin_list.tcl > /dev/null
    cp "doc/pins/$level.csv" "$OUT/$level/$level.pins.csv"
done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
manifest=$OUT/MANIFEST
{
    echo "# Luverne-BFE hand-off, written by scripts/handoff.sh (make handoff)"
    echo "# commit $commit, run started $started, finished $(date -u +%FT%TZ)"
    for level in bfe_tile bfe_top; do
        stamp=build/$level/8_final.stamp
        echo "# $level final stage: $(date -u -r "$stamp" +%FT%TZ 2>/dev/null || echo unknown), input digest $(cut -c1-16 "$stamp" 2>/dev/null || echo unknown)"
    done
    echo "# sha256                                                           bytes      file"
    (cd "$OUT" && find bfe_tile bfe_top -type f | sort | while read -r file; do
        printf '%s  %10d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done)
} > "$manifest"
echo "handoff: $(grep -c '^[0-9a-f]' "$manifest") files in $OUT, commit $commit"
