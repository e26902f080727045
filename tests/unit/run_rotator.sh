#!/bin/bash
# Rotator unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/rotator
mkdir -p "$build"

# Build the testbench
echo "run_rotator: building in $build"
if ! verilator --binary --timing -j 3 -Wno-fatal --top-module rotator_tb \
    -Mdir "$build" -o rotator_tb \
    "$root/rtl/duc_pkg.sv" \
    "$root/rtl/cordic_stage.sv" \
    "$root/rtl/cordic_gain.sv" \
    "$root/rtl/cordic_rotator.sv" \
    "$root/tests/unit/rotator_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run it against the committed vectors
echo "run_rotator: running"
"$build/rotator_tb" +vectors="$root/tests/cases/rotator.vec" | tee "$build/run.log"
if grep -q "rotator_tb: PASS" "$build/run.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
