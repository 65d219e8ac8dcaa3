#!/bin/sh
# Runs one of the project's own checks. A failing check passes the gate only while signoff/pending
# lists its name as a row of its own, and a listed check that passes fails the gate, so that the row is removed.
# With GATE_LOGS set to a folder, the gate writes its output to NAME.log there and its exit status to
# NAME.status, and prints nothing, so that gates can run side by side and be summed up afterwards.
set -u
name=$1
shift
pending=signoff/pending

if [ -n "${GATE_LOGS:-}" ]; then
    stem=$GATE_LOGS/$name
    # A second gate of the same name keeps the first one's log and fails under a name of its own,
    # which no summary lists.
    if [ -e "$stem.log" ]; then
        stem=$stem.again
        echo "gate $name: FAIL, a gate of this name has already run" > "$stem.log"
        echo 1 > "$stem.status"
        exit 1
    fi
    GATE_LOGS= sh "$0" "$name" "$@" > "$stem.log" 2>&1
    code=$?
    echo $code > "$stem.status"
    exit $code
fi

listed=""
if [ -f "$pending" ]; then
    listed=$(awk -v key="$name" '$1 == key { $1 = ""; print; exit }' "$pending")
fi

echo "== $name: $*"
if "$@"; then
    if [ -n "$listed" ]; then
        echo "gate $name: passes but is listed as pending; remove its row"
        exit 1
    fi
    echo "gate $name: pass"
    exit 0
fi

if [ -n "$listed" ]; then
    echo "gate $name: open, listed as pending:$listed"
    exit 0
fi
echo "gate $name: FAIL"
exit 1
