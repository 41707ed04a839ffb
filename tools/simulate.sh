#!/usr/bin/env bash
# Simulation run
#
#   tools/simulate.sh FILE_LIST TOP LOG [MODE [+PLUSARG ...]]
#
# Compiles and runs at once in four states. MODE is rtl (the default) or
# gates; with "gates" the cells' specify blocks are off, so a netlist runs
# with zero delay from X. Plusargs after MODE go to the run. Takes SIM_SEED
# and SIM_THREADS from the environment, and exits non-zero on any $error.
#
# SIM_PARAMS overrides parameters of the top or of instances inside it, as a
# list of INSTANCE.PARAMETER=VALUE with the instance's full path, for example
# "yampa_rob_tb.dut.RESULT_CACHE_ENTRIES=8". The simulator sets parameters of
# the top alone from its command line, so the overrides go into a
# configuration (IEEE 1800 clause 33), written beside LOG, which becomes the
# top. Nothing in the sources changes.
set -uo pipefail

files=$1
top=$2
log=$3
mode=${4:-rtl}
shift $(( $# < 4 ? $# : 4 ))
: "${POPPY:=poppy}" "${SIM_SEED:=1}" "${SIM_THREADS:=1}" "${SIM_PARAMS:=}"

for arg in "$@"; do
    case $arg in
        +*) ;;
        *) echo "simulate.sh: '$arg' is not a plusarg"; exit 2 ;;
    esac
done

sources=(-f "$files")
if [ -n "$SIM_PARAMS" ]; then
    declare -A overrides=()
    instances=()
    for item in $SIM_PARAMS; do
        if [[ ! $item =~ ^([A-Za-z_][A-Za-z0-9_$.]*)\.([A-Za-z_][A-Za-z0-9_$]*)=(.+)$ ]]; then
            echo "simulate.sh: SIM_PARAMS item '$item' is not INSTANCE.PARAMETER=VALUE"
            exit 2
        fi
        instance=${BASH_REMATCH[1]}
        if [ "${instance%%.*}" != "$top" ]; then
            echo "simulate.sh: SIM_PARAMS item '$item' is not in the top $top"
            exit 2
        fi
        if [ -z "${overrides[$instance]+set}" ]; then
            instances+=("$instance")
            overrides[$instance]=".${BASH_REMATCH[2]}(${BASH_REMATCH[3]})"
        else
            overrides[$instance]+=", .${BASH_REMATCH[2]}(${BASH_REMATCH[3]})"
        fi
    done
    config=${log%.log}.config.sv
    {
        echo "// Parameter overrides of $log, from SIM_PARAMS"
        echo "config ${top}_params;"
        echo "  design $top;"
        for instance in "${instances[@]}"; do
            echo "  instance $instance use #(${overrides[$instance]});"
        done
        echo "endconfig"
    } > "$config"
    sources+=("$config")
    top=${top}_params
fi

options=("${sources[@]}" --top "$top" --seed "$SIM_SEED" --threads "$SIM_THREADS" --build-threads "$SIM_THREADS")
if [ "$mode" = gates ]; then
    options+=(-nospecify)
fi

"$POPPY" sim "${options[@]}" "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "simulator exit $status, see $log"
fi
exit $status
