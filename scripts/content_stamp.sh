#!/usr/bin/env bash
# Content stamp for a flow stage
set -euo pipefail

stamp=$1
shift

# Check the inputs
for file in "$@"; do
    [ -f "$file" ] || { echo "content_stamp: missing input $file" >&2; exit 1; }
done

# Digest each input, leaving out the date line that every SPEF carries
digest=$(for file in "$@"; do
    case $file in
        *.spef) printf '%s  %s\n' "$(grep -v '^\*DATE ' "$file" | sha256sum | cut -d' ' -f1)" "$file" ;;
        *) sha256sum "$file" ;;
    esac
done)

# Rewrite the stamp only when a digest differs, so that a new date alone reruns nothing.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$digest" > "$stamp"
    echo "content_stamp: $(basename "$stamp") changed"
fi
