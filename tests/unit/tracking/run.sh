#!/usr/bin/env bash
# Unit test of the tracking cluster against the model's FIFO words and status.
# Usage: tests/unit/tracking/run.sh [SET ...]   (default: workload tags hold readmit)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/tracking
build=$root/build/unit_tracking
sets=("$@")
if [ ${#sets[@]} -eq 0 ]; then
  sets=(workload tags hold readmit)
fi

mkdir -p "$build"
sources=(
  "$here/tracking_tb.sv"
  "$here/tracking_cluster.sv"
  "$root/rtl/sample_input.sv"
  "$root/rtl/context_file.sv"
  "$root/rtl/tracking_pipeline.sv"
  "$root/rtl/sincos_table.sv"
  "$root/rtl/sine_rom.sv"
  "$root/rtl/complex_mixer.sv"
  "$root/rtl/loop_engine.sv"
  "$root/rtl/snr_estimator.sv"
  "$root/rtl/clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
verilator --binary --timing -j 3 --threads 1 --top-module tracking_tb \
  -Mdir "$build/obj" -o tracking_tb "${sources[@]}" > "$build/verilator.log"

status=0
passed=0
failed=0
for set in "${sets[@]}"; do
  cases=$root/tests/cases/$set
  log=$build/$set.log
  midrun=
  if [ -f "$cases/midrun.memh" ]; then
    midrun=+midrun
  fi
  host=
  if [ -f "$cases/host.memh" ]; then
    host=+host
  fi
  rm -f "$log"
  if ! "$build/obj/tracking_tb" +cases="$cases" +log="$log" $midrun $host > "$build/$set.out" 2>&1; then
    echo "FAIL $set: the simulation stopped with an error, see $build/$set.out"
    grep -m 3 "Error" "$build/$set.out" || true
    status=1
    failed=$((failed + 1))
    continue
  fi
  python3 "$here/check.py" --cases "$cases" --log "$log" --name "$set" > "$build/$set.check" || status=1
  grep -v " passed, .* failed$" "$build/$set.check"
  read -r set_passed set_failed < <(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$build/$set.check")
  passed=$((passed + ${set_passed:-0}))
  failed=$((failed + ${set_failed:-1}))
done
echo "$passed passed, $failed failed"
exit $status
