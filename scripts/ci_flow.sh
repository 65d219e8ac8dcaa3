#!/bin/sh
# Layout gates of CI: the partition through placement, both floorplans, and the early sign-off of both levels.
set -eu
cd "$(dirname "$0")/.."

threads=4

make THREADS=$threads place-cap_lane
make THREADS=$threads synth-dojran_cap
make THREADS=$threads check-floorplan

for level in cap_lane dojran_cap; do
    if [ ! -f signoff/$level.toml ]; then
        echo "signoff/$level.toml is missing" >&2
        exit 1
    fi
done

signoff run signoff/cap_lane.toml --early build/cap_lane/place.def --out build/signoff/cap_lane.early
signoff run signoff/dojran_cap.toml --early build/dojran_cap/synth.v --out build/signoff/dojran_cap.early
