#!/usr/bin/env bash
# Four-state reset simulation
# Usage: run_xprop_sim.sh NETLIST WORK_DIR [reset-removed]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
work=$2
case=${3:-}
name=${case:-good}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# Check the inputs
if [ ! -f "$netlist" ]; then
    echo "FAIL xprop-sim: $netlist is missing"
    exit 1
fi
for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL xprop-sim: $tool is not installed"
        exit 1
    fi
done

# Spoil the netlist for the bad-input case
if [ -n "$case" ]; then
    echo "xprop-sim: writing the $case netlist from $netlist"
    python3 tests/xprop/bad_netlist.py "$netlist" "$work/malawi_tso_$name.v" mac_tvalid
    netlist=$work/malawi_tso_$name.v
fi

# Generate the cell models
echo "xprop-sim: generating cell models in $work/models"
python3 tests/scan/cell_models.py "$flow_home/platforms/asap7/verilog/stdcell" "$work/models" >"$work/models.txt"

# Compile and run
echo "xprop-sim: compiling $netlist"
start=$SECONDS
iverilog -g2012 -o "$work/xprop_$name.vvp" tests/xprop/xprop_tb.sv "$netlist" sim/models/*.v \
    $(cat "$work/models.txt") >"$work/compile_$name.log" 2>&1 || {
    grep -v "sorry: ifnone" "$work/compile_$name.log" | tail -n 20
    echo "FAIL xprop-sim: compilation failed"
    exit 1
}
echo "xprop-sim: compiled in $((SECONDS - start)) s, running"
start=$SECONDS
status=0
vvp -n "$work/xprop_$name.vvp" | tee "$work/xprop_$name.log" || status=$?
echo "xprop-sim: ran in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! tail -n 3 "$work/xprop_$name.log" | grep -q "^PASS xprop-sim"; then
    grep -q "^FAIL" "$work/xprop_$name.log" || echo "FAIL xprop-sim: the simulation ended without a verdict"
    exit 1
fi
