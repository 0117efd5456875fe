#!/bin/bash
# Builds the alignment bench on the memory side and runs each index schedule
set -u
cd "$(dirname "$0")/../../.."
build=build/memory/align
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl="rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v rtl/sram_2p_256x32.sv rtl/mbist_collar.sv rtl/mbist_controller.sv
  rtl/fifo_bank.sv rtl/alignment.sv rtl/combiner.sv rtl/output_buffer.sv"
model="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
scenarios="none fast slow restart_lag lead far_lead half lead_lag stall_lead stall_far_lead stall_fast stall_lead_257 stall_all_ahead stall_lead_200"

passed=0
failed=0

if ! verilator --binary --timing --timescale 1ns/1ps -j 3 +define+FUNCTIONAL -Wno-fatal tests/unit/memory/kit_model.vlt \
        --top-module align_tb -Mdir "$build/obj" $rtl tests/unit/memory/memory_side.sv tests/unit/align/align_tb.sv $model \
        > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    echo "0 passed, 1 failed"
    exit 1
fi

# The stalls with a lead are held to the LOST_COUNT of the same stall with no lead (scenario none)
plain_lost=""
for scenario in $scenarios; do
    log=$build/$scenario.log
    extra=""
    case "$scenario" in stall_lead|stall_lead_200) [ -n "$plain_lost" ] && extra="+plain_lost=$plain_lost" ;; esac
    "$build/obj/Valign_tb" +scenario=$scenario $extra +verilator+error+limit+100 > "$log" 2>&1
    status=$?
    summary=$(grep "^$scenario: [0-9]* outputs" "$log")
    if [ "$scenario" = none ]; then
        plain_lost=$(echo "$summary" | sed -n 's/.*LOST_COUNT \([0-9]*\),.*/\1/p')
    fi
    clean=0
    if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        clean=1
    fi
    if [ $clean -eq 1 ]; then
        echo "PASS $summary"
        passed=$((passed + 1))
    else
        echo "FAIL $scenario (see $log)"
        grep '^FAIL\|%Error' "$log" | head -n 12
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
