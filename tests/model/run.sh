#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
exec python3 -m unittest discover -s tests/model -t tests/model -v
