#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${MODEL_BUILD:-$root/build/model/murphi}"
mode="${1:-check}"
status=0

# model name, source, expected error ("" for a pass), then sed edits of the source's constants
check() {
  name=$1
  source=$2
  expect=$3
  shift 3
  mkdir -p "$build"
  log="$build/$name.log"
  cp "$root/model/murphi/$source.m" "$build/$name.m"
  for edit in "$@"; do
    sed -i "$edit" "$build/$name.m"
  done
  for edit in "$@"; do
    pattern=$(printf '%s' "$edit" | sed 's|^s/\([^/]*\)/\([^/]*\)/$|\2|')
    if ! grep -qF "$pattern" "$build/$name.m"; then
      echo "$name: edit '$edit' did not apply"
      status=1
      return
    fi
  done

  if ! rumur --threads 4 --deadlock-detection stuck --max-errors 1 \
       --output "$build/$name.c" "$build/$name.m" > "$log" 2>&1; then
    echo "$name: translation failed, see $log"
    status=1
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: compile failed, see $log"
    status=1
    return
  fi

  # a run past five minutes counts as a failure, not as a partial pass
  start=$(date +%s)
  timeout 300 "$build/$name" >> "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  found=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  if [ $code -eq 124 ]; then
    echo "$name: timed out after ${seconds}s"
    status=1
  elif [ -z "$expect" ]; then
    if [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
      echo "$name: FAILED (exit $code) in ${seconds}s: $found, see $log"
      status=1
    else
      echo "$name: passed in ${seconds}s, $states"
    fi
  elif [ $code -ne 0 ] && printf '%s' "$found" | grep -qF "$expect"; then
    echo "$name: counterexample in ${seconds}s, $states: $found"
  else
    echo "$name: expected counterexample '$expect' not found (exit $code) in ${seconds}s: $found, see $log"
    status=1
  fi
}

case "$mode" in
  check)
    check chain chain ""
    check flow_pipeline flow_pipeline ""
    check writer writer ""
    ;;
  release13)
    check writer_1v3 writer "packet finds no free descriptor context" \
      's/RELEASE: 20;/RELEASE: 13;/'
    check writer_1v3_drop writer "flow response credited to a packet that did not make its request" \
      's/RELEASE: 20;/RELEASE: 13;/' 's/LOSS_STOPS: true;/LOSS_STOPS: false;/'
    check flow_pipeline_1v3 flow_pipeline "later request of a flow served ahead of an earlier one" \
      's/RELEASE: 20;/RELEASE: 13;/'
    ;;
  *)
    echo "usage: $0 [check | release13]"
    exit 2
    ;;
esac

exit $status
