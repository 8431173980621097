#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step, log it, count it
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$log"
    echo "   FAILED in $((SECONDS - start)) s, see $log"
  fi
}

# accept a sign-off verdict of PASS, OPEN or PARTIAL only
signoff_step() {
  local log="$1"
  shift
  signoff run signoff/dru.toml "$@" > "$log.verdict" 2>&1
  local status=$?
  cat "$log.verdict"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' "$log.verdict" || return 1
  return $status
}

# check the model and regenerate its cases
step model python3 tests/test_model.py
step cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# bench, coverage and mutants on the RTL
step function signoff_step "$out/function.log" --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function

# synthesis through placement, flow checks, floorplan check and equivalence
step flow make ci-flow

# constraints and taps of the placed layout
step early signoff_step "$out/early.log" --early build/place/dru_scan.def -j "$jobs" --out build/signoff/ci-early

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
