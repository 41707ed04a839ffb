#!/usr/bin/env bash
# Equivalence of a netlist to the RTL
#
#   tools/eqcheck.sh NETLIST OUT
#
# Takes DESIGN_TOP, RTL_FILES, RESULT_CACHE_ENTRIES, EQUIV_LIBS, EQUIV_HINTS
# and EQUIV_THREADS from the environment. Only a proof passes.
set -euo pipefail

netlist=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
: "${EQCHECK:=eqcheck}" "${GATESYN:=gatesyn}" "${EQUIV_WALL_S:=3600}"

# Work in the real folder, with the inputs one folder below, since the
# checker refuses links and inputs beside its job
test -f "$netlist" || { echo "no netlist $netlist"; exit 1; }
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work"/*
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
echo "reference of $DESIGN_TOP"
parameters=()
if [ -n "${RESULT_CACHE_ENTRIES:-}" ]; then
    parameters=(-G "RESULT_CACHE_ENTRIES=$RESULT_CACHE_ENTRIES")
fi
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$lib"); done
"$GATESYN" ref --top "$DESIGN_TOP" "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" --threads "$EQUIV_THREADS" -o "$work/in/ref.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist without them, and the stages of synthesis as hints
tclsh "$here/drop_output.tcl" "$netlist" "$work/in/net.v" scan_out
cp -r "$EQUIV_HINTS" "$work/in/stages"

# Write the job
lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" \
    "$here/eqcheck.yaml" > "$work/job.yaml"

# Prove
echo "proving $(basename "$netlist") against the RTL in $work"
cd "$work"
set +e
"$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "EQUIVALENT: $netlist" ;;
    1) echo "NOT EQUIVALENT: $netlist" ;;
    *) echo "NO PROOF (exit $status): $netlist" ;;
esac
exit $status
