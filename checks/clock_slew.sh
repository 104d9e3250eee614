#!/bin/bash
# Clock tree slew at every corner and mode
set -eu -o pipefail

flow=${FLOW_BUILD:-build/flow}
layout=${SLEW_DEF:-$flow/final.def}
sdcs=${SLEW_SDCS:-constraints/wmsp_func.sdc constraints/wmsp_mbist.sdc constraints/wmsp_shift.sdc constraints/wmsp_capture.sdc}
corners=${SLEW_CORNERS:-slow typ fast}
out=${CHECK_BUILD:-build/checks}/clock_slew
mkdir -p "$out"

# List a constraint file and the files that it sources from its own folder
constraint_files() {
    local file=$1
    echo "$file"
    sed -n -E 's/^\s*source\s.*\s([^][ ]+\.(tcl|sdc))\]?\s*$/\1/p' "$file" | while read -r name; do
        if [ -f "$(dirname "$file")/$name" ]; then
            constraint_files "$(dirname "$file")/$name"
        fi
    done
}

# Take the tightest clock path limit of one mode
clock_limit() {
    constraint_files "$1" | xargs cat | \
        sed -n -E 's/^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path.*/\1/p' | sort -g | head -n 1
}

# Measure every corner and mode in its own session
status=0
for sdc in $sdcs; do
    mode=$(basename "$sdc" .sdc)
    if [ ! -f "$sdc" ]; then
        echo "clock-slew: FAIL, missing constraint file $sdc"
        status=1
        continue
    fi
    limit=$(clock_limit "$sdc")
    if [ -z "$limit" ]; then
        echo "clock-slew: FAIL, $mode sets no set_max_transition -clock_path, so it has no clock slew limit"
        status=1
        continue
    fi
    for corner in $corners; do
        log=$out/${corner}_$mode.log
        case $corner in
            slow) parasitics=${SLEW_SPEF_SLOW:-} ;;
            typ) parasitics=${SLEW_SPEF_TYP:-} ;;
            fast) parasitics=${SLEW_SPEF_FAST:-} ;;
            *) parasitics= ;;
        esac
        if [ -z "$parasitics" ]; then
            echo "clock-slew: FAIL, no parasitics for the $corner corner"
            status=1
            continue
        fi
        echo "clock-slew: $corner corner, $mode, limit $limit ns, $parasitics"
        SLEW_CORNER=$corner SLEW_SDC=$sdc SLEW_LIMIT=$limit SLEW_DEF=$layout SLEW_SPEF=$parasitics \
            SLEW_PINS=$out/${corner}_$mode.pins \
            openroad -no_splash -exit checks/clock_slew.tcl > "$log" 2>&1 || status=1
        grep '^clock-slew' "$log" | grep -v -E 'PASS$|FAIL$' || tail -n 3 "$log"
    done
done
if [ "$status" -ne 0 ]; then
    echo "clock-slew: FAIL, a clock tree pin is over its limit, a limit is missing or a session failed"
    exit 1
fi
echo "clock-slew: PASS, every clock tree pin within its mode's limit at every corner"
