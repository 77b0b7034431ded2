#!/bin/bash
# Four-state reset check of the synthesized netlist

set -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/logit_proc/1_synth.v}
work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work"

fail() {
    echo "four_state_sim: $*"
    echo "four_state_sim: FAIL"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
command -v iverilog > /dev/null || fail "iverilog is not installed"
echo "four_state_sim: netlist $netlist"

# Build the cell models from Liberty once per change of the platform file
if [ ! -s "$work/cells.v" ] || [ flow/platform.tcl -nt "$work/cells.v" ] || [ scripts/cell_models.tcl -nt "$work/cells.v" ]; then
    echo "four_state_sim: writing cell models from Liberty"
    CELL_MODELS="$work/cells.v" yosys -q -l "$work/cell_models.log" -c scripts/cell_models.tcl > /dev/null \
        || fail "yosys could not write the cell models (see $work/cell_models.log)"
fi

# Give every clock gate of the netlist the model of ICGx1, since Liberty has no function for it
: > "$work/clock_gates.v"
for cell in $(grep -o '\bICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_L/$cell/g" sim/ICGx1_ASAP7_75t_L.sv >> "$work/clock_gates.v"
done
echo "four_state_sim: $(grep -c '^module' "$work/clock_gates.v") clock gate models"

# Check that every cell of the netlist has a model
missing=$(grep -oE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | while read -r cell; do
    grep -q "^module $cell\b" "$work/cells.v" "$work/clock_gates.v" || echo "$cell"
done)
[ -z "$missing" ] || fail "cells without a model: $missing"

# Compile and run
echo "four_state_sim: compiling"
iverilog -g2012 -o "$work/netlist.vvp" -s logit_proc_xcheck_tb \
    "$work/cells.v" "$work/clock_gates.v" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
    "$netlist" tb/logit_proc_xcheck_tb.sv 2>&1 | grep -v 'warning: Some design elements' | tee "$work/compile.log"
[ -s "$work/netlist.vvp" ] || fail "iverilog could not build the simulation"
echo "four_state_sim: simulating"
timeout 3600 stdbuf -oL vvp -n "$work/netlist.vvp" | tee "$work/sim.log"
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q '^FOUR-STATE PASS$' "$work/sim.log" || fail "a control output was unknown or the traffic did not complete"
echo "four_state_sim: PASS"
