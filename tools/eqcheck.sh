#!/bin/bash
# ============================================================================
# eqcheck.sh : prove one netlist equal to the RTL with eqcheck
# ============================================================================
#
# usage: eqcheck.sh WORK TOP NETLIST HINTS LIBRARIES "CLOCKS" "BOXES" RTL..
# WORK must not lie behind a symbolic link, and its contents are replaced.

set -euo pipefail

work=$1
top=$2
netlist=$3
hints=$4
libraries=$5
clocks=$6
boxes=$7
shift 7
threads=${THREADS:-4}

# ---------------------------------------------------------------- inputs
# eqcheck refuses a path through a link and inputs in its working folder,
# so everything is copied one folder below a real path.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/netlist.v"
cp -r "$hints" "$work/in/hints"

lib_words=()
clock_words=()
while read -r library; do
    lib_words+=(--lib "$library")
done < "$libraries"
for clock in $clocks; do
    clock_words+=(--clock "$clock")
done
box_words=()
for box in $boxes; do
    box_words+=(--blackbox "$box")
done

# ---------------------------------------------------------------- reference
# The scan outputs follow the scan inputs in the RTL and are stitched in the
# layout, so they are taken off both designs.
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

python3 "$(dirname "$0")/eqcheck_job.py" "$work" "$top" "${clock_words[@]}" "${lib_words[@]}" \
    --threads "$threads" --wall 1800

# ---------------------------------------------------------------- proof
# Only exit 0 is a pass: 2 is no answer and fails too.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict:" eqcheck.log | tail -1 > verdict.txt || echo "no verdict (exit $status)" > verdict.txt
cat verdict.txt
exit $status
