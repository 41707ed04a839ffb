#!/bin/bash
# Own check runner
#
# own_check.sh RESULTS NAME COMMAND... runs a check, shows its output and
# appends its CHECK line to RESULTS. A check that prints no result, or
# exits non-zero without a FAIL, is written as a failure. The runner itself
# exits 0, so that every check runs and the caller judges RESULTS at the end.

results=$1
name=$2
shift 2
output=$(mktemp)
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
lines=$(sed -n 's/^CHECK //p' "$output")
rm -f "$output"
if [ -z "$lines" ]; then
  lines="FAIL $name: printed no result, exit $status"
elif [ "$status" -ne 0 ] && ! grep -q '^FAIL' <<< "$lines"; then
  lines="FAIL $name: exit $status after: $lines"
fi
echo "$lines" >> "$results"
echo "own check: $(tail -1 <<< "$lines")"
