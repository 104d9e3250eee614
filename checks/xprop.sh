#!/bin/bash
# Unknown outputs after reset, simulated in four states
set -eu -o pipefail

check=xprop
source checks/netlist.sh
design=${XPROP_DESIGN:-rtl}
out=${CHECK_BUILD:-build/checks}/xprop_$design
rm -rf "$out"
mkdir -p "$out"

# Simulate the RTL, or the laid-out netlist
if [ "$design" = rtl ]; then
    echo "xprop: RTL of ${XPROP_FILE_LIST:-rtl/wmsp.f}"
    write_sources "$out" $(sed -e 's@//.*@@' ${XPROP_FILE_LIST:-rtl/wmsp.f}) checks/xprop_tb.sv ${XPROP_FAULT:-}
else
    netlist=$(pick_netlist "${XPROP_NETLIST:-}")
    echo "xprop: netlist $netlist"
    write_sources "$out" "$netlist" checks/xprop_tb.sv ${XPROP_FAULT:-}
fi
run_bench "$out" --top xprop_tb ${XPROP_FAULT:+--top xprop_fault}
