#!/bin/bash
# Lints the whole design and runs the top-level smoke test on the workload set
# Usage: tests/unit/top/run.sh [OUTPUTS]   (outputs to compare, default 50)
set -u
cd "$(dirname "$0")/../../.."
build=build/control/top
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v
  tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v"
rtl=$(ls rtl/*.sv)

passed=0
failed=0

if verilator --lint-only -Wall --top-module mikulov_ssc +define+FUNCTIONAL tools/verilator.vlt $models $rtl > "$build/lint.log" 2>&1; then
    echo "PASS lint mikulov_ssc"
    passed=$((passed + 1))
else
    echo "FAIL lint mikulov_ssc (see $build/lint.log)"
    failed=$((failed + 1))
fi

if ! verilator --binary --timing -j 3 -Wno-fatal +define+FUNCTIONAL --top-module top_smoke_tb -Mdir "$build/obj" \
        tools/verilator.vlt $models $rtl tests/unit/top/top_smoke_tb.sv > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    failed=$((failed + 1))
else
    log=$build/smoke.log
    if "$build/obj/Vtop_smoke_tb" +cases=tests/cases/workload +outputs=${1:-50} > "$log" 2>&1 && grep -q '^SMOKE PASS$' "$log"; then
        echo "PASS smoke: $(grep 'compared outputs matched' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL smoke (see $log)"
        grep -m 5 'SMOKE' "$log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
