#!/bin/bash
# Four-state reset check in the simulator
#
# Usage: [DESIGN_JSON=FILE] tools/reset_check.sh [--self-test] [--half-period PS]
# --self-test plants a missing reset on dac_valid in a copy of the RTL and
# expects the check to fail on it. DESIGN_JSON names another design
# description, such as the patched copy's. --half-period runs a copy of the
# testbench, written into the build folder, with that half period of clk.
set -euo pipefail

self_test=0
half_period=""
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --half-period) half_period=$2; shift ;;
    *) echo "reset check: unknown option $1"; exit 1 ;;
  esac
  shift
done

root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN_JSON:-design.json}
out=$root/build/reset_check/$(basename "$(dirname "$(realpath -m "$design")")")${half_period:+_$half_period}
mkdir -p "$out"
cd "$root"

# Take the testbench as it is, or a copy with the core clock's half period changed
bench=$root/tb/reset_check_tb.sv
if [ -n "$half_period" ]; then
  bench=$out/reset_check_tb.sv
  python3 - "$root/tb/reset_check_tb.sv" "$bench" "$half_period" <<'PY'
import sys
source, target, half = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
changed = text.replace("always #444 clk = ~clk;", f"always #{int(half)} clk = ~clk;")
assert changed != text and text.count("always #444 clk = ~clk;") == 1, "core clock of the testbench not found"
open(target, "w").write(changed)
PY
  echo "reset check: core clock half period $half_period ps, testbench copy $bench"
fi

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
models="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v"

# Run one check on a list of sources and return the simulator's verdict
run_check() {
  local list=$1
  local log=$2
  : > "$list"
  for f in $3; do echo "$f" >> "$list"; done
  for f in $models; do echo "$root/$f" >> "$list"; done
  echo "$bench" >> "$list"
  echo "reset check: simulating $(wc -l < "$list") files, log in $log"
  if poppy sim -f "$list" --top reset_check_tb --seed 1 > "$log" 2>&1 && grep -q "RESET CHECK PASS" "$log"; then
    return 0
  fi
  return 1
}

if [ "$self_test" = 1 ]; then
  # Drop the reset of dac_valid in a copy
  fault=$out/fault
  rm -rf "$fault"
  mkdir -p "$fault/rtl"
  cp rtl/*.sv "$fault/rtl/"
  python3 - "$fault/rtl/dac_output.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
planted = text.replace("if (rst)\n      dac_valid <= 1'b0;\n    else\n      dac_valid <= ~mute;", "dac_valid <= dac_valid;")
assert planted != text, "fault not planted"
open(path, "w").write(planted)
PY
  list=""
  for f in $files; do list="$list $fault/$f"; done
  if run_check "$out/fault.f" "$out/fault.log" "$list"; then
    echo "reset check self-test: FAIL (planted missing reset passed)"
    exit 1
  fi
  grep -m3 "reset check:" "$out/fault.log" || true
  echo "reset check self-test: PASS (planted missing reset was caught)"
  exit 0
fi

list=""
for f in $files; do list="$list $root/$f"; done
if run_check "$out/check.f" "$out/check.log" "$list"; then
  grep "reset check:" "$out/check.log" | tail -2
  echo "reset check: PASS"
else
  tail -20 "$out/check.log"
  echo "reset check: FAIL"
  exit 1
fi
