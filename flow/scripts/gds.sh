#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream one level's final DEF with its cells' GDS into 8_final.gds
# ============================================================================
#
#   gds.sh LEVEL       (FLOW_BUILD names another build folder)
#
# Uses the flow's own KLayout technology template and def2stream.py. The
# LEF paths in the generated .lyt count from the DEF's folder, so the DEF
# is named by its real path. The SRAMs have no GDS of their own in the kit
# (their LEF cells stay empty); every other LEF cell must find a GDS cell.
set -euo pipefail

level=$1
build=$(realpath "${FLOW_BUILD:-build/$level}")
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in L SL R; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
if [[ $level == bfe_top ]]; then
    views=${FLOW_TILE_VIEWS:-build/bfe_tile/views}
    lefs+=("$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram7_128x64.lef" "$views/bfe_tile.lef")
    gds+=("$(realpath build/bfe_tile/8_final.gds)")
fi

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$build/8_final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$build/8_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/8_gds.log"

if grep -q -i '^\[ERROR\]\|error' "$build/8_gds.log"; then
    echo "gds.sh: errors while streaming $level" >&2
    exit 1
fi

# Dates cleared, so that equal layouts give equal files
python3 flow/scripts/gds_dates.py "$build/8_final.gds" | tee -a "$build/8_gds.log"
