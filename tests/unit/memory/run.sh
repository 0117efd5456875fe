#!/bin/bash
# Builds and runs the memory-side unit benches with Verilator and the SRAM kit model, and proves the
# output ring equal to release 1.5's output stage
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
build=$root/build/memory/unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl="rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v rtl/sram_2p_256x32.sv rtl/mbist_collar.sv rtl/mbist_controller.sv rtl/fifo_bank.sv rtl/alignment.sv rtl/combiner.sv rtl/output_buffer.sv"
model="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
options="--binary --timing --timescale 1ns/1ps -j 3 +define+FUNCTIONAL tests/unit/memory/kit_model.vlt"

passed=0
failed=0

echo "lint"
if verilator --lint-only -Wall --timing +define+FUNCTIONAL --top-module memory_side tests/unit/memory/kit_model.vlt $rtl tests/unit/memory/memory_side.sv $model > "$build/lint.log" 2>&1; then
    echo "PASS lint"
    passed=$((passed + 1))
else
    echo "FAIL lint (see $build/lint.log)"
    failed=$((failed + 1))
fi

build_bench() {
    local top=$1
    shift
    verilator $options --top-module "$top" -Mdir "$build/$top" $rtl "$@" $model > "$build/$top.build.log" 2>&1
}

if ! build_bench memory_tb tests/unit/memory/memory_side.sv tests/unit/memory/memory_tb.sv; then
    echo "FAIL memory_tb build (see $build/memory_tb.build.log)"
    failed=$((failed + 1))
else
    # Antenna 2 of the timeout set drops between its dumps 157 and 158 in the model.
    runs="ready:workload: stall:workload: trickle:workload: bist_idle:workload: bist_traffic:workload:
          bist_fault:workload: bist_abort:workload: ready:tags: ready:lag:+prefix
          ready:timeout:+drop=158+drop_antenna=2"
    for run in $runs; do
        test=${run%%:*}
        rest=${run#*:}
        set_name=${rest%%:*}
        extra=$(echo "${rest#*:}" | sed 's/+/ +/g')
        log=$build/memory_tb.$set_name.$test.log
        "$build/memory_tb/Vmemory_tb" +test=$test +cases=${CASES:-tests/cases/$set_name} $extra > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
            echo "PASS $set_name $test: $(grep '^memory_tb: [0-9]* transfers' "$log")"
            passed=$((passed + 1))
        else
            echo "FAIL $set_name $test (see $log)"
            grep 'BENCH FAIL\|%Error' "$log" | head -5
            failed=$((failed + 1))
        fi
    done

    # The ring's select check must fire on a byte select forced onto another slot
    for cycle in $(cat tests/cases/output_ring/break_cycles.txt); do
        log=$build/memory_tb.break_select$cycle.log
        "$build/memory_tb/Vmemory_tb" +test=ready +cases=tests/cases/workload +break_select=$cycle > "$log" 2>&1
        if grep -q 'output_buffer: byte 2 shows another slot' "$log"; then
            echo "PASS ring select check fires at cycle $cycle"
            passed=$((passed + 1))
        else
            echo "FAIL ring select check silent at cycle $cycle (see $log)"
            failed=$((failed + 1))
        fi
    done
fi

# The wrapper's assertions must stop a run on each illegal pattern and stay quiet on the legal one.
if ! build_bench sram_check_tb tests/unit/memory/sram_check_tb.sv; then
    echo "FAIL sram_check_tb build (see $build/sram_check_tb.build.log)"
    failed=$((failed + 1))
else
    for test in clean collision switch_before switch_after; do
        log=$build/sram_check_tb.$test.log
        "$build/sram_check_tb/Vsram_check_tb" +test=$test > "$log" 2>&1
        status=$?
        case $test in
            clean) pattern='^BENCH PASS' ;;
            collision) pattern='Assertion failed.*port A write and port B read' ;;
            *) pattern='Assertion failed.*next to a BIST_EN change' ;;
        esac
        if { [ $test = clean ] && [ $status -eq 0 ]; } || { [ $test != clean ] && [ $status -ne 0 ]; }; then
            if grep -q "$pattern" "$log"; then
                echo "PASS assertion $test"
                passed=$((passed + 1))
                continue
            fi
        fi
        echo "FAIL assertion $test (see $log)"
        failed=$((failed + 1))
    done
fi

# The output ring is proved equal to release 1.5's output register and
# shifting skid buffer (SymbiYosys, PDR), and the proof must fail on a ring
# that writes one slot too far
prove_ring() {
    local stage=$1 expected=$2 name=$3
    local work=$build/ring_$name
    rm -rf "$work" "$work.sby"
    cat > "$work.sby" <<END
[options]
mode prove

[engines]
abc pdr

[script]
read_slang ring_clock_gate.sv ring_reference.sv ring_stage.sv ring_miter.sv --top ring_miter
prep -top ring_miter
async2sync
dffunmap

[files]
$root/tests/unit/memory/ring_clock_gate.sv
$root/tests/unit/memory/ring_reference.sv
ring_stage.sv $stage
$root/tests/unit/memory/ring_miter.sv
END
    (cd "$build" && timeout 600 sby -f "ring_$name.sby" > "ring_$name.log" 2>&1)
    local result=none
    grep -q "DONE (PASS, rc=0)" "$build/ring_$name.log" && result=PASS
    grep -q "DONE (FAIL, rc=2)" "$build/ring_$name.log" && result=FAIL
    if [ "$result" = "$expected" ]; then
        echo "PASS ring proof $name: $result as expected"
        passed=$((passed + 1))
    else
        echo "FAIL ring proof $name: $result, expected $expected (see $build/ring_$name.log)"
        failed=$((failed + 1))
    fi
}

if python3 tests/unit/memory/ring_extract.py rtl/output_buffer.sv "$build/ring_stage.sv"; then
    prove_ring "$build/ring_stage.sv" PASS rtl
else
    echo "FAIL ring proof rtl: the output ring could not be extracted"
    failed=$((failed + 1))
fi
prove_ring "$root/tests/cases/output_ring/wrong_slot.sv" FAIL wrong_slot

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
