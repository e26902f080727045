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
step reset_check_fault tools/reset_check.sh --self-test
step signoff_bench signoff run signoff/duc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step eco_source make eco-source
step eco_model bash -c "cd build/eco/src && python3 model/test_model.py"
step eco_vectors bash -c "cd build/eco/src && python3 tests/gen_cases.py --check"
step eco_reset_check env DESIGN_JSON=build/eco/design.json tools/reset_check.sh
step eco_signoff_bench signoff run signoff/duc_eco.toml --only lock,design,bench --out build/signoff-ci-eco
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
