#!/usr/bin/env bash
# checks run at every landing; prints one closing count line
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
rm -f build/ci/*.status

# signoff prints SIGNOFF FAIL or ERROR with a non-zero exit
signoff_check() {
  signoff run signoff/amble_dlm.toml "$@"
  local status=$?
  return $status
}

# checks that run side by side: each writes its log and, at its end, its exit status
start_check() {
  local name=$1
  shift
  echo "ci: $name started"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

finish_check() {
  local name=$1
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

check() {
  start_check "$@"
  wait
  finish_check "$1"
}

flow_and_early() {
  make flow-ci || return 1
  signoff_check --early build/flow/3_3_place.odb
}

# model and cases
check model_tests python3 model/test_amble_model.py
check cases_current python3 model/make_cases.py --check

# function (bench, coverage and mutants) on the RTL of release 2.0 and on the patched copy of release 2.1, the four-state
# reset simulation, and the flow through placement with the early sign-off on the placed design, side by side
check range_tree make range-tree
start_check range_function signoff run signoff/amble_dlm_range.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_range_function
start_check function signoff_check --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
start_check reset_xsim scripts/reset_xsim/reset_xsim.sh
start_check flow_early flow_and_early
wait
for name in range_function function reset_xsim flow_early; do
  finish_check $name
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
