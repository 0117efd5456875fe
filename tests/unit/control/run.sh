#!/bin/bash
# Builds the control-side unit bench with Verilator and runs it on a few seeds
set -u
cd "$(dirname "$0")/../../.."
build=build/control/unit
mkdir -p "$build"

passed=0
failed=0

for module in reset_sync axi_slave register_file; do
    if verilator --lint-only -Wall --top-module $module rtl/$module.sv rtl/clock_gate.sv rtl/revision_cell.sv \
            tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v \
            > "$build/lint_$module.log" 2>&1; then
        echo "PASS lint $module"
        passed=$((passed + 1))
    else
        echo "FAIL lint $module (see $build/lint_$module.log)"
        failed=$((failed + 1))
    fi
done

if ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ps/1ps --top-module control_tb \
        -Mdir "$build/obj" -F tests/unit/control/control.f > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    failed=$((failed + 1))
else
    for seed in ${SEEDS:-1 2 3}; do
        log=$build/seed$seed.log
        if "$build/obj/Vcontrol_tb" +seed=$seed +revision=00002300 > "$log" 2>&1 && grep -q '^control_tb: [0-9]* passed, 0 failed$' "$log"; then
            echo "PASS seed $seed: $(grep '^control_tb: [0-9]* passed' "$log")"
            passed=$((passed + 1))
        else
            echo "FAIL seed $seed (see $log)"
            grep -m 5 '^FAIL' "$log"
            failed=$((failed + 1))
        fi
    done

    # The decode copy check must fire on a copy forced away from the original
    for cycle in $(cat tests/cases/register_copy/break_cycles.txt); do
        log=$build/break_copy$cycle.log
        if ! "$build/obj/Vcontrol_tb" +seed=1 +revision=00002300 +break_copy=$cycle > "$log" 2>&1 \
                && grep -q 'decode copy of the response toggle differs' "$log"; then
            echo "PASS decode copy check fires at cycle $cycle"
            passed=$((passed + 1))
        else
            echo "FAIL decode copy check silent at cycle $cycle (see $log)"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
