#!/bin/bash
set -euo pipefail
stamp=$1
shift

# Paths count from the checkout, so that a build folder serves any checkout
# of the same content.
hash=$(for file in "$@"; do
    printf '%s\n' "${file#"$PWD"/}"
    cat "$file"
done | sha256sum | cut -d' ' -f1)

# An unchanged hash leaves the stamp and its date alone, so the stage that
# depends on it does not rerun.
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" >"$stamp"
