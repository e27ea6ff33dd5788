#!/usr/bin/env bash
# Runs one ECO step that is no flow stage (Python, KLayout) when the content of its inputs differs from its stamp.
#   step.sh NAME -- INPUT... -- COMMAND...
set -euo pipefail
name=$1
shift
[ "$1" = "--" ] && shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
build=build/gain_freeze
mkdir -p "$build/logs"
stamp=$build/$name.stamp
log=$build/logs/$name.log

hash=$( {
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "missing input of gain_freeze $name: $input" >&2
      exit 1
    fi
    printf '%s\n' "$input"
    cat "$input"
  done
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1 )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "gain_freeze $name: up to date"
  exit 0
fi
rm -f "$stamp"

start=$(date +%s)
echo "gain_freeze $name: running, log in $log"
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "elapsed seconds: $seconds" >> "$log"
if [ $status -ne 0 ]; then
  tail -20 "$log" >&2
  echo "gain_freeze $name: FAILED after ${seconds} s (exit $status), log in $log" >&2
  exit $status
fi
echo "$hash" > "$stamp"
echo "gain_freeze $name: done in ${seconds} s"
