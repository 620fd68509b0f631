#!/bin/sh
# Content signature of a stage's inputs
#
# Rewrites the signature file only when the hash of the listed inputs changes,
# so make redoes a stage on a change of content and never on a change of date.
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
new=$( (for f in "$@"; do printf '%s\n' "$f"; cat "$f"; done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
    echo "$new" > "$out"
    echo "signature: $out changed"
fi
