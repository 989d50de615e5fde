#!/bin/bash
# =============================================================================
# repeat_check.sh
# Top scan and clock tree stages rebuilt under two environments
# =============================================================================
# Usage: repeat_check.sh PLACED_FOLDER OUT_FOLDER THREADS [FLOW_CHECKOUT]
# The stages run in the checkout whose flow is judged (by default this one),
# which must hold build/kit and build/lane_group.
set -u

placed=$(realpath "$1")
out=$(realpath -m "$2")
threads=$3
flow_root=$(realpath "${4:-.}")
dump_script=$(realpath "$(dirname "$0")/repeat_dump.tcl")

fail() {
    echo "repeat-check: FAIL: $*"
    exit 1
}

for file in place.odb place.sdc thrasher_ed_common.sdc; do
    [ -r "$placed/$file" ] || fail "cannot read $placed/$file"
done
for path in build/kit build/lane_group/scan_chains.json build/lane_group/lane_group.lef flow/scan.tcl; do
    [ -e "$flow_root/$path" ] || fail "cannot read $flow_root/$path"
done

rm -rf "$out"
mkdir -p "$out"

# Two folders of different depth, each with the partition beside the top
first=$out/first
second=$out/second_folder/nested
for root in "$first" "$second"; do
    mkdir -p "$root/thrasher_ed"
    cp "$placed/place.odb" "$placed/place.sdc" "$placed/thrasher_ed_common.sdc" "$root/thrasher_ed/"
    ln -s "$(realpath "$flow_root/build/lane_group")" "$root/lane_group"
done

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# The first run has the flow's variables alone. The second adds make's own
# and a long one, and has malloc map every block of 4 kB or more on its own.
# Such blocks then lie in falling address order, where the heap gives them
# in rising order, so any walk in address order comes out changed.
padding=$(printf 'x%.0s' $(seq 1 2048))
run_stages() {
    local root=$1
    shift
    cd "$flow_root" || return 1
    for stage in scan cts; do
        env -i PATH="$PATH" HOME="${HOME:-/tmp}" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="${PYTHON_EXE:-python3}" \
            FLOW_LEVEL=thrasher_ed FLOW_BUILD="$root/thrasher_ed" FLOW_KIT=build/kit \
            FLOW_THREADS="$threads" FLOW_SDC=constraints/thrasher_ed_fast.sdc "$@" \
            openroad -no_init -no_splash -threads "$threads" -exit \
            -log "$root/thrasher_ed/$stage.log" flow/$stage.tcl > "$root/thrasher_ed/$stage.out" 2>&1 \
            || { echo "$stage failed in $root"; return 1; }
    done
}

run_stages "$first" &
first_job=$!
run_stages "$second" MAKEFLAGS="w -- THREADS=$threads" MAKELEVEL=2 MFLAGS=-w LEVEL=thrasher_ed \
    THREADS="$threads" REPEAT_PADDING="$padding" GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096 &
second_job=$!
wait $first_job || fail "the first run stopped (see $first/thrasher_ed)"
wait $second_job || fail "the second run stopped (see $second/thrasher_ed)"

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
report=$out/report.txt
: > "$report"
status=0
for stage in scan cts; do
    for root in "$first" "$second"; do
        DUMP_ODB=$root/thrasher_ed/$stage.odb DUMP_OUT=$root/thrasher_ed/$stage.dump \
            openroad -no_init -no_splash -exit "$dump_script" > "$root/thrasher_ed/${stage}_dump.log" 2>&1 \
            || fail "cannot dump $root/thrasher_ed/$stage.odb"
    done

    if cmp -s "$first/thrasher_ed/$stage.odb" "$second/thrasher_ed/$stage.odb"; then
        echo "$stage: databases equal" >> "$report"
    else
        echo "$stage: databases differ in $(cmp -l "$first/thrasher_ed/$stage.odb" "$second/thrasher_ed/$stage.odb" 2>/dev/null | wc -l) bytes" >> "$report"
        status=1
    fi

    differences=$(diff "$first/thrasher_ed/$stage.dump" "$second/thrasher_ed/$stage.dump" | grep -c '^[<>]')
    if [ "$differences" -eq 0 ]; then
        echo "$stage: content equal ($(wc -l < "$first/thrasher_ed/$stage.dump") lines)" >> "$report"
    else
        echo "$stage: content differs in $differences lines, first ones:" >> "$report"
        diff "$first/thrasher_ed/$stage.dump" "$second/thrasher_ed/$stage.dump" | grep '^[<>]' | head -6 >> "$report"
        status=1
    fi

    # Logs differ only in the folder's name
    sed "s#$first#ROOT#g" "$first/thrasher_ed/$stage.log" > "$out/${stage}_first.log"
    sed "s#$second#ROOT#g" "$second/thrasher_ed/$stage.log" > "$out/${stage}_second.log"
    differences=$(diff "$out/${stage}_first.log" "$out/${stage}_second.log" | grep -c '^[<>]')
    if [ "$differences" -eq 0 ]; then
        echo "$stage: logs equal" >> "$report"
    else
        echo "$stage: logs differ in $differences lines, first ones:" >> "$report"
        diff "$out/${stage}_first.log" "$out/${stage}_second.log" | grep '^[<>]' | head -6 >> "$report"
        status=1
    fi
done

grep '^balance: [0-9]* delay buffers removed' "$first/thrasher_ed/cts.log" > /dev/null \
    || fail "no balancing figures in $first/thrasher_ed/cts.log"
for root in "$first" "$second"; do
    echo "$(basename "$(dirname "$root")")/$(basename "$root"): $(grep '^balance: round' "$root/thrasher_ed/cts.log" | tail -1);" \
        "$(grep '^balance: [0-9]* delay buffers removed' "$root/thrasher_ed/cts.log")" >> "$report"
done

cat "$report"
if [ $status -ne 0 ]; then
    fail "the two runs built different databases"
fi
echo "repeat-check: PASS: scan and cts repeat under two environments"
