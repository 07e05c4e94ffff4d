#!/bin/bash
set -u

log=$1
pass=$2
shift 2
name=$(basename "$(dirname "$log")")/$(basename "$log" .log)

start=$EPOCHREALTIME
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')

grep -E "FIGURE|sustained|runs,|checks,|checked,|transfers,|samples," "$log"

# A missing $readmem file is only a runtime warning, and a bench that loads nothing can still print
# its pass line, so every warning fails the run as well.
failure="FAIL|ERROR|%Error|%Warning|Assertion"
failures=$(grep -cE "$failure" "$log")
grep -E "$failure" "$log" | head -20

if [ "$status" -ne 0 ] || [ "$failures" -ne 0 ] || ! grep -qx "$pass" "$log"; then
  echo "FAIL $name: exit status $status, $failures failure lines, pass line $(grep -cx "$pass" "$log") (${seconds} s, $log)"
  exit 1
fi
echo "PASS $name (${seconds} s)"
