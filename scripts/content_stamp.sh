#!/bin/sh
# ============================================================================
# content_stamp.sh
# Stamp file that changes only with its inputs' content
# ============================================================================
#
# Usage: scripts/content_stamp.sh STAMP INPUT...
#
# The stamp holds the sha256 of every input. It is written again only when
# that list differs, so make rebuilds on a change of content and never on a
# change of date alone.

set -eu

if [ "$#" -lt 2 ]; then
    echo "usage: content_stamp.sh STAMP INPUT..." >&2
    exit 2
fi

stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "content_stamp: missing input $input" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new.$$"
sha256sum "$@" > "$fresh"

if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    mv -f "$fresh" "$stamp"
    echo "content_stamp: $stamp updated"
fi
