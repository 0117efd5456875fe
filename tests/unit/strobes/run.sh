#!/bin/bash
# Lints the register file at 9 and 10 contexts and runs the byte strobe bench at 8, 9 and 10
set -u
cd "$(dirname "$0")/../../.."
build=build/control/strobes
mkdir -p "$build"
sources="rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v
  rtl/reset_sync.sv rtl/axi_slave.sv rtl/revision_cell.sv rtl/register_file.sv"

passed=0
failed=0

for count in 9 10; do
    if verilator --lint-only -Wall --top-module register_file -GCONTEXT_COUNT=$count rtl/register_file.sv \
            rtl/clock_gate.sv rtl/revision_cell.sv tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v \
            tb/models/sg13g2_tielo.v > "$build/lint_$count.log" 2>&1; then
        echo "PASS lint register_file at $count contexts"
        passed=$((passed + 1))
    else
        echo "FAIL lint register_file at $count contexts (see $build/lint_$count.log)"
        failed=$((failed + 1))
    fi
done

if ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ps/1ps --top-module strobes_tb -Mdir "$build/obj" \
        $sources tests/unit/strobes/strobes_tb.sv > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    failed=$((failed + 1))
else
    log=$build/run.log
    if "$build/obj/Vstrobes_tb" > "$log" 2>&1 && grep -q '^strobes_tb: [0-9]* passed, 0 failed$' "$log"; then
        echo "PASS strobes: $(grep '^strobes_tb: [0-9]* passed' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL strobes (see $log)"
        grep -m 9 '^FAIL' "$log"
        grep '^strobes_tb: N=' "$log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
