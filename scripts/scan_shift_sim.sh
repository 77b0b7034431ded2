#!/bin/bash
# Scan shift simulation of the stitched design

set -o pipefail
cd "$(dirname "$0")/.."

design=${1:-build/logit_proc/6_scan_stitch.odb}
chain_report=${2:-$(dirname "$design")/reports/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
mkdir -p "$work"

fail() {
    echo "scan_shift_sim: $*"
    echo "scan_shift_sim: FAIL"
    exit 1
}

[ -s "$design" ] || fail "no stitched design at $design"
[ -s "$chain_report" ] || fail "no chain report at $chain_report"
command -v iverilog > /dev/null || fail "iverilog is not installed"

# Write the netlist of a database
if [[ "$design" == *.odb ]]; then
    netlist="$work/stitched.v"
    echo "scan_shift_sim: writing the netlist of $design"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist (see $work/write_netlist.log)"
else
    netlist=$design
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"
echo "scan_shift_sim: netlist $netlist"

# Read the expected chain lengths
lengths=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /clk$/ && $3 ~ /^[0-9]+$/ {printf "+chain%d=%d ", $1, $3}' "$chain_report")
count=$(wc -w <<< "$lengths")
[ "$count" -eq 16 ] || fail "the chain report gives $count chains, not 16"
echo "scan_shift_sim: chain lengths from $chain_report"

# Build the cell models from Liberty
if [ ! -s "$work/cells.v" ] || [ flow/platform.tcl -nt "$work/cells.v" ] || [ scripts/cell_models.tcl -nt "$work/cells.v" ]; then
    echo "scan_shift_sim: writing cell models from Liberty"
    CELL_MODELS="$work/cells.v" yosys -q -l "$work/cell_models.log" -c scripts/cell_models.tcl > /dev/null \
        || fail "yosys could not write the cell models (see $work/cell_models.log)"
fi

# Give every clock gate the model of ICGx1, and the tap, filler and decap cells an empty module
: > "$work/extra_cells.v"
for cell in $(grep -oE '^\s+ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_L/$cell/g" sim/ICGx1_ASAP7_75t_L.sv >> "$work/extra_cells.v"
done
for cell in $(grep -oE '^\s+(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\b' "$netlist" | sort -u); do
    printf 'module %s;\nendmodule\n' "$cell" >> "$work/extra_cells.v"
done

# Check that every cell has a model
missing=$(grep -oE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | while read -r cell; do
    grep -q "^module $cell\b" "$work/cells.v" "$work/extra_cells.v" || echo "$cell"
done)
[ -z "$missing" ] || fail "cells without a model: $missing"

# Compile and shift
echo "scan_shift_sim: compiling"
rm -f "$work/scan.vvp"
iverilog -g2012 -o "$work/scan.vvp" -s logit_proc_scan_tb \
    "$work/cells.v" "$work/extra_cells.v" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
    "$netlist" tb/logit_proc_scan_tb.sv > "$work/compile.log" 2>&1
[ -s "$work/scan.vvp" ] || { cat "$work/compile.log"; fail "iverilog could not build the simulation"; }
echo "scan_shift_sim: shifting"
# shellcheck disable=SC2086
timeout 3600 stdbuf -oL vvp -n "$work/scan.vvp" $lengths | tee "$work/shift.log"
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q '^SCAN SHIFT PASS$' "$work/shift.log" || fail "a chain did not shift its pattern through at its length"
echo "scan_shift_sim: PASS"
