#!/usr/bin/env bash
# ---------------------------------------------------------------
# stamp.sh  Rewrite a stamp only when its inputs' hash changes
# ---------------------------------------------------------------
set -euo pipefail

stamp=$1
settings=$2
shift 2

for input in "$@"; do
    if [[ ! -f $input ]]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
    echo "$hash" >"$stamp"
    echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
