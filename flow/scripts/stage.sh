#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage only when its inputs change
# ============================================================================
#
#   stage.sh STAMP OUTPUT INPUT... -- COMMAND...
#
# The stamp holds a sha256 over the content of every input file and over
# STAGE_SETTINGS. Dates are never compared, since a new checkout renews them.
set -euo pipefail

stamp=$1
output=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# Digest of inputs and settings
listing=$(printf '%s\n' "${inputs[@]}" | LC_ALL=C sort -u)
digest=$(
    {
        printf 'settings %s\n' "${STAGE_SETTINGS:-}"
        while read -r file; do
            [[ -z $file ]] && continue
            if [[ ! -f $file ]]; then
                echo "stage.sh: input $file is missing" >&2
                exit 2
            fi
            printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
        done <<< "$listing"
    } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && -e $output && $(cat "$stamp") == "$digest" ]]; then
    echo "up to date: $output"
    exit 0
fi

# Run the stage
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [[ ! -e $output ]]; then
    echo "stage.sh: $output was not written" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "done: $output in $(( $(date +%s) - start )) s"
