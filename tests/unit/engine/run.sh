#!/bin/bash
# Builds the loop engine's unit bench with Verilator and runs it on a few seeds
set -u
cd "$(dirname "$0")/../../.."
build=build/engine/unit
mkdir -p "$build"

passed=0
failed=0

if verilator --lint-only -Wall --top-module loop_engine rtl/loop_engine.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v \
        > "$build/lint.log" 2>&1; then
    echo "PASS lint loop_engine"
    passed=$((passed + 1))
else
    echo "FAIL lint loop_engine (see $build/lint.log)"
    failed=$((failed + 1))
fi

if ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ps/1ps --top-module engine_tb -Mdir "$build/obj" \
        tests/unit/engine/engine_tb.sv rtl/loop_engine.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v \
        > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    failed=$((failed + 1))
else
    for seed in ${SEEDS:-1 2 3}; do
        log=$build/seed$seed.log
        if "$build/obj/Vengine_tb" +seed=$seed > "$log" 2>&1 && grep -q '^engine_tb: [0-9]* passed, 0 failed$' "$log"; then
            echo "PASS seed $seed: $(grep '^engine_tb: [0-9]* passed' "$log")"
            passed=$((passed + 1))
        else
            echo "FAIL seed $seed (see $log)"
            grep -m 5 -E '^FAIL|Error' "$log"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
