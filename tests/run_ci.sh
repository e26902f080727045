#!/bin/bash
# Continuous integration checks
#
# Each step runs in turn and the run ends with one summary line.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, log it, and count its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$log"
    echo "ci: $name: FAIL ($((SECONDS - start)) s), log in $log"
  fi
}


step model python3 model/test_model.py
step vectors python3 tests/gen_cases.py --check
step rotator tests/unit/run_rotator.sh
step reset_check tools/reset_check.sh
step reset_check_1g25 tools/reset_check.sh --half-period 400
step reset_check_fault tools/reset_check.sh --self-test
step signoff_bench signoff run signoff/duc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step signoff_bench_1g25 signoff run signoff/duc_1g25.toml --only lock,design,bench --out build/signoff-ci-1g25
step flow make ci-flow
step views_abstract python3 scripts/check_views.py --abstract-only --lef views/duc.lef \
  --netlist build/flow/placed.v --def build/flow/placed.def
step views_abstract_fault python3 scripts/check_views.py --abstract-only --self-test --lef views/duc.lef \
  --netlist build/flow/placed.v --def build/flow/placed.def
step scan_check tools/scan_check.sh build/flow/placed.v build/flow/placed.def
step scan_check_fault tools/scan_check.sh --self-test build/flow/placed.v

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
