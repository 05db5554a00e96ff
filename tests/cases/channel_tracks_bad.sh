#!/bin/sh
# ============================================================================
# channel_tracks_bad.sh
# Top DEF copies without Metal3 tracks or pipes
# ============================================================================
#
# Usage: tests/cases/channel_tracks_bad.sh ROUTED.def TARGET_DIR

set -e
routed=$1
target=$2
mkdir -p "$target"

sed '/^TRACKS .* LAYER Metal3 ;$/d' "$routed" > "$target/no_metal3_tracks.def"

# The pipes' pins leave every net too, or the DEF reader stops first
sed -e '/^    - u_pipe[0-9]* tmu_pipe /d' -e '/COMPONENT u_pipe[0-9]* RECT/d' \
    -e 's/ ( u_pipe[0-9]* [^ ]* )//g' "$routed" > "$target/no_pipes.def"

for copy in no_metal3_tracks no_pipes; do
    if cmp -s "$routed" "$target/$copy.def"; then
        echo "channel_tracks_bad.sh: $copy.def equals the source" >&2
        exit 1
    fi
done
