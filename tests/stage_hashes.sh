#!/bin/sh
# =============================================================================
# stage_hashes.sh
# SHA-256 of every stage's output, by level
# =============================================================================
# Usage: stage_hashes.sh BUILD_FOLDER
# A missing output is an error. The GDS carries its date, so it differs
# between runs of the same layout.
set -eu
build=$1

echo "# Stage outputs of $build, written by tests/stage_hashes.sh"
for level in lane_group thrasher_ed; do
    files="synth.v floorplan.odb pdn.odb place.odb scan.odb scan_chains.json cts.odb hold.odb
           groute.odb route.odb finish.odb finish.v finish.def final.odb final.v final.def final.gds"
    if [ "$level" = lane_group ]; then
        files="$files lane_group.lef lane_group_ss.lib lane_group_tt.lib lane_group_ff.lib"
    else
        files="$files eco_cells.txt eco_incremental_cells.txt"
    fi
    for file in $files; do
        path=$build/$level/$file
        if [ ! -r "$path" ]; then
            echo "stage_hashes: cannot read $path" >&2
            exit 1
        fi
        printf '%s  %s/%s\n' "$(sha256sum < "$path" | cut -d' ' -f1)" "$level" "$file"
    done
done
