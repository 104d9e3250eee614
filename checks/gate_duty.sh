#!/bin/bash
# Clock gate loads on the bench workload
set -eu -o pipefail

check=gate-duty
source checks/netlist.sh
list=${GATE_DUTY_LIST:?file list of the copy}
design=${GATE_DUTY_DESIGN:?design description of the copy}
out=${GATE_DUTY_BUILD:-build/gate_duty}
period=${GATE_DUTY_PERIOD:-8.0}
rm -rf "$out"
mkdir -p "$out"

# Take the copy's RTL, the bench files of its design description and the counter
[ -f "$list" ] || fail "missing input $list"
[ -f "$design" ] || fail "missing input $design"
sources=$(sed -e 's@//.*@@' "$list")
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
write_sources "$out" $sources $bench checks/gate_duty.sv

# Run the workload and keep the counts of every gate
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
echo "$check: workload at $period ns, log in $out/sim.log"
status=0
$SIM -f "$out/sources.f" --top wmsp_tb +test=workload +period_ns=$period > "$out/sim.log" 2>&1 || status=$?
grep -q '^BENCH PASS' "$out/sim.log" || { tail -n 5 "$out/sim.log"; fail "the workload ended with status $status and no pass"; }
grep '^gate-duty: ' "$out/sim.log" | sed -e 's/^gate-duty: //' -e 's/\.u_duty / /' | sort > "$out/counts.txt"
gates=$(wc -l < "$out/counts.txt")
[ "$gates" -gt 0 ] || fail "no clock gate reported a count"
echo "$check: $gates gates counted in $out/counts.txt"
