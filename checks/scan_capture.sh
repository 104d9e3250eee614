#!/bin/bash
# Scan capture simulation
set -eu -o pipefail

check=scan-capture
source checks/netlist.sh
out=${CHECK_BUILD:-build/checks}/scan_capture
start=$(date +%s)

netlist=$(pick_netlist "${SCAN_NETLIST:-}")
chains=${SCAN_CHAINS:-$flow/chains.csv}
[ -f "$chains" ] || fail "missing input $chains"

# A chain map newer than the final netlist comes from a placement that is not
# routed yet, so take that placement's netlist
if [ -z "${SCAN_NETLIST:-}" ] && [ "$netlist" = "$flow/final.v" ] && [ "$chains" = "$flow/chains.csv" ] &&
    [ "$chains" -nt "$netlist" ] && [ -f "$flow/3_place.v" ]; then
    echo "$check: $chains is newer than $netlist, taking $flow/3_place.v"
    netlist=$flow/3_place.v
fi
echo "$check: netlist $netlist, chain map $chains"
rm -rf "$out"
mkdir -p "$out"

# Write the flop monitors and the capture values known from each chain
python3 checks/scan_capture_map.py --netlist "$netlist" --chains "$chains" \
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" --out "$out/capture_map.svh" ||
    fail "no capture map"

# Load, capture and unload, with the fault of SCAN_CAPTURE_FAULT if one is given
write_sources "$out" "$netlist" checks/scan_capture_tb.sv ${SCAN_CAPTURE_FAULT:-}
run_bench "$out" --top scan_capture_tb ${SCAN_CAPTURE_FAULT:+--top scan_fault} +seed="${SCAN_SEED:-1}" \
    +capture_cycles="${SCAN_CAPTURE_CYCLES:-1}"
echo "$check: done in $(( $(date +%s) - start )) s"
