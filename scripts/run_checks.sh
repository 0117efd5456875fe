#!/usr/bin/env bash
# Runs the project's checks in order, each into build/ci/NAME.log, and ends
# with one line that counts them. A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failed_names=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s, log $LOGS/$name.log)"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

PLACED=build/flow/results/ihp-sg13g2/mikulov_ssc/base

# Model and check scripts
# The fault tests each build a testbench of their own, so they run eight at a
# time where pytest-xdist is installed
PARALLEL=()
if python3 -c "import xdist" 2>/dev/null; then
    PARALLEL=(-n 8)
fi
step model-tests python3 -m pytest -q -rs "${PARALLEL[@]}" tests/model tests/floorplan tests/xcheck tests/scanshift tests/emcheck tests/clockcheck tests/power_report tests/power_breakdown tests/compare_views tests/eco_wires tests/mask_diff tests/metal_trial tests/model_flat tests/margins tests/survey tests/flow_sums tests/runs_table tests/unit tests/gate_proof tests/flush
step cases-reproduce bash -c 'python3 -m model.gen_cases && git diff --exit-code --stat -- tests/cases'

# RTL and bench
step lint make lint
step unit-benches make unit
step signoff-function signoff run signoff/mikulov_ssc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Flow through placement
step synthesis make synth
step placement make pnr-report
step placement-gate make pnr-gate
step equivalence make equiv NETLIST=$PLACED/3_place.v
step signoff-early signoff run signoff/mikulov_ssc.toml --early $PLACED/3_place.def --out build/signoff/ci_early
step floorplan-check make pnr-check

if [ "$failed" -gt 0 ]; then
    echo "Failed checks: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
