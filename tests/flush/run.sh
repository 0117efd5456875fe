#!/bin/bash
# Flush proofs of the output buffer on the whole block (SymbiYosys, PDR)
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${FLUSH_PROOF_DIR:-$root/build/flush}
limit=${FLUSH_PROOF_TIMEOUT:-600}
mkdir -p "$build"

passed=0
failed=0

# $1 name, $2 expected result, $3 defines, then the patches applied to rtl/
prove() {
    local name=$1 expected=$2 defines=$3
    shift 3
    local work=$build/$name
    local tree=$build/$name.tree
    rm -rf "$work" "$work.sby" "$work.log" "$work.patch.log" "$tree"
    mkdir -p "$tree"
    cp -r rtl "$tree/rtl"
    local patch_name
    for patch_name in "$@"; do
        if ! patch -s -p1 -d "$tree" < "$patch_name" > "$work.patch.log" 2>&1; then
            echo "FAIL flush proof $name: $patch_name does not apply (see $work.patch.log)"
            failed=$((failed + 1))
            return
        fi
    done

    # The SRAM wrapper gives way to an empty one, whose read data is then
    # free. The RTL's own assertions are for simulation and are dropped, so
    # only those of the flush_*.sv files remain.
    local sources
    sources=$(cd "$tree/rtl" && ls *.sv | grep -v '^sram_2p_256x32\.sv$')
    {
        echo "[options]"
        echo "mode prove"
        echo "multiclock on"
        echo
        echo "[engines]"
        echo "abc pdr"
        echo
        echo "[script]"
        echo "read_slang $defines sram_box.sv sg13g2_slgcp_1.v sg13g2_tiehi.v sg13g2_tielo.v" \
             $sources "flush_check.sv flush_harness.sv --top flush_harness"
        echo "chformal -remove */a:src=flush_* %n"
        echo "prep -top flush_harness"
        echo
        echo "[files]"
        echo "$root/tests/flush/sram_box.sv"
        echo "$root/tb/models/sg13g2_slgcp_1.v"
        echo "$root/tb/models/sg13g2_tiehi.v"
        echo "$root/tb/models/sg13g2_tielo.v"
        for file in $sources; do
            echo "$tree/rtl/$file"
        done
        echo "$root/tests/flush/flush_check.sv"
        echo "$root/tests/flush/flush_harness.sv"
    } > "$work.sby"

    local start=$SECONDS
    (cd "$build" && timeout "$limit" sby -f "$name.sby" > "$name.log" 2>&1)
    local status=$?
    local seconds=$((SECONDS - start))

    # Only sby's own closing line decides. An error, an unknown answer or the
    # time limit gives none.
    local result=none
    grep -q "DONE (PASS, rc=0)" "$work.log" && result=PASS
    grep -q "DONE (FAIL, rc=2)" "$work.log" && result=FAIL
    [ $status -eq 124 ] && result="none (stopped after $limit s)"
    local detail=""
    if [ "$result" = FAIL ]; then
        detail=", $(grep -o 'failed assertion .* step [0-9]*' "$work.log" | head -n 1 | sed 's/.* at //')"
        if ! grep -q 'failed assertion .* at flush_check\.sv:' "$work.log"; then
            result="FAIL outside the check"
        fi
    fi
    if [ "$result" = "$expected" ]; then
        echo "PASS flush proof $name: $result as expected ($seconds s$detail)"
        passed=$((passed + 1))
    else
        echo "FAIL flush proof $name: $result, expected $expected ($seconds s, see $work.log)"
        failed=$((failed + 1))
    fi
}

cases=tests/cases
prove length PASS ""
prove length_one_cycle_hold FAIL "" $cases/flush/one_cycle_hold.patch
prove shortest_4 PASS "-D FLUSH_SHORTEST=4"
prove shortest_5 FAIL "-D FLUSH_SHORTEST=5"
prove record_taken_held PASS "-D CHECK_RECORD" $cases/bench_faults/taken_held.patch
prove record_run_reset_high FAIL "-D CHECK_RECORD" $cases/bench_faults/taken_held.patch \
    $cases/flush/run_reset_high.patch

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
