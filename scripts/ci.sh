#!/usr/bin/env bash
# checks run at every landing; prints one closing count line
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0

check() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# signoff prints SIGNOFF FAIL or ERROR with a non-zero exit
signoff_check() {
  signoff run signoff/amble_dlm.toml "$@"
  local status=$?
  return $status
}

# model and cases
check model_tests python3 model/test_amble_model.py
check cases_current python3 model/make_cases.py --check

# function: bench, coverage and mutants on the RTL of release 2.0 and on the patched copy of release 2.1, side by side
check range_tree make range-tree
signoff run signoff/amble_dlm_range.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_range_function \
  > build/ci/range_function.log 2>&1 &
range_function=$!
check function signoff_check --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
echo "ci: range_function"
if wait $range_function; then
  passed=$((passed + 1))
  echo "ci: range_function passed"
else
  failed=$((failed + 1))
  echo "ci: range_function FAILED, last lines of build/ci/range_function.log:"
  tail -n 25 build/ci/range_function.log
fi

# four-state reset simulation
check reset_xsim scripts/reset_xsim/reset_xsim.sh

# flow through placement with its checks, then the early sign-off on the placed design
check flow make flow-ci
check early signoff_check --early build/flow/3_3_place.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
