#!/bin/sh
# Runs one of the project's own checks. A failing check passes the gate only while signoff/pending
# lists its name as a row of its own, and a listed check that passes fails the gate, so that the row is removed.
set -u
name=$1
shift
pending=signoff/pending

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
