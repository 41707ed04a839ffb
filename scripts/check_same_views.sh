#!/bin/bash
# Same abstract and pin order
#
# check_same_views.sh COMMITTED BUILT TOP holds the LEF and the pin order
# that BUILT holds to those of COMMITTED, byte for byte.

committed=$1
built=$2
top=$3
failed=0
for file in "$top.lef" "${top}_pins.csv"; do
  if [ ! -s "$committed/$file" ] || [ ! -s "$built/$file" ]; then
    echo "views: $file is missing from $committed or $built"
    failed=1
  elif cmp -s "$committed/$file" "$built/$file"; then
    echo "views: $built/$file equals $committed/$file"
  else
    echo "views: $built/$file differs from $committed/$file:"
    diff "$committed/$file" "$built/$file" | head -6
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "CHECK FAIL same_views: the abstract or the pin order changed"
  exit 1
fi
echo "CHECK PASS same_views: the abstract and the pin order equal release 1.2's"
