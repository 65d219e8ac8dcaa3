#!/bin/sh
# Layout gates of CI: both levels through detailed placement, their floorplans, equivalence of the placed
# partition, and the early sign-off of both levels. Any failure stops the run.
set -eu
cd "$(dirname "$0")/.."

for level in cap_lane dojran_cap; do
    if [ ! -f signoff/$level.toml ]; then
        echo "signoff/$level.toml is missing" >&2
        exit 1
    fi
done

# The layout steps keep the release flow's threads, four for the partition and eight for the top, so that
# a tree that holds the released layouts keeps its stamps. CI counts this part at eight threads.
# Each make runs one step at a time, so that the jobserver of a calling make adds none.
make -j1 THREADS=4 TOP_THREADS=8 place-cap_lane views-cap_lane place-dojran_cap
sh scripts/gate.sh check-floorplan make -j1 check-floorplan
sh scripts/gate.sh equiv_cap_lane make -j1 THREADS=4 equiv-cap_lane

# the runs of make early-cap_lane and early-dojran_cap, with their cores given
# Each gets a folder of its own, cleared first so that no old verdict stands.
rm -rf build/signoff/cap_lane.early build/signoff/dojran_cap.early
${SIGNOFF:-signoff} run signoff/cap_lane.toml --early build/cap_lane/place.def --out build/signoff/cap_lane.early -j 8
${SIGNOFF:-signoff} run signoff/dojran_cap.toml --early build/dojran_cap/place.def -D partition_views=build/cap_lane \
    --out build/signoff/dojran_cap.early -j 8
