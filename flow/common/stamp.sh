#!/bin/sh
# stamp.sh STAMP TEXT FILE...
# Writes STAMP only when the hash of TEXT and the files' contents changes, so a
# stage that depends on STAMP is redone for new content and not for new dates.
set -e
stamp=$1
text=$2
shift 2
hash=$( { printf '%s\n' "$text"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp"
