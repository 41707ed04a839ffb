#!/bin/bash
# Feed point check
#
# check_power_sources.sh GENERATED CONFIG compares the sources.NET lines that
# the finishing stage wrote with those in the sign-off configuration.

generated=$1
config=$2
echo "comparing the feed points of $generated with $config"
if [ ! -s "$generated" ] || [ ! -s "$config" ]; then
  echo "CHECK FAIL power_sources: $generated or $config is missing"
  exit 1
fi
wanted=$(grep '^sources\.' "$generated" | sort)
given=$(grep '^sources\.' "$config" | sort)
if [ -z "$wanted" ]; then
  echo "CHECK FAIL power_sources: no feed points in $generated"
  exit 1
fi
if [ "$wanted" != "$given" ]; then
  echo "CHECK FAIL power_sources: the feed points in $config differ from the final grid's; copy them from $generated"
  exit 1
fi
echo "CHECK PASS power_sources: $(grep -o '"M9"' <<< "$given" | wc -l) feed points agree with the final grid"
