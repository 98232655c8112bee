#!/usr/bin/env bash

label=$1
log=$2
pass_line=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

# A run without the bench's own PASS line fails, whatever its exit code.
if [ "$status" -eq 0 ] && grep -qxF "$pass_line" "$log"; then
  echo "  $label: PASS, $seconds s"
  grep '^FIGURE' "$log"
  exit 0
fi
echo "  $label: FAIL, $seconds s, exit $status, log $log"
grep -m 6 'ERROR\|rror' "$log" | sed 's/^/    /'
exit 1
