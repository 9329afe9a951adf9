#!/bin/sh
# ============================================================================
# stamp.sh  Rewrite a stage stamp only when its inputs' content changes
# ============================================================================

stamp=$1
shift
digest=$(for input in "$@"; do
    if [ -f "$input" ]; then
        sha256sum "$input"
    else
        echo "$input"
    fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
