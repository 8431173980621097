#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# Split the cores between the steps that run side by side, so that the thread counts of the steps
# running at any one time add up to the budget at most. The early run gets one core for each of its
# nine timing runs (three modes at three corners), since it audits the modes only after all nine,
# and below 8 cores it audits them one or two at a time.
cores="${CI_CORES:-14}"
threads="${THREADS:-}"
if ! [[ "$threads" =~ ^[1-9][0-9]?$ ]]; then
  echo "ci: THREADS of flow/settings.mk is not set, run this through make ci"
  echo "0 passed, 1 failed"
  exit 1
fi
early_jobs=9
function_jobs=$((cores - early_jobs))
if [ "$function_jobs" -lt 1 ] || [ "$function_jobs" -lt "$threads" ] || [ $((function_jobs + threads + 1)) -gt "$cores" ]; then
  echo "ci: $threads flow threads and $early_jobs early jobs do not fit in $cores cores"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "ci: $cores cores, function -j $function_jobs, early -j $early_jobs, flow stages of $threads threads"

# run one step, log it, keep its result
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "   $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.status"
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "$out/$name.status"
    echo "   $name FAILED in $((SECONDS - start)) s"
  fi
}

# fail a step whose input step failed
skip() {
  echo "not run, because $2 failed" > "$out/$1.log"
  echo "failed 0" > "$out/$1.status"
  echo "   $1 FAILED, not run because $2 failed"
}

passed() {
  [ "$(cut -d ' ' -f 1 "$out/$1.status" 2>/dev/null)" = passed ]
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

# stop the steps still running when CI is stopped, all processes of a lane at once
descendants() {
  local child
  for child in $(ps -o pid= --ppid "$1" 2>/dev/null); do
    echo "$child"
    descendants "$child"
  done
}
lanes=()
stop_all() {
  trap - INT TERM
  local lane pids=()
  for lane in "${lanes[@]}"; do
    pids+=("$lane" $(descendants "$lane"))
  done
  kill "${pids[@]}" 2>/dev/null
  echo "ci: stopped"
  exit 1
}
trap stop_all INT TERM

# synthesis through global placement and scan chains, beside the cases and the model
step place make ci-place &
place_lane=$!
lanes+=("$place_lane")

# regenerate the cases before anything reads them
step cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# bench, coverage and mutants on the RTL
step function signoff_step "$out/function.log" --only lock,design,bench,coverage,mutants -j "$function_jobs" \
  --out build/signoff/ci-function &
function_lane=$!
lanes+=("$function_lane")

# check the model against the cases
step model python3 tests/test_model.py

# constraints and taps of the placed layout, beside the function run
wait "$place_lane"
if passed place; then
  step early signoff_step "$out/early.log" --early build/place/dru_scan.def -j "$early_jobs" \
    --out build/signoff/ci-early &
  early_lane=$!
  lanes+=("$early_lane")
else
  skip early place
fi

# Run the flow checks, floorplan check and equivalence as soon as the function run or the early run
# ends, with as many stages at a time as the cores left over take.
if passed place; then
  wait -n "$function_lane" "$early_lane"
  busy=0
  [ -f "$out/function.status" ] || busy=$function_jobs
  [ -f "$out/early.status" ] || busy=$early_jobs
  flow_jobs=$(((cores - busy) / threads))
  step flow make -k -j "$flow_jobs" -O ci-flow &
  lanes+=("$!")
else
  skip flow place
fi
wait

# report every step in a fixed order
passed=0
failed=0
failures=()
for name in model cases function place flow early; do
  result=failed
  time=0
  [ -f "$out/$name.status" ] && read -r result time < "$out/$name.status"
  echo "== $name"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
    echo "   passed in $time s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "   FAILED in $time s, see $out/$name.log"
  fi
done

echo "ci: ${failures[*]:-no step} failed, $((SECONDS - started)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
