#!/bin/sh
# =============================================================================
# stamp.sh
# Rewrite a stage's input hash only when it changes
# =============================================================================
# Usage: stamp.sh STAMP STAGE SETTINGS FILE...
# The stamp is compared by content, because the checkout is laid anew in every
# session and its file dates say nothing.

set -e
stamp=$1
stage=$2
settings=$3
shift 3

new=$( {
    grep -E "^set (flow|$stage)\(" "$settings"
    for file in "$@"; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
} | sha256sum | cut -d' ' -f1 )

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "$stage: inputs changed"
fi
