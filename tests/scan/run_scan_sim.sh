#!/usr/bin/env bash
# Scan shift simulation
# Usage: run_scan_sim.sh DATABASE CHAIN_LIST WORK_DIR [swap|cut]
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=$1
chains=$2
work=$3
case=${4:-}
name=${case:-good}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# Check the inputs
for file in "$odb" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "FAIL scan-sim: $file is missing"
        exit 1
    fi
done
for tool in openroad iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL scan-sim: $tool is not installed"
        exit 1
    fi
done

# Write the netlist
echo "scan-sim: writing the $name netlist of $odb"
netlist=$work/malawi_tso_$name.v
TSO_SCAN_ODB=$odb TSO_SCAN_NETLIST=$netlist TSO_SCAN_CASE=$case \
    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl >"$work/netlist_$name.log" 2>&1 || {
    tail -n 20 "$work/netlist_$name.log"
    echo "FAIL scan-sim: the netlist could not be written"
    exit 1
}
grep "^Scan netlist" "$work/netlist_$name.log"

# Generate the cell models
echo "scan-sim: generating cell models in $work/models"
python3 tests/scan/cell_models.py "$flow_home/platforms/asap7/verilog/stdcell" "$work/models" >"$work/models.txt"

# Compile and run
echo "scan-sim: compiling"
start=$SECONDS
iverilog -g2012 -o "$work/scan_$name.vvp" tests/scan/scan_tb.sv "$netlist" sim/models/*.v \
    $(cat "$work/models.txt") >"$work/compile_$name.log" 2>&1 || {
    grep -v "sorry: ifnone" "$work/compile_$name.log" | tail -n 20
    echo "FAIL scan-sim: compilation failed"
    exit 1
}
echo "scan-sim: compiled in $((SECONDS - start)) s, running"
start=$SECONDS
status=0
vvp -n "$work/scan_$name.vvp" +chains="$chains" | tee "$work/scan_$name.log" || status=$?
echo "scan-sim: ran in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! tail -n 3 "$work/scan_$name.log" | grep -q "^PASS scan-sim"; then
    grep -q "^FAIL" "$work/scan_$name.log" || echo "FAIL scan-sim: the simulation ended without a verdict"
    exit 1
fi
