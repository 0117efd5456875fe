#!/usr/bin/env bash
# Unit bench of the complex mixer: lint, then the exhaustive and random sweeps
set -u
cd "$(dirname "$0")/../../.."
build=build/unit_mixer
mkdir -p "$build"

passed=0
failed=0

if verilator --lint-only -Wall --top-module complex_mixer rtl/complex_mixer.sv > "$build/lint.log" 2>&1; then
  echo "PASS lint complex_mixer"
  passed=$((passed + 1))
else
  echo "FAIL lint complex_mixer (see $build/lint.log)"
  failed=$((failed + 1))
fi

if ! verilator --binary --timing -j 3 -Wno-fatal --top-module mixer_tb -Mdir "$build/obj" \
    tests/unit/mixer/mixer_tb.sv rtl/complex_mixer.sv > "$build/build.log" 2>&1; then
  echo "FAIL build (see $build/build.log)"
  failed=$((failed + 1))
else
  log=$build/sweep.log
  if "$build/obj/Vmixer_tb" +seed=1 > "$log" 2>&1 && grep -q '^mixer_tb: [0-9]* passed, 0 failed$' "$log"; then
    echo "PASS sweep: $(grep '^mixer_tb: ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL sweep (see $log)"
    grep -m 5 '^FAIL\|^mixer_tb' "$log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
