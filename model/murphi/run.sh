#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model/murphi"
mkdir -p "$build"
status=0

for model in chain flow_pipeline; do
  log="$build/$model.log"
  if ! rumur --threads 4 --deadlock-detection stuck --max-errors 1 \
       --output "$build/$model.c" "$root/model/murphi/$model.m" > "$log" 2>&1; then
    echo "$model: translation failed, see $log"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >> "$log" 2>&1; then
    echo "$model: compile failed, see $log"
    status=1
    continue
  fi

  # a run past five minutes counts as a failure, not as a partial pass
  start=$(date +%s)
  timeout 300 "$build/$model" >> "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  if [ $code -eq 124 ]; then
    echo "$model: timed out after ${seconds}s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$model: FAILED (exit $code) in ${seconds}s, see $log"
    status=1
  else
    echo "$model: passed in ${seconds}s, $states"
  fi
done

exit $status
