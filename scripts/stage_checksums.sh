#!/usr/bin/env bash
# ============================================================================
# stage_checksums.sh : content checksums of one level's build files
# ============================================================================
#
#   stage_checksums.sh BUILD_DIR [BUILD_DIR]
#
# One line a file: name and sha256. Databases, netlists, DEF, GDS, SPEF and
# views are listed; a SPEF's *DATE line is left out of its sum. With two
# folders the files are compared, and the status is 1 when any differs or
# is missing on one side.
set -euo pipefail

sums() {
    local dir=$1
    (cd "$dir" && find . -maxdepth 2 -type f \
        \( -name '*.odb' -o -name '*.v' -o -name '*.def' -o -name '*.gds' -o -name '*.spef' \
           -o -name '*.lib' -o -name '*.lef' \) | LC_ALL=C sort) |
    while read -r file; do
        file=${file#./}
        if [[ $file == *.spef ]]; then
            sum=$(grep -v '^\*DATE ' "$dir/$file" | sha256sum | cut -d' ' -f1)
        else
            sum=$(sha256sum < "$dir/$file" | cut -d' ' -f1)
        fi
        printf '%s %s\n' "$file" "$sum"
    done
}

if [[ $# -eq 1 ]]; then
    sums "$1"
    exit 0
fi
if [[ $# -ne 2 ]]; then
    echo "usage: stage_checksums.sh BUILD_DIR [BUILD_DIR]" >&2
    exit 2
fi

first=$(sums "$1")
second=$(sums "$2")
if [[ -z $first || -z $second ]]; then
    echo "stage_checksums.sh: no build files found" >&2
    exit 2
fi
join -a1 -a2 -e missing -o 0,1.2,2.2 <(echo "$first") <(echo "$second") |
awk '{ state = ($2 == $3) ? "equal" : "DIFFERS"; if ($2 != $3) bad = 1
       printf "%-28s %-12.12s %-12.12s %s\n", $1, $2, $3, state }
     END { exit bad }'
