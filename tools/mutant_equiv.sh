#!/bin/sh
# Mutant proofs with eqcheck

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${EQUIV_BUILD:-$root/build/mut7/equiv}"
build=$(realpath "${EQUIV_BUILD:-$root/build/mut7/equiv}")
list=${EQUIV_LIST:-$root/tests/equiv/proofs.txt}
budget=${EQUIV_BUDGET_S:-600}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 1P_512x64 1P_512x16 2P_512x32 2P_256x32; do
    libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done
passed=0
failed=0

# Lower one side to Yosys word cells, with kit cells and macros as boxes
# unless the proof names a macro's own model.
# Undefined values of default arms are read as 0 on both sides, because
# eqcheck takes no x in the candidate.
lower() {
    side=$1
    reads=""
    for lib in $libs; do
        macro=$(basename "$lib" | sed 's/_slow_.*//')
        case " $sources " in
            *"/$macro.v "*) ;;
            *) reads="$reads read_liberty -lib $lib;" ;;
        esac
    done
    (cd "$work/$side" && yosys -q -l "$work/$side.log" -p "$reads
        read_slang -D FUNCTIONAL --top $top $sources;
        hierarchy -top $top; proc; flatten; memory -nomap; memory_map; opt;
        techmap; opt -fast;
        dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFF_P_ 01;
        setundef -zero; opt_clean;
        write_verilog -noexpr -noattr $work/in/$side.v" < /dev/null)
}

# Write the job: free registers, both sides compared after the reset.
# Every reset of the chip is released by a synchronizer flop, after the
# clock edge, so an edge never counts as a clear ends (race: hold).
write_job() {
    {
        echo "input_paths: ['in/gold.v', 'in/mutant.v']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files:"
        for lib in $libs; do
            echo "  - '$lib'"
        done
        echo "mode: reset"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: [$(echo "$clocks" | sed "s/[^,]*/'&'/g; s/,/, /g")]"
        if [ "$(echo "$clocks" | tr -cd , | wc -c)" -gt 0 ]; then
            echo "control_rule: off"
        fi
        if [ "$constants" != "-" ]; then
            echo "constants: {$(echo "$constants" | sed 's/=/: /g; s/,/, /g')}"
        fi
        echo "reset: {$(echo "$reset" | sed "s/[^,]*/&: 0/g; s/,/, /g")}"
        echo "reset_cycles: $ticks"
        echo "race: hold"
        echo "threads: 4"
        echo "budget_wall_s: $budget"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
    } > "$work/job.yaml"
}

while read -r name top files clocks reset ticks constants patch expect; do
    case "$name" in
        ''|'#'*) continue ;;
    esac
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
        continue
    fi

    # Copy the sources, kit models named kit/PATH from the PDK
    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work/gold" "$work/mutant" "$work/in"
    sources=$(echo "$files" | tr , ' ')
    for file in $sources; do
        case "$file" in
            kit/*) origin=$kit/${file#kit/} ;;
            *) origin=$root/$file ;;
        esac
        for side in gold mutant; do
            mkdir -p "$work/$side/$(dirname "$file")"
            cp "$origin" "$work/$side/$file"
        done
    done

    # Mutate one side
    if ! patch -s -d "$work/mutant" -p1 < "$root/tests/equiv/$patch"; then
        echo "mutant_equiv: $name FAIL, $patch does not apply"
        failed=$((failed + 1))
        continue
    fi

    echo "mutant_equiv: $name lowering $top, $patch on one side"
    if ! lower gold || ! lower mutant; then
        echo "mutant_equiv: $name FAIL, Yosys could not read the sources"
        failed=$((failed + 1))
        continue
    fi

    write_job
    echo "mutant_equiv: $name proving, clocks $clocks, $ticks ticks of $reset low, budget $budget s"
    start=$(date +%s)
    (cd "$work" && eqcheck --config job.yaml < /dev/null > run.log 2>&1)
    status=$?
    seconds=$(($(date +%s) - start))
    verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/run.log" | tail -n 1)

    # Only exit 0 shows the mutant equal, and only exit 1 shows it different
    case "$expect/$status" in
        equal/0|different/1) result=PASS; passed=$((passed + 1)) ;;
        *) result=FAIL; failed=$((failed + 1)) ;;
    esac
    echo "mutant_equiv: $name $result, expected $expect, ${verdict:-no verdict, exit $status} in $seconds s"
done < "$list"

echo "mutant_equiv: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
