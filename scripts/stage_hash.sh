#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: stage_hash.sh STAMP INPUT..." >&2
    exit 2
fi
stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ] || [ ! -r "$input" ]; then
        echo "stage_hash.sh: $input is missing, so $stamp cannot be made" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
{
    printf 'settings %s\n' "${STAGE_SETTINGS:-}"
    printf '%s\n' "$@" | LC_ALL=C sort -u | xargs -d '\n' sha256sum --
} >"$fresh"

# the stamp keeps its date while the content is the same, so make redoes
# a stage only when an input changed
if cmp -s "$fresh" "$stamp"; then
    exit 0
fi
chmod 644 "$fresh"
mv "$fresh" "$stamp"
trap - EXIT
echo "inputs changed: $stamp"
