#!/usr/bin/env bash
# Simulation run
#
#   tools/simulate.sh FILE_LIST TOP LOG [gates]
#
# Compiles and runs at once in four states. With "gates" the cells' specify
# blocks are off, so a netlist runs with zero delay from X. Takes SIM_SEED and
# SIM_THREADS from the environment, and exits non-zero on any $error.
set -uo pipefail

files=$1
top=$2
log=$3
mode=${4:-rtl}
: "${POPPY:=poppy}" "${SIM_SEED:=1}" "${SIM_THREADS:=1}"

options=(-f "$files" --top "$top" --seed "$SIM_SEED" --threads "$SIM_THREADS" --build-threads "$SIM_THREADS")
if [ "$mode" = gates ]; then
    options+=(-nospecify)
fi

"$POPPY" sim "${options[@]}" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "simulator exit $status, see $log"
fi
exit $status
