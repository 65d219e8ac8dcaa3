#!/bin/sh
# Layout gates of CI: both levels through detailed placement, their floorplans, equivalence of the placed
# partition, and the early sign-off of both levels. Any failure stops the run.
set -eu
cd "$(dirname "$0")/.."

threads=4

for level in cap_lane dojran_cap; do
    if [ ! -f signoff/$level.toml ]; then
        echo "signoff/$level.toml is missing" >&2
        exit 1
    fi
done

make THREADS=$threads place-cap_lane views-cap_lane place-dojran_cap
make THREADS=$threads check-floorplan
sh scripts/gate.sh equiv_cap_lane make THREADS=$threads equiv-cap_lane

# each early run gets a folder of its own, cleared first so that no old verdict stands
rm -rf build/signoff/cap_lane.early build/signoff/dojran_cap.early
make early-cap_lane
make early-dojran_cap
