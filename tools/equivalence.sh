#!/bin/bash
# Equivalence of a netlist with the RTL: equivalence.sh LEVEL NETLIST STAGES WORKDIR
# Environment: RTL (sources), LIBERTY (cells first, then macros), BOXES (hardened blocks), CLOCKS, RESETS (active
# low, for a design whose registers only relate from reset on)
# Exits with the checker's status: 0 equivalent, 1 not equivalent, 2 and above no answer.

set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$4

rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the layout stitches
options=()
for lib in $LIBERTY; do
    options+=(--lib "$lib")
done
for box in ${BOXES:-}; do
    options+=(--blackbox "$box")
done
gatesyn ref --threads 4 --top "$level" "${options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL 2>&1 | tee "$work/ref.log"

# Netlist copy without the scan outputs, and the synthesis stages as hints
python3 tools/remove_outputs.py "$netlist" "$work/in/netlist.v" --top "$level" --port scan_out
cp -r "$stages" "$work/in/stages"

# Job
quote() {
    local words=()
    for word in "$@"; do
        words+=("'$word'")
    done
    local IFS=,
    echo "${words[*]}"
}
# With two clocks the checker asks for the control rule off, so glitches and crossings are left to the sign-off's
# crossing check
clocks=($CLOCKS)
control_rule=on
if [ ${#clocks[@]} -gt 1 ]; then
    control_rule=off
fi

sed -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(quote $LIBERTY)|" \
    -e "s|@CLOCKS@|$(quote $CLOCKS)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    tools/eqcheck.yaml > "$work/job.yaml"
if [ -n "${RESETS:-}" ]; then
    resets=$(for reset in $RESETS; do echo -n "$reset: 0, "; done)
    echo "reset: {${resets%, }}" >> "$work/job.yaml"
    echo "reset_cycles: 4" >> "$work/job.yaml"
fi

# The checker refuses paths through symbolic links, so it runs in the real folder
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cat eqcheck.out
exit $status
