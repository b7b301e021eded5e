#!/bin/sh
# ============================================================================
# run.sh : model-check the message and commit pipeline models
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
models=${*:-"messages commit_pipeline"}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$build"
status=0

for name in $models; do
  source=$root/model/$name.m
  if [ ! -f "$source" ]; then
    source=$name
    name=$(basename "$name" .m)
  fi
  if [ ! -f "$source" ]; then
    echo "model: $source not found" >&2
    exit 1
  fi

  rumur --quiet --colour off --threads 4 --value-type int32_t --deadlock-detection stuttering \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  start=$(date +%s)
  result=0
  timeout 300 "$build/$name" >"$build/$name.log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  # A verifier that stops short of its summary has not passed.
  if [ "$result" -eq 124 ]; then
    echo "model: $name FAILED, ran past 300 s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name FAILED (exit $result), trace in $build/$name.log"
    grep -A 2 'error trace for the error' "$build/$name.log" | tail -n 1 || true
    status=1
  else
    echo "model: $name passed, $states ($seconds s)"
  fi
done

exit $status
