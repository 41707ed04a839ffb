#!/bin/bash
# Layout digests
#
# check_layout_digest.sh DIGESTS FLOW_DIR holds each stage DEF that DIGESTS
# lists (sha256sum format) to its recorded digest. A listed DEF that is
# missing fails.

digests=$1
flow_dir=$2
if [ ! -s "$digests" ]; then
  echo "CHECK FAIL layout_digest: no digest file $digests"
  exit 1
fi
failed=0
checked=0
while read -r digest file; do
  case "$digest" in ''|'#'*) continue;; esac
  checked=$((checked + 1))
  if [ ! -f "$flow_dir/$file" ]; then
    echo "digest: $flow_dir/$file is missing"
    failed=$((failed + 1))
  elif [ "$(sha256sum < "$flow_dir/$file" | cut -d' ' -f1)" = "$digest" ]; then
    echo "digest: $file equals the recorded layout"
  else
    echo "digest: $file differs from the recorded layout"
    failed=$((failed + 1))
  fi
done < "$digests"
if [ $checked -eq 0 ]; then
  echo "CHECK FAIL layout_digest: $digests lists no DEF"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "CHECK FAIL layout_digest: $failed of $checked DEFs in $flow_dir differ from $digests or are missing"
  exit 1
fi
echo "CHECK PASS layout_digest: $checked DEFs in $flow_dir equal $digests"
