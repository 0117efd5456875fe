#!/bin/bash
# Lints the whole design at 9 and 10 contexts and runs the block bench at 8, 9 and 10
# Usage: COUNTS="10" tests/unit/contexts/run.sh   (context counts to run, default 8 9 10)
set -u
cd "$(dirname "$0")/../../.."
build=build/control/contexts
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v
  tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v"
rtl=$(ls rtl/*.sv)
counts=${COUNTS:-8 9 10}

passed=0
failed=0

for count in $counts; do
    [ "$count" -eq 8 ] && continue
    if verilator --lint-only -Wall --top-module mikulov_ssc -GCONTEXT_COUNT=$count +define+FUNCTIONAL tools/verilator.vlt \
            $models $rtl > "$build/lint_$count.log" 2>&1; then
        echo "PASS lint mikulov_ssc at $count contexts"
        passed=$((passed + 1))
    else
        echo "FAIL lint mikulov_ssc at $count contexts (see $build/lint_$count.log)"
        failed=$((failed + 1))
    fi
done

for count in $counts; do
    obj=$build/obj_$count
    if ! verilator --binary --timing -j 3 -Wno-fatal +define+FUNCTIONAL --top-module contexts_tb -GCONTEXT_COUNT=$count \
            -Mdir "$obj" tools/verilator.vlt $models $rtl tests/unit/contexts/contexts_tb.sv \
            > "$build/build_$count.log" 2>&1; then
        echo "FAIL build at $count contexts (see $build/build_$count.log)"
        failed=$((failed + 1))
        continue
    fi
    log=$build/run_$count.log
    if "$obj/Vcontexts_tb" > "$log" 2>&1 && grep -q "^contexts_tb: N=$count: [0-9]* passed, 0 failed$" "$log"; then
        echo "PASS $(grep '^contexts_tb: N=' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL at $count contexts (see $log)"
        grep -m 12 '^FAIL' "$log"
        grep '^contexts_tb: N=' "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
